# ------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ------------------------------------------------------------------
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC SOURCE..
# Settings come from the environment: PDK_ROOT, SYNTH_THREADS,
# SYNTH_DONT_USE, SYNTH_BLACKBOXES, SYNTH_RESETS, SYNTH_SDC_DIR.

lassign $argv level out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model is taken,
# which more than doubles the estimate on a large block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# The platform's cells that synthesis must not pick. The RTL still
# instantiates sg13g2_slgcp_1 through me_clock_gate.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers pair by name with the RTL's and hold the RTL's polarity, so
# that sign-off's check against the RTL and the equivalence check can
# follow them. Constant and equal registers stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $::env(SYNTH_RESETS)]} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $level {*}$sources
link_design

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# ------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
report_wns                    > $out_dir/wns.rpt
report_tns                    > $out_dir/tns.rpt
report_check_types -violators > $out_dir/design_rules.rpt
report_memories               > $out_dir/memories.rpt

write_netlist $out_dir/synth.v
