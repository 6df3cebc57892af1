# ------------------------------------------------------------------
# clock_branches.tcl
# Clock tree branches from the port to each engine
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_nets.tcl]

set stem $::env(REPORT_STAGE)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]
if { [string match "5_1_*" $stem] } {
  estimate_parasitics -global_routing
} elseif { [string match "5_*" $stem] || [string match "6_*" $stem] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stem}_branches.spef
  read_spef $::env(RESULTS_DIR)/${stem}_branches.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival { iterm corner } {
  set pin [get_pins [pin_name $iterm]]
  if { $corner eq "slow" } {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

# Half perimeter of a net's pins, in um
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu) }]
}

proc net_load { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# One line per stage, from the port down to the engine's pin
set report [open $::env(REPORTS_DIR)/${stem}_clock_branches.rpt w]
puts $report [format "%-8s %-28s %-18s %9s %9s %5s %8s %7s %7s" \
  engine driver cell x_um y_um loads span_um slow_ns fast_ns]
set engines [lsort [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "me_engine" ? [$inst getName] : [continue] }
}]]
if { [llength $engines] != 4 } {
  utl::error FLW 936 "clock branches: [llength $engines] engines found"
}
foreach name $engines {
  set pin [[$block findInst $name] findITerm clk]
  set stages {}
  set sink $pin
  while { 1 } {
    set net [$sink getNet]
    set driver [driver_of $net]
    if { $driver eq "" } {
      lappend stages [list [[lindex [$net getBTerms] 0] getName] port 0 0 [net_load $net] [net_span $net] 0 0]
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend stages [list [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [net_load $net] [net_span $net] \
      [arrival $driver slow] [arrival $driver fast]]
    set sink [input_of $inst]
    if { $sink eq "" } {
      break
    }
  }
  foreach stage [lreverse $stages] {
    puts $report [format "%-8s %-28s %-18s %9.1f %9.1f %5d %8.1f %7.3f %7.3f" $name {*}$stage]
  }
  puts $report [format "%-8s %-28s %-18s %9s %9s %5s %8s %7.3f %7.3f" $name "pin clk" "" "" "" "" "" \
    [arrival $pin slow] [arrival $pin fast]]
}
close $report
