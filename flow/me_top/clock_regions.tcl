# ------------------------------------------------------------------
# clock_regions.tcl
# clk arrival by region driver and clock gate
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_nets.tcl]

set stem $::env(REPORT_STAGE)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]
if { [string match "5_1_*" $stem] } {
  estimate_parasitics -global_routing
} elseif { [string match "5_*" $stem] || [string match "6_*" $stem] } {
  read_spef $::env(RESULTS_DIR)/${stem}_branches.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc late { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc early { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

proc summary { values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [format "%5d %7.3f %7.3f %7.3f %7.3f" [llength $values] [lindex $sorted 0] $mean \
    [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# Region driver and gate above a clock pin
proc clock_source { iterm } {
  set gate ""
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list port $gate]
    }
    set inst [$driver getInst]
    if { [string match "clock_region_*" [$inst getName]] } {
      return [list [string range [$inst getName] 13 end] $gate]
    }
    if { [regexp {^clock_(root_west|root_east|west|east|column\d)$} [$inst getName]] } {
      return [list trunk $gate]
    }
    if { [$inst findITerm GCLK] ne "NULL" } {
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [input_of $inst]
    if { $input eq "" } {
      return [list none $gate]
    }
    set net [$input getNet]
  }
  return [list none $gate]
}

set late_times [dict create]
set early_times [dict create]
set gate_times [dict create]
set gate_region [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [clock_source $iterm] region gate
  set kind [expr { $gate eq "" ? "free" : "gated" }]
  if { $gate ne "" } {
    dict lappend gate_times $gate [late $iterm]
    dict set gate_region $gate $region
  }
  foreach key [list "$region $kind" "all $kind" "all all"] {
    dict lappend late_times $key [late $iterm]
    dict lappend early_times $key [early $iterm]
  }
}

set report [open $::env(REPORTS_DIR)/${stem}_clock_regions.rpt w]
puts $report [format "%-16s %-6s %5s %7s %7s %7s %7s   %5s %7s %7s %7s %7s" region sinks \
  slow min mean max spread fast min mean max spread]
foreach key [lsort [dict keys $late_times]] {
  lassign $key region kind
  puts $report [format "%-16s %-6s %s   %s" $region $kind [summary [dict get $late_times $key]] \
    [summary [dict get $early_times $key]]]
}

puts $report ""
puts $report [format "%-24s %9s %9s" "clock pin" slow fast]
foreach inst [$block getInsts] {
  if { [string match "clock_*" [$inst getName]] } {
    set input [$inst findITerm A]
    puts $report [format "%-24s %9.3f %9.3f" [$inst getName] [late $input] [early $input]]
  } elseif { [[$inst getMaster] isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {A_CLK clk} } {
        puts $report [format "%-24s %9.3f %9.3f" [pin_name $iterm] [late $iterm] [early $iterm]]
      }
    }
  }
}

puts $report ""
puts $report [format "%-56s %-10s %5s %7s %7s %7s" gate region sinks clock mean spread]
dict for {gate times} $gate_times {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  lassign [summary $times] count low mean high spread
  puts $report [format "%-56s %-10s %5d %7.3f %7.3f %7.3f" $gate [dict get $gate_region $gate] $count \
    [late $clock_pin] $mean $spread]
}
close $report
