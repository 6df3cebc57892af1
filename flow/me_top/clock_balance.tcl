# ------------------------------------------------------------------
# clock_balance.tcl
# Drivers' taps and delays to one arrival, bank SRAM taps
# ------------------------------------------------------------------

# Each driver of the plan (clock_plan.tcl) heads a group of registers,
# directly or behind clock gates, whose mean arrival at the slow corner
# follows from the tree below it. The target is the latest of those
# means once each driver takes the earliest trunk net of its column.
# Every driver then takes the trunk net and the delay buffers that bring
# its group nearest the target. Each bank's SRAM then takes the clock
# net that clocks it the planned advance ahead of its data registers.
# Groups take taps on the column drivers' and feeders' nets only, since
# the longer trunk nets came within 10% of the capacitance limit with
# their own loads alone (run t55).
set ::trunk_names {clock_column0 clock_column1 clock_column2 clock_column3 clock_feed0 clock_feed1 \
  clock_feed2 clock_feed3}
set ::pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::tolerance 0.015
set sram_advance $::env(BANK_CLOCK_ADVANCE)

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Groups and their earliest taps
# ------------------------------------------------------------------

# Trunk nets above a group's head, nearest first
proc trunk_path { head } {
  set path {}
  set net [$head getNet]
  while { $net ne "NULL" } {
    set source [driver_of $net]
    if { $source eq "" } {
      break
    }
    set inst [$source getInst]
    if { [lsearch -exact $::trunk_names [$inst getName]] >= 0 } {
      lappend path $net
    }
    set input [head_of $inst]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $path
}

set drivers {}
set gates {}
foreach inst [$block getInsts] {
  if { [string match "clock_region_*" [$inst getName]] } {
    lappend drivers $inst
  } elseif { [$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL" } {
    lappend gates $inst
  }
}
set ::registers [dict create]
set ::paths [dict create]
foreach inst [concat $gates $drivers] {
  set output [expr { [$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X] }]
  dict set ::registers [$inst getName] [registers_below [$output getNet]]
  dict set ::paths [$inst getName] [trunk_path [head_of $inst]]
}

# The earliest mean of each group, each on the trunk net that gives it,
# with the group put back where it was
proc earliest { inst } {
  set head [head_of $inst]
  set home [$head getNet]
  set best ""
  foreach net [dict get $::paths [$inst getName]] {
    $head disconnect
    $head connect $net
    estimate_parasitics -placement
    if { $net ne $home && ![net_fits $net] } {
      continue
    }
    set mean [mean_arrival [dict get $::registers [$inst getName]]]
    if { $best eq "" || $mean < [lindex $best 0] } {
      set best [list $mean $net]
    }
  }
  $head disconnect
  $head connect $home
  estimate_parasitics -placement
  if { $best eq "" } {
    set best [list [mean_arrival [dict get $::registers [$inst getName]]] $home]
  }
  return $best
}

estimate_parasitics -placement
set target 0.0
foreach inst [concat $gates $drivers] {
  lassign [earliest $inst] mean net
  set target [expr { max($target, $mean) }]
  utl::info FLW 911 [format "clock balance: %s, %d registers, earliest mean %.3f ns on %s" [$inst getName] \
    [llength [dict get $::registers [$inst getName]]] $mean [$net getName]]
}
utl::info FLW 912 [format "clock balance: target %.3f ns" $target]

# ------------------------------------------------------------------
# Smaller tree buffers where a group has time to spare
# ------------------------------------------------------------------

# A driver's group that reaches the target with CLOCK_SIZING_HEADROOM
# to spare takes smaller buffers in its tree (clock_sizing.tcl), which
# its delay buffers then make up for. The latest groups keep the
# builder's cells, so the target and the insertion delay stay where
# they were: with every leaf sized, the insertion delay of the 133 MHz
# grade rose to 2.933 ns (run t92).
set changes [dict create]
foreach driver $drivers {
  set earliest_mean [lindex [earliest $driver] 0]
  if { $target - $earliest_mean < $::env(CLOCK_SIZING_HEADROOM) } {
    utl::info FLW 918 [format "clock sizing: %s keeps its tree, %.3f ns from the target" \
      [$driver getName] [expr { $target - $earliest_mean }]]
    continue
  }
  dict for {change count} [size_tree_below [[$driver findITerm X] getNet]] {
    dict incr changes $change $count
  }
  estimate_parasitics -placement
  if { [lindex [earliest $driver] 0] > $target + $::tolerance } {
    utl::warn FLW 919 "clock sizing: [$driver getName] passes the target with its tree sized"
  }
}
dict for {change count} $changes {
  utl::info FLW 918 "clock sizing: $count cells $change"
}

# ------------------------------------------------------------------
# Taps and delay buffers to the target
# ------------------------------------------------------------------

# A group takes the latest trunk net that keeps it no later than the
# target, then buffers one at a time, each of the size that comes
# nearest the target without passing it.
proc balance { inst target { taps 1 } } {
  set name [$inst getName]
  set group [dict get $::registers $name]
  set head [head_of $inst]
  set home [$head getNet]
  set chosen $home
  foreach net [expr { $taps ? [dict get $::paths $name] : {} }] {
    $head disconnect
    $head connect $net
    estimate_parasitics -placement
    if { $net ne $home && ![net_fits $net] } {
      continue
    }
    if { [mean_arrival $group] <= $target + $::tolerance } {
      set chosen $net
      break
    }
  }
  $head disconnect
  $head connect $chosen
  if { $chosen ne $home } {
    prune_clock_net $home
  }
  estimate_parasitics -placement
  set mean [mean_arrival $group]
  set pads 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  while { $target - $mean > $::tolerance } {
    insert_buffer -buffer_cell [lindex $::pad_cells 0] -load_pins [list [pin_name $head]] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clock_pad -net_name clock_pad
    [$head getNet] setSigType CLOCK
    set pad [[driver_of [$head getNet]] getInst]
    # A driver inside a placement region keeps its delay buffers there,
    # or legalization takes them out of the region, tens of microns away
    if { [$inst getGroup] ne "NULL" } {
      [$inst getGroup] addInst $pad
    }
    set best ""
    foreach cell $::pad_cells {
      $pad swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [mean_arrival $group]
      if { $trial <= $target + $::tolerance && ($best eq "" || $trial > [lindex $best 0]) } {
        set best [list $trial $cell]
      }
    }
    incr pads
    if { $best eq "" } {
      # Even the fastest buffer passes the target
      set mean $trial
      break
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    set mean [lindex $best 0]
  }
  utl::info FLW 913 [format "clock balance: %s on %s with %d delay buffers, mean %.3f ns" $name \
    [$chosen getName] $pads $mean]
}

# Gates later than the target move up first, then every driver
foreach gate $gates {
  estimate_parasitics -placement
  if { [mean_arrival [dict get $::registers [$gate getName]]] > $target + $::tolerance } {
    balance $gate $target
  }
}
# A gate whose registers come earlier than its region's free registers
# takes delay buffers where it stands, before its driver is balanced.
# The tree builder balances a gate against its region before the leaves
# are sized, and the merge's gates in the north strip came out 0.3 ns
# early at global route (run t79).
foreach driver $drivers {
  set output [[$driver findITerm X] getNet]
  set region_gates [gates_below $output]
  set free [registers_below $output [lmap gate $region_gates { $gate getName }]]
  if { [llength $free] == 0 } {
    continue
  }
  estimate_parasitics -placement
  set free_mean [mean_arrival $free]
  foreach gate $region_gates {
    set registers [dict get $::registers [$gate getName]]
    if { [llength $registers] > 0 && $free_mean - [mean_arrival $registers] > 2 * $::tolerance } {
      balance $gate $free_mean 0
    }
  }
}

foreach driver $drivers {
  dict set ::registers [$driver getName] [registers_below [[$driver findITerm X] getNet]]
  balance $driver $target
}

# ------------------------------------------------------------------
# Bank SRAMs
# ------------------------------------------------------------------

# Clock nets above an instance's clock input, up to the port
proc nets_above { iterm } {
  set nets {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    lappend nets $net
    set source [driver_of $net]
    if { $source eq "" } {
      break
    }
    set inst [$source getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank] } {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set gate ""
  foreach other [$block getInsts] {
    if { [$other findITerm GCLK] ne "NULL" && [regexp "g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.u_data_gate" [$other getName]] } {
      set gate $other
    }
  }
  if { $gate eq "" } {
    utl::error FLW 914 "clock balance: no data gate for bank $bank"
  }
  set data [registers_below [[$gate findITerm GCLK] getNet]]
  set start [$clock_pin getNet]
  set best ""
  foreach net [nets_above [$gate findITerm CLK]] {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    if { ![net_fits $net] } {
      continue
    }
    set advance [expr { [mean_arrival $data] - [late_arrival $clock_pin] }]
    if { $best eq "" || abs($advance - $sram_advance) < abs([lindex $best 0] - $sram_advance) } {
      set best [list $advance $net]
    }
  }
  if { $best eq "" } {
    utl::warn FLW 916 "clock balance: no clock net above bank $bank's data gate can take its SRAM"
    set best [list NaN $start]
  }
  lassign $best advance net
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 915 [format "clock balance: bank %d SRAM on %s, %s ns ahead of its %d data registers" \
    $bank [$net getName] $advance [llength $data]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
