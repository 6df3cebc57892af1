# ------------------------------------------------------------------
# clock_plan.tcl
# Clock trunk and region drivers from the floorplan
# ------------------------------------------------------------------

# clk enters on the south edge and meets its root on the channel's
# south row. Two root buffers feed a west and an east driver between
# the columns, each of which feeds two column drivers on the channel's
# middle row. A column driver feeds a feeder on the channel's north rows
# and the drivers of the channel's two halves and of the south bank's
# data gate, and the feeder feeds the drivers of the north strip and of
# the north bank's data gate. The tree builder then builds each clock
# gate's tree below the gate, and each driver's tree below the driver,
# so that a region's gates are balanced against its free registers.
source [file join [file dirname [info script]] clock_nets.tcl]
clock_wire_rc

set trunk_cell sg13g2_buf_16
set root_cell sg13g2_buf_8
set region_cell sg13g2_buf_16
set port_clock clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# ------------------------------------------------------------------
# Floorplan by query
# ------------------------------------------------------------------

set engines {}
set banks [dict create]
set bank_top 0
set bank_bottom 1e12
set north_top 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master_name eq "me_engine" } {
    lappend engines [list [$box xMin] [$box xMax] $inst]
  } elseif { [[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank] } {
    dict set banks $bank $inst
    if { $bank % 2 } {
      set bank_top [expr { max($bank_top, [$box yMax]) }]
    } else {
      set bank_bottom [expr { min($bank_bottom, [$box yMin]) }]
      set north_top [expr { max($north_top, [$box yMax]) }]
    }
  }
}
set engines [lsort -integer -index 0 $engines]
if { [llength $engines] != 4 || [dict size $banks] != 8 } {
  utl::error FLW 901 "clock plan: [llength $engines] engines and [dict size $banks] banks found"
}

set channel_low 1e12
set channel_high 0
set strip_low 1e12
set strip_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $bank_top && [$box yMax] <= $bank_bottom } {
    set channel_low [expr { min($channel_low, [$box yMin]) }]
    set channel_high [expr { max($channel_high, [$box yMax]) }]
  } elseif { [$box yMin] >= $north_top } {
    set strip_low [expr { min($strip_low, [$box yMin]) }]
    set strip_high [expr { max($strip_high, [$box yMax]) }]
  }
}
set channel_middle [expr { ($channel_low + $channel_high) / 2 }]
set strip_middle [expr { ($strip_low + $strip_high) / 2 }]

# Column centres and the borders half way between the engines
set centres {}
set borders {}
foreach engine $engines {
  lassign $engine left right
  lappend centres [expr { ($left + $right) / 2 }]
}
for { set column 1 } { $column < 4 } { incr column } {
  lappend borders [expr { ([lindex $engines [expr { $column - 1 }] 1] + [lindex $engines $column 0]) / 2 }]
}

proc column_of { x borders } {
  set column 0
  foreach border $borders {
    if { $x >= $border } {
      incr column
    }
  }
  return $column
}

set clock_port [$block findBTerm $port_clock]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y

# ------------------------------------------------------------------
# Sinks of the port's net by region
# ------------------------------------------------------------------

set regions [dict create]
set region_groups [dict create]
set engine_pins {}
set bank_pins [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getName] eq "me_engine" } {
    lappend engine_pins $iterm
    continue
  }
  if { [$master isBlock] } {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank
    dict set bank_pins $bank $iterm
    continue
  }
  # A bank's data gate has a driver of its own, and the bank's few free
  # registers join the channel: in one region with the gate, the tree
  # put them 0.15 to 0.25 ns after the data registers (run t54)
  set group [$inst getGroup]
  set gated [$inst findITerm GCLK]
  if { $group ne "NULL" && [regexp {^bank_(\d+)$} [$group getName] match bank] && $gated ne "NULL" } {
    set region bank$bank
    dict set region_groups $region $group
  } elseif { $gated ne "NULL" && [$gated getNet] ne "NULL"
             && [load_count [$gated getNet]] >= $::env(CLOCK_GATE_DRIVER_SINKS) } {
    # A gate of many registers has a driver of its own, so that its deep
    # tree neither sets its region's arrival nor waits for it: the
    # staging store's 2,048 registers made the channel's region the
    # latest and raised the insertion delay (run t100)
    lassign [$inst getLocation] x y
    set region gates[column_of $x $borders]
  } else {
    lassign [$inst getLocation] x y
    set column [column_of $x $borders]
    if { $y >= $strip_low } {
      set region strip$column
    } else {
      set side [expr { $x < [lindex $centres $column] ? "west" : "east" }]
      set region channel${column}_$side
    }
  }
  dict lappend regions $region $iterm
}
if { [llength $engine_pins] != 4 || [dict size $bank_pins] != 8 } {
  utl::error FLW 902 "clock plan: [llength $engine_pins] engine pins and [dict size $bank_pins] bank pins on $port_clock"
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

proc plan_cell { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm X] getNet]
}

# The root's two long nets together would carry about 0.31 pF, over the
# cells' limit of 0.30 pF, so each gets a driver of its own beside the
# root.
set root [plan_cell clock_root $root_cell $port_x $channel_low $clock_net]
set root_west [plan_cell clock_root_west $trunk_cell $port_x $channel_low [output_net $root]]
set root_east [plan_cell clock_root_east $trunk_cell $port_x $channel_low [output_net $root]]
set west [plan_cell clock_west $trunk_cell [lindex $borders 0] $channel_middle [output_net $root_west]]
set east [plan_cell clock_east $trunk_cell [lindex $borders 2] $channel_middle [output_net $root_east]]
set drivers {}
for { set column 0 } { $column < 4 } { incr column } {
  set side [expr { $column < 2 ? $west : $east }]
  lappend drivers [plan_cell clock_column$column $trunk_cell [lindex $centres $column] $channel_middle \
    [output_net $side]]
}

# Each column driver's net reaches the north strip, both bank bands and
# the channel, about 1,000 um of wire, which came over the capacitance
# limit (run t56). A feeder on the channel's north rows takes the north
# bank's driver and the north strip's, so the column driver's own net
# stays in the channel.
set feeders {}
set feeder_y [expr { $channel_high - [microns 10] }]
for { set column 0 } { $column < 4 } { incr column } {
  lappend feeders [plan_cell clock_feed$column $trunk_cell [lindex $centres $column] $feeder_y \
    [output_net [lindex $drivers $column]]]
}

# ------------------------------------------------------------------
# Region drivers
# ------------------------------------------------------------------

# A region driver stands at the centre of its sinks and feeds them all.
set region_nets {}
dict for {region iterms} $regions {
  if { ![regexp {(\d+)(_west|_east)?$} $region match number] } {
    continue
  }
  set column [expr { [string match bank* $region] ? $number / 2 : $number }]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  set feeds [expr { [string match strip* $region] || ([string match bank* $region] && $number % 2 == 0) }]
  if { $feeds } {
    set source [lindex $feeders $column]
  } elseif { [string match gates* $region] } {
    # A large gate's tree is the deepest of its column, so its driver
    # takes the clock from the west or east driver, a column driver
    # earlier, and the balance delays it to the target from there
    set source [expr { $column < 2 ? $west : $east }]
  } else {
    set source [lindex $drivers $column]
  }
  set driver [plan_cell clock_region_$region $region_cell $x $y [output_net $source]]
  if { [dict exists $region_groups $region] } {
    [dict get $region_groups $region] addInst $driver
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [output_net $driver]
  }
  lappend region_nets [output_net $driver]
  utl::info FLW 903 [format "clock plan: region %s, %d sinks, driver at (%.1f, %.1f)" $region \
    [llength $iterms] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Each bank's SRAM on its column driver and the engines off the tree,
# until their own steps after the tree
dict for {bank iterm} $bank_pins {
  $iterm disconnect
  $iterm connect [output_net [lindex $drivers [expr { $bank / 2 }]]]
}
foreach iterm $engine_pins {
  $iterm disconnect
}

# ------------------------------------------------------------------
# Trees below the drivers and the gates
# ------------------------------------------------------------------

# The gates' trees come first, so that each region's tree is balanced
# against the time behind its gates.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set tree_nets [lmap net $region_nets { $net getName }]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getName] ne $port_clock } {
      lappend tree_nets [[$bterm getNet] getName]
    }
  }
}
detailed_placement
utl::info FLW 904 "clock plan: trees below [llength $gated_nets] gates, then below [llength $tree_nets] drivers"
set tree_args $::env(CLOCK_TREE_ARGS)
if { [info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne "" } {
  lappend tree_args -buf_list $::env(CTS_BUF_LIST)
}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_args
