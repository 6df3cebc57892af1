# ------------------------------------------------------------------
# report.tcl
# Slack, area and worst paths of one stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(REPORT_STAGE)
load_design $stem.odb $stem.sdc
if { ![string match "3_*" $stem] } {
  set_propagated_clock [all_clocks]
}

# Parasitics by stage: placement, global routes, or extracted wires
if { [string match "5_1_*" $stem] } {
  estimate_parasitics -global_routing
} elseif { [string match "5_*" $stem] || [string match "6_*" $stem] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stem}_report.spef
  read_spef $::env(RESULTS_DIR)/${stem}_report.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}

set report [open $::env(REPORTS_DIR)/${stem}_summary.rpt w]
puts $report [format "%-22s %s" stage $stem]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $report [format "%-22s %.0f" macro_area_um2 $macro_area]
puts $report [format "%-22s %.0f" core_area_um2 $core_area]
puts $report [format "%-22s %.1f" utilization_pct [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts $report [format "%-22s %.3f" setup_wns_slow_ns [expr { [sta::worst_slack_cmd max] * 1e9 }]]
puts $report [format "%-22s %.3f" setup_tns_slow_ns [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]
puts $report [format "%-22s %.3f" hold_wns_ns [expr { [sta::worst_slack_cmd min] * 1e9 }]]
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow > $::env(REPORTS_DIR)/${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast \
  > $::env(REPORTS_DIR)/${stem}_hold.rpt
report_tns -digits 3
report_wns -digits 3

# Pictures are drawn from DEF in a separate session
write_def $::env(RESULTS_DIR)/$stem.def
