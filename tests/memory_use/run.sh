#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Memory use of the workload run, as a table
# ------------------------------------------------------------------

# run.sh [--wrong-bank]: the option probes bank 3 through bank 1's pins,
# which the check that every bank read has its engine read must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
PYTHON=${PYTHON:-python3}
SIM_THREADS=${SIM_THREADS:-2}

variant=good
defines=()
if [ "${1:-}" = "--wrong-bank" ]; then
  variant=wrong_bank
  defines=(-DMEMORY_USE_WRONG_BANK)
fi

work=build/memory_use/$variant
table=doc/generated/memory_use.rst
mkdir -p "$work"

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_files=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
rtl_files=($("$PYTHON" scripts/design_files.py designs/me_top.json files))
bench_files=($("$PYTHON" scripts/design_files.py designs/me_top.json bench))

for file in "${kit_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" tb/me_memory_use.sv; do
  test -f "$file" || { echo "run.sh: missing $file"; exit 1; }
done

# ------------------------------------------------------------------
# Workload run
# ------------------------------------------------------------------
# The bench runs in Verilator, as in sign-off. In the four-state
# simulator of tools/simulate.sh the bench's pixel source clears px_valid
# at the clock edge before the input register samples it, so no beat is
# ever taken and the run times out. The kit's models are libraries, so
# that the testbench and the monitor are the only tops.
library_files=()
for file in "${kit_files[@]}"; do
  library_files+=(-v "$file")
done

log=$work/simulation.log
if ! verilator --binary --timing -DFUNCTIONAL "${defines[@]}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTITOP \
    --x-assign unique --x-initial unique \
    --Mdir "$work/obj" -o me_top_tb --build-jobs "$SIM_THREADS" \
    "${library_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" tb/me_memory_use.sv \
    > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  echo "run.sh: build failed, see $work/build.log"
  exit 1
fi

status=0
"$work/obj/me_top_tb" +test=workload +seed=1 +period_ns=8.474 > "$log" 2>&1 || status=$?

if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo "run.sh: the workload run failed (exit $status), see $log"
  exit 1
fi
if [ "$(grep -c -E '^(MEMORY|COUNT|UNUSED|ENGINE|OFFSET) ' "$log")" -ne 46 ]; then
  echo "run.sh: the monitor's report is incomplete, see $log"
  exit 1
fi

grep -E '^(FIGURE|MEMORY|COUNT|UNUSED|ENGINE|OFFSET) ' "$log"

# Every bank read must belong to exactly one engine read
unmatched=$(awk '$1 == "COUNT" && $2 ~ /^bank/ { sum += $12 } END { print sum + 0 }' "$log")
if [ "$unmatched" -ne 0 ]; then
  echo "run.sh: $unmatched bank cycles disagree with the engines' reads, see $log"
  exit 1
fi
if [ "$variant" != good ]; then
  exit 0
fi

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
awk '
function rule(widths,   i, line) {
  line = ""
  for (i = 1; i <= widths[0]; i++) {
    line = line (i > 1 ? "  " : "") sprintf("%s", repeat("=", widths[i]))
  }
  print line
}
function repeat(text, count,   out) {
  out = ""
  while (count-- > 0) out = out text
  return out
}
function row(widths, a, b, c, d,   cell, i, line) {
  cell[1] = a; cell[2] = b; cell[3] = c; cell[4] = d
  line = ""
  for (i = 1; i <= widths[0]; i++) {
    line = line (i > 1 ? "  " : "") sprintf("%-" widths[i] "s", cell[i])
  }
  sub(/ +$/, "", line)
  print line
}

$1 == "MEMORY" && $2 == "cycles" { cycles = $3; reset = $5 }
$1 == "MEMORY" && $2 ~ /^bank/   { name = substr($2, 5); bank_enabled[name] = $4; bank_read[name] = $6; bank_write[name] = $8 }
$1 == "MEMORY" && $2 ~ /^queue/  { name = substr($2, 6); queue_enabled[name] = $4; queue_read[name] = $6; queue_write[name] = $8 }
$1 == "COUNT" && $2 ~ /^bank/    { name = substr($2, 5); bank_reads[name] = $6 }
$1 == "UNUSED" && $2 ~ /^bank/   { name = substr($2, 5); unused[name] = $6; unused_fraction[name] = $8 }
$1 == "UNUSED" && $2 == "total"  { total_reads = $4; total_unused = $6; total_fraction = $8 }
$1 == "ENGINE"                   { name = substr($2, 7); engine_reads[name] = $4; engine_fraction[name] = $6; candidates[name] = $8; clashes += $10 }
$1 == "OFFSET"                   { offset_count[$3] = $5; offset_fraction[$3] = $7; total_candidates += $5 }
$1 == "FIGURE"                   { figure[$2] = $3 }

END {
  print ".. Generated by tests/memory_use/run.sh from the workload run of the top-level testbench on the RTL."
  print ".. Do not edit: regenerate with '\''tests/memory_use/run.sh'\''."
  print ""
  print "Memory use in the workload run"
  print "------------------------------"
  printf "The figures come from the testbench'\''s workload run (test ``workload``, seed 1, ``clk`` at 8.474 ns)\n"
  printf "on the RTL, which measured %s cycles per candidate at full input rate and %s at half input rate.\n",
         figure["cycles_per_candidate"], figure["cycles_per_candidate_half_input"]
  printf "The run lasts %d ``clk`` cycles, %d of them in reset, and every fraction below is taken over all of\n", cycles, reset
  print "them. A memory is enabled in a cycle when its ``A_MEN`` pin is high at the cycle'\''s closing edge, and"
  print "the access is a write when ``A_WEN`` is high too, otherwise a read."
  print ""

  print "The eight window banks are used as listed below. A read of a pair enables both of its banks, and a"
  print "window write also writes both, so every bank shows the same figures."
  print ""
  w[0] = 4; w[1] = 4; w[2] = 7; w[3] = 6; w[4] = 6
  rule(w); row(w, "Bank", "Enabled", "Read", "Write"); rule(w)
  for (b = 0; b < 8; b++) row(w, b, bank_enabled[b], bank_read[b], bank_write[b])
  rule(w)
  print ""

  print "The reference queue of each engine is used as listed below. It is written with each reference word"
  print "and read once for each window read of the engine."
  print ""
  w[0] = 4; w[1] = 6; w[2] = 7; w[3] = 6; w[4] = 6
  rule(w); row(w, "Engine", "Enabled", "Read", "Write"); rule(w)
  for (e = 0; e < 4; e++) row(w, e, queue_enabled[e], queue_read[e], queue_write[e])
  rule(w)
  print ""

  print "Each engine issues window reads in the fraction of cycles listed below, one read of a pair per"
  print "cycle, 32 reads per candidate."
  print ""
  w[0] = 4; w[1] = 6; w[2] = 10; w[3] = 8; w[4] = 10
  rule(w); row(w, "Engine", "Candidates", "Reads", "Fraction"); rule(w)
  for (e = 0; e < 4; e++) row(w, e, candidates[e], engine_reads[e], engine_fraction[e])
  rule(w)
  print ""

  print "A read of a pair returns a word from each bank, and the engine'\''s eight lanes take eight consecutive"
  print "pixels of the sixteen. When the candidate'\''s horizontal offset is a multiple of 8 the pixels lie in"
  print "the first word alone, and the other bank'\''s word is read but never used. The bank reads whose word"
  print "no lane takes are listed below."
  print ""
  w[0] = 4; w[1] = 4; w[2] = 7; w[3] = 6; w[4] = 8
  rule(w); row(w, "Bank", "Reads", "Unused", "Fraction"); rule(w)
  for (b = 0; b < 8; b++) row(w, b, bank_reads[b], unused[b], unused_fraction[b])
  row(w, "All", total_reads, total_unused, total_fraction)
  rule(w)
  print ""
  print "The engine loads every return that its own read record expects, and every bank read in the run"
  print "belonged to a read of the engine that owned the pair in that cycle."
  if (clashes == 0) {
    print "No return met a reference word in the same cycle, so no bank read is dropped for another reason."
  } else {
    printf "In %d cycles a return met a reference word, which replaces its data.\n", clashes
  }
  print ""

  print "Each read at a residue of 0 leaves one of its two words unused, so the unused fraction is half the"
  print "share of residue 0 among the candidates. The residues of the horizontal offsets modulo 8 are listed"
  print "below."
  print ""
  w[0] = 3; w[1] = 7; w[2] = 10; w[3] = 8
  rule(w); row(w, "Residue", "Candidates", "Fraction"); rule(w)
  for (r = 0; r < 8; r++) row(w, r, offset_count[r], offset_fraction[r])
  row(w, "All", total_candidates, "1.0000")
  rule(w)
}
' "$log" > "$table.new"
mv "$table.new" "$table"
echo "run.sh: wrote $table"
