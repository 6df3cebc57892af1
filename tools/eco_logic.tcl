# ------------------------------------------------------------------
# eco_logic.tcl
# Synthesis of an ECO's added logic with gatesyn
# ------------------------------------------------------------------
#
# gatesyn tools/eco_logic.tcl TOP OUT_DIR SOURCE..
# Built for ECO_LOGIC_GOAL (area or speed) against ECO_LOGIC_PERIOD from
# input to output.

lassign $argv top out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use $::env(SYNTH_DONT_USE)
set_port_buffer -none

read_rtl -top $top {*}$sources
link_design

# A virtual clock bounds the depth: the logic must leave time for the
# wires between registers across the block
set sdc [open $out_dir/virtual.sdc w]
puts $sdc "create_clock -name virtual -period $::env(ECO_LOGIC_PERIOD)"
puts $sdc "set_input_delay 0 -clock virtual \[all_inputs\]"
puts $sdc "set_output_delay 0 -clock virtual \[all_outputs\]"
close $sdc
read_sdc $out_dir/virtual.sdc
synthesize -goal $::env(ECO_LOGIC_GOAL) -effort high -provable
report_wns > $out_dir/wns.rpt

report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/cells.v
