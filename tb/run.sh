#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Build the top-level testbench and run every test
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
logs=$build/logs
seed=${SEED:-1}
jobs=${JOBS:-3}
random_start=${RANDOM_START:-0}
tests=(workload stalls latency residues scores core_reset ctl_reset reset_sweep regs random backlog engine_ports)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
# Packages first; Verilator keeps only what the bench instantiates.
rtl_files=(rtl/me_pkg.sv $(ls rtl/*.sv | grep -v '/me_pkg.sv$'))
bench_files=(tb/me_tb_pkg.sv $(ls tb/*.sv | grep -v '/me_tb_pkg.sv$'))

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_files=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
for file in "${rtl_files[@]}" "${bench_files[@]}" "${kit_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing $file"
    exit 1
  fi
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
mkdir -p "$build" "$logs"
echo "run.sh: building in $build"
if ! verilator --binary --timing -DFUNCTIONAL --top-module me_top_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    --Mdir "$build/obj" -o me_top_tb --build-jobs "$jobs" \
    "${kit_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$logs/build.log" 2>&1; then
  grep -E '%Error' "$logs/build.log" | head -20
  echo "run.sh: build failed, see $logs/build.log"
  exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
# Flops and memories start at 0, as in the sign-off runs; RANDOM_START=N
# starts them from random contents drawn with seed N instead.
start_state=()
if [ "$random_start" != 0 ]; then
  start_state=(+verilator+rand+reset+2 "+verilator+seed+$random_start")
fi

run_test() {
  local name=$1
  local log=$logs/$name.log
  local start end
  start=$(date +%s.%N)
  "$build/obj/me_top_tb" "+test=$name" "+seed=$seed" "${start_state[@]}" +period_ns=8.474 > "$log" 2>&1
  end=$(date +%s.%N)
  echo "$end - $start" | bc > "$log.seconds"
}

running=0
for name in "${tests[@]}"; do
  run_test "$name" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
# A run passes when its last line of its own is BENCH PASS; the
# simulator's closing report lines start with "- ".
failures=0
total=0
printf '%-12s %-6s %8s  %s\n' test result seconds note
for name in "${tests[@]}"; do
  log=$logs/$name.log
  last=$(grep -v '^- ' "$log" | tail -n 1)
  seconds=$(cat "$log.seconds")
  total=$(echo "$total + $seconds" | bc)
  note=$(grep -m 1 -E '^FIGURE|BENCH FAIL|%Error' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-12s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$note"
done
printf 'total run time %.2f s, %d of %d failed\n' "$total" "$failures" "${#tests[@]}"
[ "$failures" -eq 0 ]
