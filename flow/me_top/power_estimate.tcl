# ------------------------------------------------------------------
# power_estimate.tcl
# Workload power of one stage's database
# ------------------------------------------------------------------

# Typical corner, with the toggle rates that sign-off's workload run left
# beside its own analysis. Registers, ports and gates keep their names
# from one layout to the next; new tree and repair cells take the rates
# that the timer propagates to them.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
}
source [file join [file dirname [info script]] clock_nets.tcl]
clock_wire_rc
estimate_parasitics -placement

# The rates are in transitions per second, the timer's in transitions
# per ns
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity { pin density duty } {
  set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
}
proc ::sta::set_power_input_port_activity { port density duty } {
  set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
}
source $::env(POWER_ACTIVITY)

# ------------------------------------------------------------------
# Groups and clock tiers
# ------------------------------------------------------------------

proc clock_tier { name cell } {
  switch -regexp -- $name {
    {^clock_root$}                   { return root }
    {^clock_root_}                   { return root_buffers }
    {^clock_(west|east|column\d+)$}  { return drivers }
    {^clock_feed}                    { return feeders }
    {^clock_region_}                 { return region_drivers }
    {^clock_pad}                     { return delay_buffers }
    {^engine_clock}                  { return engine_branch }
  }
  if { [string match "*lgcp*" $cell] } {
    return clock_gates
  }
  return builder_trees
}

set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if { [llength [get_property $pin clocks]] } {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc add_to { dict_name key value } {
  upvar $dict_name table
  if { ![dict exists $table $key] } {
    dict set table $key 0
  }
  dict set table $key [expr { [dict get $table $key] + $value }]
}

set totals [dict create]
set counts [dict create]
set switching_totals [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  set power [expr { ($internal + $switching + $leakage) * 1e3 }]
  if { [dict exists $clock_cells $name] } {
    set group clock.[clock_tier $name $cell]
  } elseif { [string match "RM_IHPSG13_*" $cell] } {
    set group macro
  } elseif { $cell eq "me_engine" } {
    set group engine
  } elseif { [dict exists $registers $name] } {
    set group registers
  } elseif { [string match "long_haul_*" $name] } {
    set group long_haul
  } else {
    set group other
  }
  add_to counts $group 1
  add_to totals $group $power
  add_to switching_totals $group [expr { $switching * 1e3 }]
}

# The engine's view carries no power, so each engine counts with the
# figure of its own sign-off run.
set engine_mw [expr { 4 * $::env(POWER_ENGINE_MW) }]
dict set totals engine $engine_mw
dict set counts engine 4

set clock_total 0.0
set total 0.0
dict for {group power} $totals {
  set total [expr { $total + $power }]
  if { [string match "clock.*" $group] } {
    set clock_total [expr { $clock_total + $power }]
  }
}

set report [open $::env(POWER_REPORT) w]
puts $report [format "%-24s %8s %10s %10s" group cells mW switching]
foreach group [lsort [dict keys $totals]] {
  set switching [expr { [dict exists $switching_totals $group] ? [dict get $switching_totals $group] : 0.0 }]
  puts $report [format "%-24s %8d %10.3f %10.3f" $group [dict get $counts $group] [dict get $totals $group] $switching]
}
puts $report [format "%-24s %8s %10.3f" clock_total "" $clock_total]
puts $report [format "%-24s %8s %10.3f" power_total "" $total]
close $report
utl::info FLW 996 [format "power estimate: %.2f mW, clock %.2f mW" $total $clock_total]
