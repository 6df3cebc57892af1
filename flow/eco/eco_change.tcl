# ------------------------------------------------------------------
# eco_change.tcl
# Functional ECO on a routed database
# ------------------------------------------------------------------

# Adds the cells of a synthesized change (ECO_CELLS) to the routed
# database ECO_START, wired to the nets that ECO_PORTS finds by name,
# places them in free sites near their pins, repairs, reroutes the nets
# it touched, fills and writes 6_1_fill. No cell of the start is moved,
# resized or removed, apart from filler cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Slew and capacitance limits also hold in shift mode, where scan_en
# switches; its tree is constant under the functional constraints, so
# the limits are counted and repaired with scan_en left free.
proc eco_scan_free { script } {
  unset_case_analysis [get_ports scan_en]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports scan_en]
  return $result
}

# Nets over a limit at this extraction, as driver pins
proc eco_limit_nets { } {
  set report $::env(REPORTS_DIR)/6_eco_change_limits.rpt
  eco_scan_free { report_check_types -max_slew -max_capacitance -violators > $report }
  set nets [dict create]
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^(\S+)/(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin] } {
      set inst [$::block findInst $name]
      if { $inst ne "NULL" && [$inst findITerm $pin] ne "NULL" } {
        set net [[$inst findITerm $pin] getNet]
        if { $net ne "NULL" } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  return $nets
}

# A round fails on setup slack under ECO_CHANGE_SETUP_GUARD, on negative
# hold slack, or on more slew, capacitance or fanout misses than the
# start had at this extraction (the top's wires scaled to sign-off's
# slow corner show a few that sign-off does not)
proc eco_figures { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
  set misses [eco_scan_free { expr { [sta::max_slew_violation_count] \
    + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] } }]
  if { ![info exists ::start_misses] } {
    set ::start_misses $misses
  }
  utl::info FLW 971 [format "eco change %s: setup %.3f ns, hold %.3f ns,\
    %d slew, capacitance and fanout misses" $label $setup $hold $misses]
  return [expr { $setup < $::env(ECO_CHANGE_SETUP_GUARD) || $hold < 0 || $misses > $::start_misses }]
}

proc eco_timing_reports { stem } {
  report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/${stem}_hold.rpt
}

eco_extract 6_eco_change_before
eco_figures before
eco_timing_reports 6_eco_change_before
set start_limit_nets [eco_limit_nets]

# ------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------

# Registers go by their RTL name, the part before the synthesis suffix,
# without the database's escapes
set start_insts [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_insts $name [list [$inst getPlacementStatus] [$inst getLocation] \
    [[$inst getMaster] getName] [$inst getOrient] [[$inst getMaster] isFiller]]
  if { [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] } {
    dict set registers [string map {\\ {}} $register] $inst
  }
}
utl::info FLW 972 "eco change: [dict size $start_insts] cells and\
  [dict size $registers] registers at the start"

# ------------------------------------------------------------------
# Connections of the change
# ------------------------------------------------------------------

# ECO_PORTS binds each port bit of the change with these two procs:
# eco_register PORT REGISTER reads the register's output net, and
# eco_splice BEFORE AFTER INSTANCE PIN puts the change in front of the
# pin, BEFORE taking the net that drove it and AFTER driving it.
set port_nets [dict create]
set register_nets [dict create]
set splices {}

proc eco_find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 973 "eco change: no instance $name"
  }
  return $inst
}

proc eco_register { port register } {
  if { ![dict exists $::registers $register] } {
    utl::error FLW 974 "eco change: no register $register"
  }
  set iterm [[dict get $::registers $register] findITerm Q]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 975 "eco change: register $register has no connected Q"
  }
  dict set ::port_nets $port [$iterm getNet]
  dict set ::register_nets [[$iterm getNet] getName] 1
}

proc eco_splice { before after instance pin } {
  if { [dict exists $::registers $instance] } {
    set iterm [[dict get $::registers $instance] findITerm $pin]
  } else {
    set iterm [[eco_find_inst $instance] findITerm $pin]
  }
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 976 "eco change: $instance/$pin is not connected"
  }
  set old [$iterm getNet]
  set new [odb::dbNet_create $::block "eco_[string map {[ _ ] _ . _ $ _} $after]"]
  $iterm disconnect
  $iterm connect $new
  dict set ::port_nets $before $old
  dict set ::port_nets $after $new
  lappend ::splices $old $new
}

# eco_net PORT NET reads an existing net, and eco_splice_net BEFORE
# AFTER NET puts the change between a net and its driver: the driver
# moves to a new net that BEFORE reads, and AFTER drives the net.
proc eco_find_net { name } {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if { $net ne "NULL" } {
      return $net
    }
  }
  utl::error FLW 963 "eco change: no net $name"
}

proc eco_net { port name } {
  dict set ::port_nets $port [eco_find_net $name]
}

proc eco_splice_net { before after name } {
  set net [eco_find_net $name]
  set drivers [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  if { [llength $drivers] != 1 || [llength [$net getBTerms]] > 0 } {
    utl::error FLW 962 "eco change: net $name has no single cell driver"
  }
  set driver [lindex $drivers 0]
  set new [odb::dbNet_create $::block "eco_before_[string map {[ _ ] _ . _ $ _ \\ _} $name]"]
  $driver disconnect
  $driver connect $new
  dict set ::port_nets $before $new
  dict set ::port_nets $after $net
  lappend ::splices $new $net
}

global_route -start_incremental
source $::env(ECO_PORTS)
utl::info FLW 977 "eco change: [dict size $port_nets] port bits bound,\
  [expr { [llength $splices] / 2 }] pins spliced"

# ------------------------------------------------------------------
# Cells of the change
# ------------------------------------------------------------------

# Each netlist of ECO_CELLS is one flat module of library cells, as
# synthesis writes it, and is placed as a group of its own
set db [ord::get_db]
set new_insts {}
set groups {}
set internal [dict create]
foreach cells $::env(ECO_CELLS) {
  set text [read [open $cells]]
  regsub -all {/\*.*?\*/} $text {} text
  if { [regexp {\massign\M|1'b} $text] } {
    utl::error FLW 978 "eco change: $cells holds an assignment or a constant"
  }
  if { ![regexp {\mmodule\s+(\w+)} $text -> module] } {
    utl::error FLW 960 "eco change: $cells holds no module"
  }
  set group {}
  foreach {- master name pins} [regexp -all -inline {\m(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set cell [$db findMaster $master]
    if { $cell eq "NULL" } {
      utl::error FLW 979 "eco change: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell "eco_${module}_[string trim $name _]"]
    lappend group $inst
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      set net [string trim $net]
      if { [dict exists $port_nets $net] } {
        set target [dict get $port_nets $net]
      } elseif { [regexp {^_\d+_$} $net] } {
        if { ![dict exists $internal $module$net] } {
          dict set internal $module$net [odb::dbNet_create $block "eco_${module}_net[string trim $net _]"]
        }
        set target [dict get $internal $module$net]
      } else {
        utl::error FLW 980 "eco change: $module $name/$pin reads $net, which no port binding names"
      }
      [$inst findITerm $pin] connect $target
    }
  }
  lappend groups $group
  set new_insts [concat $new_insts $group]
}
foreach {before after} $splices {
  set drivers [lmap iterm [$after getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  if { [llength $drivers] != 1 } {
    utl::error FLW 970 "eco change: spliced net [$after getName] has [llength $drivers] drivers"
  }
}
utl::info FLW 969 "eco change: [llength $new_insts] cells and [dict size $internal] nets added"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Placement. Together: every new cell starts at the mean place of the
# cells that the change connects to, so that its own wires stay short.
# Spread: each new cell starts at the mean place of the cells it
# connects to, in rounds so that cells behind other new cells follow
# them; this suits a change whose parts lie far apart in a crowded area.
# Legalizing then moves them into the free sites nearby.
proc eco_mean_location { nets skip } {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { $cell ne $skip && [$cell isPlaced] } {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

proc eco_inst_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

# A mean place can fall inside a macro, far from any free site, so each
# start place moves to the nearest point of a row
set row_boxes [lmap row [$block getRows] { $row getBBox }]
proc eco_on_rows { x y } {
  set best {}
  set best_distance inf
  foreach box $::row_boxes {
    set near_x [expr { min(max($x, [$box xMin]), [$box xMax] - 1) }]
    set near_y [expr { min(max($y, [$box yMin]), [$box yMax] - 1) }]
    set distance [expr { abs($near_x - $x) + abs($near_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $near_x $near_y]
    }
  }
  return $best
}

# A group stands where the old logic that it splices into has its
# driver, since that logic already sits near its sources; a group that
# splices nothing stands at the mean of the cells driving its inputs.
proc eco_group_center { group } {
  set befores [dict create]
  foreach {before after} $::splices {
    dict set befores [$before getName] 1
  }
  foreach pass {splices inputs} {
    set xs {}
    set ys {}
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isInputSignal] || $net eq "NULL" } {
          continue
        }
        if { $pass eq "splices" && ![dict exists $befores [$net getName]] } {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          if { [$driver isOutputSignal] && [$cell isPlaced] } {
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if { [llength $xs] > 0 } {
      return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
  utl::error FLW 957 "eco change: a group of new cells reads no placed cell"
}

# A register's value is taken from the copy of its output, behind the
# buffers that the start already has, that lies nearest the group, so
# that the new wires stay short where the register sits far away
proc eco_nearest_copy { net x y } {
  set best $net
  set best_distance inf
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set cell [$iterm getInst]
      if { [$iterm isOutputSignal] && [$cell isPlaced] } {
        lassign [$cell getLocation] cell_x cell_y
        set distance [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best $current
        }
      }
      if { [$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$cell getMaster] getName]]
           && [dict exists $::start_insts [$cell getName]] } {
        set output [$cell findITerm X]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $best
}

if { $::env(ECO_CHANGE_PLACEMENT) eq "together" } {
  foreach group $groups {
    lassign [eco_on_rows {*}[eco_group_center $group]] center_x center_y
    set moved 0
    foreach inst $group {
      $inst setLocation $center_x $center_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isInputSignal] && $net ne "NULL" && [dict exists $register_nets [$net getName]] } {
          set copy [eco_nearest_copy $net $center_x $center_y]
          if { $copy ne $net } {
            $iterm disconnect
            $iterm connect $copy
            incr moved
          }
        }
      }
    }
    utl::info FLW 968 [format "eco change: %d new cells placed around (%.1f, %.1f) um,\
      %d register inputs taken from nearer copies" [llength $group] \
      [expr { $center_x / double($dbu) }] [expr { $center_y / double($dbu) }] $moved]
  }
} else {
  set waiting $new_insts
  for { set round 0 } { [llength $waiting] > 0 && $round < 50 } { incr round } {
    set placed {}
    foreach inst $waiting {
      set location [eco_mean_location [eco_inst_nets $inst] $inst]
      if { $location ne {} } {
        lappend placed $inst $location
      }
    }
    foreach {inst location} $placed {
      $inst setLocation {*}[eco_on_rows {*}$location]
      $inst setPlacementStatus PLACED
    }
    set waiting [lmap inst $waiting { expr { [$inst isPlaced] ? [continue] : $inst } }]
  }
  if { [llength $waiting] > 0 } {
    utl::error FLW 961 "eco change: [llength $waiting] new cells reach no placed cell"
  }
  utl::info FLW 968 "eco change: new cells placed at their connections, in $round rounds"
}

# Placement regions steered the start's own placement only, and would
# keep the new cells out of their areas; the final DEF leaves them out
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Metal fill goes until the end, since it covers the free sites and
# tracks that the new cells and wires need
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Start cells hold their places and sizes, filler cells make way, and
# repair may buffer only the nets that the change touches, so that the
# start's own nets keep their wires
remove_fillers
set touch_flags [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] && ![[$inst getMaster] isFiller] } {
    dict set touch_flags inst [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
    }
  }
}
set change_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set change_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  dict set touch_flags net [$net getName] [$net isDoNotTouch]
  $net setDoNotTouch [expr { ![dict exists $change_nets [$net getName]] }]
}

proc eco_legalize { } {
  detailed_placement
  check_placement -verbose
}

# Legalizing spreads a group from one point in no order of its
# connections, so the new cells then move to shorten their own wires
eco_legalize
improve_placement
check_placement -verbose

# ------------------------------------------------------------------
# Repair, route and fill in rounds
# ------------------------------------------------------------------

proc eco_touched_nets { } {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_insts [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Slew and capacitance are repaired with ECO_CHANGE_LIMIT_MARGIN percent
# in hand, since the top times its wires at 1.12 times their extracted
# capacitance. The first round repairs only these limits, since the new
# wires are not yet drawn and their estimates run far short of the
# routed ones. Later rounds repair timing on the extracted wires. The
# repair's last steps, which may touch the clock tree, are left out.
proc eco_round { round } {
  # A start net that the rerouting pushed over a limit may be repaired
  if { $round > 1 } {
    dict for {name net} [eco_limit_nets] {
      if { ![dict exists $::start_limit_nets $name] && [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        utl::info FLW 956 "eco change: start net $name over a limit after routing, repaired"
      }
    }
  }
  eco_scan_free { repair_design -cap_margin $::env(ECO_CHANGE_LIMIT_MARGIN) \
    -slew_margin $::env(ECO_CHANGE_LIMIT_MARGIN) }
  if { $round > 1 } {
    repair_timing -setup -setup_margin $::env(ECO_CHANGE_SETUP_MARGIN) -skip_last_gasp
    repair_timing -hold -hold_margin $::env(ECO_CHANGE_HOLD_MARGIN)
  }
  eco_legalize

  # Wires of every net that a new cell touches are drawn again. Routing
  # only the nets whose wires the repair took out stalled 0.1 to 0.2 ns
  # short of setup at the top, since the repair's estimates of those
  # nets ran ahead of their routes.
  set touched [eco_touched_nets]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 967 "eco change round $round: [dict size $touched] nets routed again"
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/6_eco_change_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for { set pass 0 } { $pass < $::env(ECO_CHANGE_ANTENNA_ROUNDS) && [check_antennas] } { incr pass } {
    repair_antennas
    eco_legalize
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_change_antennas.log
  eco_extract 6_eco_change_round$round
  eco_timing_reports 6_eco_change_round$round
  return [eco_figures "after round $round"]
}

set round 1
while { [eco_round $round] } {
  if { $round >= $::env(ECO_CHANGE_ROUNDS) } {
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      > $reports/6_eco_change_electrical.rpt
    utl::error FLW 966 "eco change: checks still fail after $round rounds"
  }
  incr round
  global_route -start_incremental
}

# Start cells go back to their own status, each where it was, in its
# orientation and size; filler cells alone may have gone
set moved 0
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_insts $name] } {
    lassign [dict get $start_insts $name] status location master orient filler
    $inst setPlacementStatus $status
    if { $filler } {
      continue
    }
    incr found
    if { [$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master
         || [$inst getOrient] ne $orient } {
      incr moved
    }
  }
}
set kept [llength [lmap {name record} $start_insts { expr { [lindex $record 4] ? [continue] : $name } }]]
if { $moved > 0 || $found != $kept } {
  utl::error FLW 964 "eco change: [expr { $kept - $found }] start cells removed,\
    $moved moved, turned or resized"
}
foreach inst [$block getInsts] {
  if { [dict exists $touch_flags inst [$inst getName]] } {
    $inst setDoNotTouch [dict get $touch_flags inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr { [dict exists $touch_flags net [$net getName]]
    && [dict get $touch_flags net [$net getName]] }]
}

filler_placement $::env(ECO_CHANGE_FILL_CELLS)
check_placement
global_connect
density_fill -rules $::env(ECO_FILL_RULES)
if { [info exists ::env(ECO_FILL_CHECK)] } {
  source $::env(ECO_FILL_CHECK)
}
eco_timing_reports 6_eco_change_after

# ------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------

set added 0
set masters [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && ![[$inst getMaster] isFiller] } {
    incr added
    dict incr masters [[$inst getMaster] getName]
  }
}
set report [open $reports/6_eco_change_cells.rpt w]
puts $report "cells added: $added"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "  %-22s %4d" $master [dict get $masters $master]]
}
close $report
utl::info FLW 965 "eco change: $added cells added"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
