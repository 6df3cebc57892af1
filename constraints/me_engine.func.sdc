# ------------------------------------------------------------------
# me_engine.func.sdc
# Correlation engine constraints, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 8.474 [get_ports clk]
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

# test_mode is 0 in functional mode, so the reset synchronizer drives the
# engine's reset and not the raw pin
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 in functional mode, so the scan flops take their data inputs
# and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# Engine port budget: 4.2 ns of the 8.474 ns period on each side, about
# half, so that one budget holds for all four placements. Every port is
# registered inside the engine, and the station in the top is one column away.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 4.2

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

# Reset from the top's synchronizer
set_input_delay  {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0          [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0          [get_ports scan_in*]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
