# ------------------------------------------------------------------
# crossbar_report.tcl
# Crossbar stages, bank reads and clock arrivals
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] engine_view.tcl]

set stem $::env(REPORT_STAGE)
load_design $stem.odb $stem.sdc
set clocks_built [expr { ![string match "3_*" $stem] }]
if { $clocks_built } {
  set_propagated_clock [all_clocks]
}
if { [string match "5_1_*" $stem] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stem}_crossbar.rpt w]

proc worst_path { from to } {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if { [llength $paths] == 0 } {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc stage_line { report label from to } {
  lassign [worst_path $from $to] slack start end
  if { $slack eq "" } {
    utl::error FLW 992 "crossbar report: no path for $label"
  }
  puts $report [format "%-34s %8s  %s -> %s" $label $slack $start $end]
}

# Long-wire stages, slow corner
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set bank_pins [get_pins -of_objects $banks -filter "direction == input"]
set bank_registers [get_cells -hierarchical {u_xbar.g_bank*.u_bank.data*}]
puts $report [format "%-34s %8s  %s" "stage" "slack" "worst path"]
for { set engine 0 } { $engine < 4 } { incr engine } {
  set stations [get_cells -hierarchical "u_xbar.g_request\\\[$engine\\\].u_station.station_*"]
  stage_line $report "request $engine -> bank select -> SRAM" $stations $bank_pins
}
for { set engine 0 } { $engine < 4 } { incr engine } {
  set returns [get_cells -hierarchical "u_xbar.g_return\\\[$engine\\\].u_station.rret_*"]
  stage_line $report "bank data -> pair select -> return $engine" $bank_registers $returns
}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set sram [get_cells -hierarchical "u_xbar.g_bank\\\[$bank\\\].u_bank.u_sram.u_macro"]
  set registers [get_cells -hierarchical "u_xbar.g_bank\\\[$bank\\\].u_bank.data*"]
  stage_line $report "bank $bank read -> data register" $sram $registers
}

proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Clock arrivals, slow corner: engines at their pins and with the
# views' insertion delay, banks at their clock pins and their data
# registers. Before the tree the clocks are ideal.
if { $clocks_built } {
  puts $report ""
  puts $report [format "%-34s %9s %9s" "clock sink" "pin (ns)" "sinks (ns)"]

  set insertion [engine_insertion slow]
  for { set engine 0 } { $engine < 4 } { incr engine } {
    set pin [arrival u_engine$engine/clk]
    puts $report [format "%-34s %9.3f %9.3f" "u_engine$engine/clk, + view's tree" $pin [expr { $pin + $insertion }]]
  }
  for { set bank 0 } { $bank < 8 } { incr bank } {
    set sram_clock [arrival "u_xbar.g_bank\[$bank\].u_bank.u_sram.u_macro/A_CLK"]
    set latest 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical "u_xbar.g_bank\\\[$bank\\\].u_bank.data*"] -filter "is_register_clock"] {
      set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
    }
    puts $report [format "%-34s %9.3f %9.3f%s" "bank $bank clock, data registers" $sram_clock $latest \
      [expr { $sram_clock <= $latest ? "" : "  late" }]]
  }
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock"] {
    if { [get_full_name [get_property $pin clocks]] eq "clk" } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts $report [format "%-34s %9.3f %9.3f" "top clk registers, 1% and 99%" \
    [lindex $arrivals [expr { $count / 100 }]] [lindex $arrivals [expr { 99 * $count / 100 }]]]
  puts $report [format "%-34s %9.3f %9.3f" "top clk registers, first and last" [lindex $arrivals 0] [lindex $arrivals end]]
}
close $report
