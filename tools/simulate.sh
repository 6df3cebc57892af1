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
wall_s=${SIM_WALL_S:-3600}
pass_line=${SIM_PASS_LINE:-}
fail_line=${SIM_FAIL_LINE:-^[A-Z][A-Z_]* FAIL}
status_file=${log%.log}.status

# The verdict goes to the log as well, beside the simulator's own lines.
failed() {
  echo "simulate.sh: $top FAILED: $1, see $log" >&2
  echo "simulate.sh: $top FAILED: $1" 2> /dev/null >> "$log" || true
  exit 1
}

mkdir -p "$(dirname "$log")"
: 2> /dev/null > "$log" || failed "the log cannot be written"
rm -f "$status_file"
command -v poppy > /dev/null || failed "the simulator (poppy) is not installed"
test -f "$file_list" || failed "missing file list $file_list"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# The models carry no timing, so specify blocks stay off. The status
# file tells how the run ended, since a testbench that prints its
# failure and calls $finish leaves the exit status at 0.
status=0
timeout --kill-after=60 "$wall_s" \
    poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
    --threads "$threads" --build-threads "$threads" \
    --status "$status_file" --status-ended > "$log" 2>&1 || status=$?

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

case $status in
  0)       ;;
  124|137) failed "no end within $wall_s s" ;;
  *)       failed "exit $status (status: $(paste -s -d ' ' "$status_file" 2> /dev/null || true))" ;;
esac
test -f "$log" || failed "no log"

test -s "$status_file" || failed "no status file $status_file"
counted=; errors=; ending=; time=
read -r counted errors < <(sed -n 1p "$status_file") || true
read -r ending time < <(sed -n 2p "$status_file") || true
case $counted in
  ran)     [ "$errors" = 0 ] || failed "error count $errors" ;;
  refused) failed "the sources did not compile" ;;
  *)       failed "status line '$(sed -n 1p "$status_file")' not understood" ;;
esac
case $ending in
  finish) ;;
  idle)   failed "the run ran out of events at $time without \$finish" ;;
  stop|fatal|timeout) failed "the run ended by $ending at $time" ;;
  *)      failed "end line '$(sed -n 2p "$status_file")' not understood" ;;
esac

if grep -q -E '^(ERROR|FATAL):' "$log"; then
  failed "$(grep -c -E '^(ERROR|FATAL):' "$log") error lines"
fi
if grep -q -E "$fail_line" "$log"; then
  failed "$(grep -m 1 -E "$fail_line" "$log")"
fi
if [ -n "$pass_line" ] && ! grep -q -E "$pass_line" "$log"; then
  failed "no line matching '$pass_line'"
fi
