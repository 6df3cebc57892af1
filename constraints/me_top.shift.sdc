# ------------------------------------------------------------------
# me_top.shift.sdc
# Top-level constraints, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ctl_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# test_mode is 1 in shift mode, so every reset synchronizer passes its raw
# pin and shifting through the synchronizer flops never clears the chains
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Environment and design rules
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_max_transition  2.507 [current_design]
set_max_capacitance 0.3   [current_design]
set_max_fanout      8     [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

# Every port has a quarter of the 40 ns shift period on each side.
set core [at_mean_arrival clk]

# Scan enable, which also reaches the control domain's chain
set_input_delay  {*}$core -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core -min 0.0  [get_ports scan_en]

# Scan chains 0 to 7
set_input_delay  {*}$core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# North streams
set stream_inputs  [get_ports {cand_valid cand_data* px_valid px_data* res_ready}]
set stream_outputs [get_ports {cand_ready px_ready res_valid res_data*}]
set_input_delay  {*}$core -max 10.0 $stream_inputs
set_input_delay  {*}$core -min 0.0  $stream_inputs
set_output_delay {*}$core -max 10.0 $stream_outputs
set_output_delay {*}$core -min 0.0  $stream_outputs

# ------------------------------------------------------------------
# Ports on ctl_clk
# ------------------------------------------------------------------

set control [at_mean_arrival ctl_clk]

# Scan enable into the control domain's chain
set_input_delay  {*}$control -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$control -min 0.0  -add_delay [get_ports scan_en]

# Scan chain 8
set_input_delay  {*}$control -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$control -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$control -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$control -min 0.0  [get_ports {scan_out[8]}]

# Register port
set_input_delay  {*}$control -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$control -min 0.0  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$control -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$control -min 0.0  [get_ports {reg_ack reg_rdata*}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Both resets are held inactive while the chains shift. With test_mode at 1
# a low reset reaches every flop's clear through the synchronizers' bypass
# and would empty the chains, so the tester never asserts one in this mode,
# and the raw pins launch no path here. In func both are timed as usual.
set_case_analysis 1 [get_ports rst_n]
# The control reset, for the same reason as rst_n
set_case_analysis 1 [get_ports ctl_rst_n]

# ------------------------------------------------------------------
# Crossings between clk and ctl_clk
# ------------------------------------------------------------------

# In this mode the tester drives both clocks from one 25 MHz source, so
# clk and ctl_clk are timed together as one clock and the paths between
# them, scan_en to both domains' chains among them, get full-period checks.

# Hold is not checked between the two clocks: no scan chain mixes them, and
# the functional crossings between them are synchronized or held, so any
# arrival time is safe. Setup between them keeps the full-period check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
# The same for the paths from the control domain into the core
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
