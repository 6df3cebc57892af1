#!/usr/bin/env bash
# ------------------------------------------------------------------
# half_rate.sh
# Workload run over many seeds at half input rate
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
first=${HALF_RATE_FIRST:-1}
last=${HALF_RATE_LAST:-10000}
jobs=${JOBS:-4}
# The highest figure of seeds 1 to 10,000. No limit holds for every seed,
# since the gaps of a random pattern of beats have no upper bound.
limit=${HALF_RATE_LIMIT:-40.82}
logs=${HALF_RATE_LOGS:-$build/half_rate}
binary=$build/obj/me_top_tb
period=8.474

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
seeds=$((last - first + 1))
echo "half_rate.sh: seeds $first to $last, $jobs at a time, limit $limit"
seq "$first" "$last" | xargs -P "$jobs" -I SEED sh -c \
  '"$1" +test=workload +seed=SEED +period_ns="$3" +verbose > "$2/SEED.log" 2>&1' \
  run "$binary" "$logs" "$period" || true

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
# Every seed must print its half-rate figure, within the limit as printed,
# and its results of blocks 134 to 248, and end with BENCH PASS.
failures=0
: > "$logs/figures.txt"
: > "$logs/intervals.txt"
for seed in $(seq "$first" "$last"); do
  log=$logs/$seed.log
  if [ ! -f "$log" ]; then
    echo "seed $seed: no log"
    failures=$((failures + 1))
    continue
  fi
  figure=$(sed -n 's/^FIGURE cycles_per_candidate_half_input \([0-9.]*\)$/\1/p' "$log")
  cycles=$(sed -n 's/^workload: [0-9]* candidates in \([0-9]*\) cycles between the results of blocks 134 .*/\1/p' "$log")
  last_line=$(grep -v '^- ' "$log" | tail -n 1)

  # Result intervals of the window other than one block of 240 cycles
  long=$(awk -v period="$period" -v seed="$seed" '
    /^\[[0-9]+\] result block [0-9]+ / {
      gsub(/[][]/, "", $1)
      time[$4] = $1
    }
    END {
      for (block = 134; block <= 248; block++) {
        if (!(block in time)) {
          print "missing"
          exit
        }
      }
      for (block = 135; block <= 248; block++) {
        interval = (time[block] - time[block - 1]) / (period * 1000)
        interval = int(interval + 0.5)
        if (interval != 240) {
          printf "%d %d %d\n", seed, block, interval
        }
      }
    }' "$log")

  if [ -z "$figure" ] || [ -z "$cycles" ]; then
    echo "seed $seed: no half-rate figure, $(grep -m 1 'BENCH FAIL' "$log" || echo 'no verdict')"
    failures=$((failures + 1))
  elif [ "$last_line" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "seed $seed: $(grep -m 1 'BENCH FAIL' "$log" || echo 'no BENCH PASS')"
    failures=$((failures + 1))
  elif [ "$long" = "missing" ]; then
    echo "seed $seed: no result lines for blocks 134 to 248"
    failures=$((failures + 1))
  elif awk -v figure="$figure" -v limit="$limit" 'BEGIN { exit !(figure + 0 > limit + 0) }'; then
    echo "seed $seed: $figure cycles per candidate at half input rate, over the limit of $limit"
    failures=$((failures + 1))
  fi
  if [ -n "$figure" ] && [ -n "$cycles" ]; then
    echo "$seed $cycles $figure" >> "$logs/figures.txt"
  fi
  if [ -n "$long" ] && [ "$long" != "missing" ]; then
    echo "$long" >> "$logs/intervals.txt"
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
echo "result intervals other than 240 cycles in the window: seeds, block"
awk '{ print $2 }' "$logs/intervals.txt" | sort -n | uniq -c \
  | awk '{ printf "  %5d  %6d\n", $1, $2 }'
echo "half_rate.sh: $failures of $seeds seeds failed"
[ "$failures" -eq 0 ]
