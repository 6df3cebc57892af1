#!/bin/bash
# ------------------------------------------------------------------
# simulate.sh
# Four-state simulation of a testbench file list
# ------------------------------------------------------------------

# simulate.sh FILE_LIST TOP LOG [SEED]
set -euo pipefail

file_list=$1
top=$2
log=$3
seed=${4:-1}
threads=${SIM_THREADS:-1}

command -v poppy > /dev/null || { echo "the simulator (poppy) is not installed" | tee "$log" >&2; exit 1; }
test -f "$file_list" || { echo "missing file list $file_list" | tee "$log" >&2; exit 1; }

# The models carry no timing, so specify blocks stay off.
poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
    --threads "$threads" --build-threads "$threads" > "$log" 2>&1
