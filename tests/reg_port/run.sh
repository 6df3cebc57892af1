#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Builds and runs the register port testbench
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/reg_port/verilator}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

sources=(
  "$rtl_dir/me_sync.sv"
  "$rtl_dir/me_reset_sync.sv"
  "$rtl_dir/me_reg_port.sv"
  "$root/tests/reg_port/reg_port_core_model.sv"
  "$root/tests/reg_port/reg_port_tb.sv"
)

# Build
mkdir -p "$work"
verilator --binary --timing -Wno-ZERODLY --timescale 1ns/1ps \
  --top-module reg_port_tb --Mdir "$work" -o reg_port_tb \
  --x-assign unique --x-initial unique --build-jobs 2 -j 2 \
  "${sources[@]}" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# Random start state, one run a seed
status=0
for seed in $seeds; do
  log="$work/seed_$seed.log"
  if "$work/reg_port_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
      && grep -q "reg_port_tb PASSED" "$log"; then
    echo "seed $seed: $(grep 'checks,' "$log")"
  else
    echo "seed $seed: FAILED"
    grep -m 20 -E "ERROR|Error|FAILED|Fatal" "$log" || true
    status=1
  fi
done
grep -E "^(latency|sweep):" "$work/seed_${seeds%% *}.log" || true
exit $status
