# ------------------------------------------------------------------
# me_engine.shift.sdc
# Correlation engine constraints, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

# Engine port budget in shift: half of the 40 ns period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 20.0

# Scan
set_input_delay  {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]

# Crossbar request and return
set_input_delay  {*}$outside -max $port_budget [get_ports {xb_phase* rret_*}]
set_input_delay  {*}$outside -min 0.0          [get_ports {xb_phase* rret_*}]
set_output_delay {*}$outside -max $port_budget [get_ports rreq_*]
set_output_delay {*}$outside -min 0.0          [get_ports rreq_*]

# Candidates and results
set_input_delay  {*}$outside -max $port_budget [get_ports {cand_valid cand_kind* cand_data*}]
set_input_delay  {*}$outside -min 0.0          [get_ports {cand_valid cand_kind* cand_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports {cand_credit res_*}]
set_output_delay {*}$outside -min 0.0          [get_ports {cand_credit res_*}]

# Status and configuration
set_input_delay  {*}$outside -max $port_budget [get_ports {sts_sel* cfg_engine_id*}]
set_input_delay  {*}$outside -min 0.0          [get_ports {sts_sel* cfg_engine_id*}]
set_output_delay {*}$outside -max $port_budget [get_ports sts_data*]
set_output_delay {*}$outside -min 0.0          [get_ports sts_data*]

# Reset, which reaches the flops' clears through the bypass in this mode
set_input_delay  {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0          [get_ports rst_n]
