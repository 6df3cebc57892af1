#!/usr/bin/env bash
# ------------------------------------------------------------------
# half_rate.sh
# Workload run over many seeds at half input rate
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
seeds=${HALF_RATE_SEEDS:-1000}
jobs=${JOBS:-4}
# The highest figure of seeds 1 to 1,000, since the engines wait at a row
# change for a number of frames that depends on the pattern of beats
limit=${HALF_RATE_LIMIT:-40.70}
logs=${HALF_RATE_LOGS:-$build/half_rate}
binary=$build/obj/me_top_tb

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
# The runner builds the bench and runs seed 1 of the workload.
if ! TB_BUILD=$build JOBS=$jobs tb/run.sh workload; then
  echo "half_rate.sh: the workload run of seed 1 failed"
  exit 1
fi
if [ ! -x "$binary" ]; then
  echo "half_rate.sh: missing $binary"
  exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
rm -rf "$logs"
mkdir -p "$logs"
echo "half_rate.sh: seeds 1 to $seeds, $jobs at a time, limit $limit"
seq 1 "$seeds" | xargs -P "$jobs" -I SEED sh -c \
  '"$1" +test=workload +seed=SEED +period_ns=8.474 > "$2/SEED.log" 2>&1' run "$binary" "$logs" || true

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
# Every seed must print its half-rate figure, within the limit as printed,
# and end with BENCH PASS.
failures=0
: > "$logs/figures.txt"
for seed in $(seq 1 "$seeds"); do
  log=$logs/$seed.log
  if [ ! -f "$log" ]; then
    echo "seed $seed: no log"
    failures=$((failures + 1))
    continue
  fi
  figure=$(sed -n 's/^FIGURE cycles_per_candidate_half_input \([0-9.]*\)$/\1/p' "$log")
  cycles=$(sed -n 's/^workload: [0-9]* candidates in \([0-9]*\) cycles between the results of blocks 134 .*/\1/p' "$log")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ -z "$figure" ] || [ -z "$cycles" ]; then
    echo "seed $seed: no half-rate figure, $(grep -m 1 'BENCH FAIL' "$log" || echo 'no verdict')"
    failures=$((failures + 1))
  elif [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "seed $seed: $(grep -m 1 'BENCH FAIL' "$log" || echo 'no BENCH PASS')"
    failures=$((failures + 1))
  elif awk -v figure="$figure" -v limit="$limit" 'BEGIN { exit !(figure + 0 > limit + 0) }'; then
    echo "seed $seed: $figure cycles per candidate at half input rate, over the limit of $limit"
    failures=$((failures + 1))
  fi
  if [ -n "$figure" ] && [ -n "$cycles" ]; then
    echo "$seed $cycles $figure" >> "$logs/figures.txt"
  fi
done

echo "half-rate window (blocks 134 to 248): seeds, cycles, cycles per candidate"
awk '{ print $2, $3 }' "$logs/figures.txt" | sort -n | uniq -c \
  | awk '{ printf "  %5d  %6d  %s\n", $1, $2, $3 }'
worst=$(sort -k 2 -n "$logs/figures.txt" | tail -n 1 | cut -d ' ' -f 2,3)
if [ -n "$worst" ]; then
  echo "highest: ${worst#* } (${worst% *} cycles), seeds" \
    $(awk -v cycles="${worst% *}" '$2 == cycles { print $1 }' "$logs/figures.txt" | head -n 12)
fi
echo "half_rate.sh: $failures of $seeds seeds failed"
[ "$failures" -eq 0 ]
