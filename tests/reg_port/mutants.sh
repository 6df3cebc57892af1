#!/usr/bin/env bash
# ------------------------------------------------------------------
# mutants.sh
# Broken register port copies that the testbench must reject
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/reg_port/mutants
rm -rf "$work"
mkdir -p "$work"

# Each line: name, the check that must fail, then edits of me_reg_port.sv
# as 'old => new' pairs separated by ' ;; ', with \n for a line break.
# Every old text must occur exactly once.
cat > "$work/list.txt" <<'LIST'
wrong_id	plain_access	32'h4D45_0100 => 32'h4D45_0101
no_core_wait	core_wait	core_running && handshake_idle => handshake_idle
abort_keeps_data	core_reset_outcome	    end else if (core_abort) begin\n      reg_rdata <= 32'd0;\n => 
abort_not_flagged	core_reset_outcome	      abort <= 1'b1; =>       abort <= 1'b0;
no_ack_confirm	core_reset_outcome	(state == STATE_CONFIRM)) && !core_running; => (state == STATE_CONFIRM)) && 1'b0; ;; (state == STATE_OPEN) && core_running && => (state == STATE_OPEN) && ;; (state == STATE_CONFIRM) && core_running && => (state == STATE_CONFIRM) &&
ack_kept_in_reset	ack_protocol	      reg_ack <= 1'b0;\n    end else if (local_start =>     end else if (local_start
toggle_on_ctl_reset	no_repeat	negedge core_reset_ctl_n) begin\n    if (!core_reset_ctl_n) begin\n      request_toggle => negedge ctl_reset_n) begin\n    if (!ctl_reset_n) begin\n      request_toggle
held_address_reset	write_whole	  always_ff @(posedge ctl_clk) begin\n    if (core_start) begin => always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin\n    if (!ctl_reset_n) begin\n      held_addr <= 16'd0;\n    end else if (core_start) begin
fields_not_held	core_stable	    end else if (request_new) begin\n      core_we    <= held_we; =>     end else begin\n      core_we    <= held_we; ;; core_addr  <= held_addr; => core_addr  <= request_new ? held_addr : 16'd0;
state_on_core_reset	ctl_reset_idle	negedge ctl_reset_n) begin\n    if (!ctl_reset_n) begin\n      state <= STATE_IDLE; => negedge core_reset_ctl_n) begin\n    if (!core_reset_ctl_n) begin\n      state <= STATE_IDLE; ;; negedge ctl_reset_n) begin\n    if (!ctl_reset_n) begin\n      reg_ack => negedge core_reset_ctl_n) begin\n    if (!core_reset_ctl_n) begin\n      reg_ack ;; ctl_settle <= 2'b00; => ctl_settle <= 2'b11;
no_settle	first_cycle	reg_req && settled; => reg_req;
toggle_without_reset	random_start	  always_ff @(posedge ctl_clk or negedge core_reset_ctl_n) begin\n    if (!core_reset_ctl_n) begin\n      request_toggle <= 1'b0;\n    end else if (request_launch) begin =>   always_ff @(posedge ctl_clk) begin\n    if (request_launch) begin
expect_own_copy	port_recovers	done_expected <= !request_echo; => done_expected <= !done_expected;
request_against_done	core_protocol	(request_sync != request_seen) => (request_sync != done_toggle)
confirm_short	core_reset_outcome	CONFIRM_LAST  = 2'd2 => CONFIRM_LAST  = 2'd1
confirm_long	latency	CONFIRM_LAST  = 2'd2 => CONFIRM_LAST  = 2'd3
echo_bypass	core_reset_outcome	(request_echo == done_toggle_sync) => (request_toggle == done_toggle_sync)
clear_any_address	core_reset_outcome	local_start && reg_we && (reg_addr == ADDR_STATUS) && reg_wdata[0] => local_start && reg_we && reg_wdata[0]
reset_filter	core_reset_outcome	    .d     (core_reset_ctl_n),\n    .q     (core_running) =>     .d     (|core_reset_history),\n    .q     (core_running) ;; logic        core_running;\n => logic        core_running;\n  logic [7:0]  core_reset_history;\n  always_ff @(posedge ctl_clk) begin\n    core_reset_history <= {core_reset_history[6:0], core_reset_ctl_n};\n  end\n
LIST

# Arguments pick mutants by name; none runs them all
status=0
while IFS=$'\t' read -r name check edits; do
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  dir=$work/$name
  mkdir -p "$dir/rtl"
  cp "$root/rtl/me_sync.sv" "$root/rtl/me_reset_sync.sv" "$dir/rtl/"
  python3 - "$root/rtl/me_reg_port.sv" "$dir/rtl/me_reg_port.sv" "$edits" <<'PY'
import sys
source, target, edits = sys.argv[1:4]
text = open(source).read()
for edit in edits.split(" ;; "):
    old, new = edit.split(" => ", 1)
    old = old.replace("\\n", "\n")
    new = new.replace("\\n", "\n")
    if text.count(old) != 1:
        sys.exit(f"edit does not match exactly once: {old!r}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY
  if RTL_DIR=$dir/rtl WORK_DIR=$dir/verilator "$root/tests/reg_port/run.sh" > "$dir/run.log" 2>&1; then
    echo "$name: SURVIVED, [$check] did not fail"
    status=1
  elif grep -q "ERROR \[$check\]" "$dir"/verilator/seed_*.log; then
    echo "$name: killed by [$check]"
  else
    echo "$name: failed, but not by [$check]"
    grep -ho "ERROR \[[a-z_]*\]" "$dir"/verilator/seed_*.log "$dir/run.log" | sort | uniq -c || true
    status=1
  fi
done < "$work/list.txt"
exit $status
