# ------------------------------------------------------------------
# long_haul.tcl
# Repeaters of the crossbar's request and return buses
# ------------------------------------------------------------------

# Every bank data bit reaches the pair select of all four return
# stations, and every request station bit reaches the bank select of
# all four pairs, so each of these nets spans up to three column
# pitches. Each is rebuilt as a chain of repeaters along a trunk row,
# one chain west and one east of the driver's column. The first
# repeater of each chain stands beside the register, so that the
# register drives two inputs alone, and the first of them also drives
# the driver's own column. These two join the register's placement
# region, since next to the bank bands they crowded Metal3 to one track
# of overflow (run t64). Further on a repeater stands at each column
# that the net serves, where it drives that column's loads and the
# next stretch, and one more wherever a stretch would be longer than
# LONG_HAUL_SPACING, which holds each repeater's load under the cells'
# 0.3 pF limit with the extracted wire of about 0.21 to 0.27 fF/um
# (runs t59 and t61). The trunk rows are dealt out over the heights of
# the channel that no placement region takes, since on one row at the
# loads' height the trunks took up to 117% of the tracks there (run
# t62), and a repeater inside a region is moved out of it. The
# repeaters and the nets between them are kept from the repair, which
# otherwise strings minimum-size cells along these nets (run t59).
set long_haul_trunk_cell $::env(LONG_HAUL_TRUNK_CELL)
set long_haul_end_cell   $::env(LONG_HAUL_END_CELL)
set long_haul_spacing    $::env(LONG_HAUL_SPACING)
set ::long_haul_rows     48

# Each net's repeaters stand a little east or west of its loads, seven
# nets apart in turn, so that the repeaters of one column do not stack
# in one line across the trunk rows, where they crowded Metal3 to one
# track of overflow (run t67)
set long_haul_columns 7
set long_haul_pitch   40.0
set long_haul_drivers {
  return  {^u_xbar\.g_bank\[(\d+)\]\.u_bank\.}
  request {^u_xbar\.g_request\[(\d+)\]\.u_station\.}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Engine columns, west to east
set ::column_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "me_engine" } {
    set box [$inst getBBox]
    lappend ::column_edges [list [$box xMin] [$box xMax]]
  }
}
set ::column_edges [lsort -integer -index 0 $::column_edges]
if { [llength $::column_edges] != 4 } {
  utl::error FLW 995 "long haul: [llength $::column_edges] engines found, 4 expected"
}

# Crossbar channel between the bank rows: odd banks south of it, even
# banks north
set channel_low 0
set channel_high 1e12
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank] } {
    set box [$inst getBBox]
    if { $bank % 2 } {
      set channel_low [expr { max($channel_low, [$box yMax]) }]
    } else {
      set channel_high [expr { min($channel_high, [$box yMin]) }]
    }
  }
}
if { $channel_high <= $channel_low } {
  utl::error FLW 994 "long haul: no crossbar channel between the bank rows"
}

# Heights of the channel that no placement region takes, away from its
# edge rows, where the engines' clock branch runs beside the bank bands
# and the trunks slowed its east half by 0.1 ns (run t66)
set edge [expr { round($::env(LONG_HAUL_EDGE) * $dbu) }]
set taken [list [list $channel_low [expr { $channel_low + $edge }]] \
  [list [expr { $channel_high - $edge }] $channel_high]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if { [$box yMax] > $channel_low && [$box yMin] < $channel_high } {
      lappend taken [list [expr { max([$box yMin], $channel_low) }] [expr { min([$box yMax], $channel_high) }]]
    }
  }
}
set ::free {}
set ::free_length 0
set height $channel_low
foreach span [lsort -integer -index 0 $taken] {
  lassign $span low high
  if { $low > $height } {
    lappend ::free [list $height $low]
    incr ::free_length [expr { $low - $height }]
  }
  set height [expr { max($height, $high) }]
}
if { $height < $channel_high } {
  lappend ::free [list $height $channel_high]
  incr ::free_length [expr { $channel_high - $height }]
}
if { $::free_length <= 0 } {
  utl::error FLW 999 "long haul: the placement regions take the whole channel"
}

proc trunk_row { index } {
  set position [expr { ($index % $::long_haul_rows + 0.5) * $::free_length / $::long_haul_rows }]
  foreach span $::free {
    lassign $span low high
    if { $position < $high - $low } {
      return [expr { round($low + $position) }]
    }
    set position [expr { $position - ($high - $low) }]
  }
  return [lindex $::free end 1]
}

proc column_of { x } {
  set best 0
  set best_distance 1e18
  set index 0
  foreach edges $::column_edges {
    set centre [expr { ([lindex $edges 0] + [lindex $edges 1]) / 2 }]
    if { abs($x - $centre) < $best_distance } {
      set best $index
      set best_distance [expr { abs($x - $centre) }]
    }
    incr index
  }
  return $best
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { round($sum / [llength $values]) }]
}

# ------------------------------------------------------------------
# Bus nets
# ------------------------------------------------------------------

# A bus net is driven by a register of a bank or of a request station
# and has loads in more than one column.
set buses {}
set groups [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  # A buffer or inverter that synthesis left after a register counts as
  # the register
  set source [$driver getInst]
  while { [regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]] } {
    set source_input ""
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set source_input [$iterm getNet]
      }
    }
    set upstream ""
    if { $source_input ne "" } {
      foreach iterm [$source_input getITerms] {
        if { [$iterm isOutputSignal] } {
          set upstream [$iterm getInst]
        }
      }
    }
    if { $upstream eq "" } {
      break
    }
    set source $upstream
  }
  if { ![[$source getMaster] isSequential] } {
    continue
  }
  set source_name [string map {\\ {}} [$source getName]]
  set kind ""
  foreach {name pattern} $long_haul_drivers {
    if { [regexp $pattern $source_name match group] } {
      set kind $name
      set owner $group
    }
  }
  if { $kind eq "" } {
    continue
  }
  # A scan chain's hop to another column is no bus, and the placement
  # repair buffers it as it does every other hop. It took bank 1's read
  # phase alone into the plan, so the banks' plans differed (run t81).
  set columns [dict create]
  set functional_columns [dict create]
  foreach load $loads {
    set column [column_of [lindex [pin_location $load] 0]]
    dict lappend columns $column $load
    if { [[$load getMTerm] getName] ne "SCD" } {
      dict set functional_columns $column 1
    }
  }
  if { [dict size $functional_columns] > 1 } {
    lappend buses [list $kind $net $driver $columns]
    dict incr groups "$kind $owner"
  }
}

# ------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------

proc long_haul_cell { master x y input { group NULL } } {
  set block [ord::get_db_block]
  set name long_haul_[incr ::long_haul_serial]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if { $group ne "NULL" } {
    $group addInst $inst
  }
  lappend ::long_haul_held $inst $output
  return $output
}

proc column_x { column loads } {
  set xs {}
  foreach load $loads {
    lappend xs [lindex [pin_location $load] 0]
  }
  if { [llength $xs] == 0 } {
    set edges [lindex $::column_edges $column]
    lappend xs [expr { ([lindex $edges 0] + [lindex $edges 1]) / 2 }]
  }
  return [mean $xs]
}

set ::long_haul_serial 0
set spacing [expr { round($long_haul_spacing * $dbu) }]
set counts [dict create return 0 request 0]
set repeaters [dict create return 0 request 0]
set index 0
foreach bus $buses {
  lassign $bus kind net driver columns
  set ::long_haul_held [list $net]
  set trunk [trunk_row $index]
  set shift [expr { round((($index % $long_haul_columns) - ($long_haul_columns - 1) / 2.0) * $long_haul_pitch * $dbu) }]
  incr index
  lassign [pin_location $driver] driver_x driver_y
  set home [column_of $driver_x]
  set home_loads [expr { [dict exists $columns $home] ? [dict get $columns $home] : {} }]
  dict for {column loads} $columns {
    foreach load $loads {
      $load disconnect
    }
  }

  # One chain each way from the driver's column
  set first 1
  foreach step {-1 1} {
    set chain {}
    for { set column [expr { $home + $step }] } { $column >= 0 && $column < 4 } { incr column $step } {
      lappend chain $column
    }
    set last_served -1
    foreach column $chain {
      if { [dict exists $columns $column] } {
        set last_served $column
      }
    }
    if { $last_served < 0 } {
      continue
    }

    # The chain's first repeater beside the register, in its region; the
    # first chain's also drives the driver's column
    set input [long_haul_cell $long_haul_trunk_cell $driver_x $driver_y $net [[$driver getInst] getGroup]]
    if { $first } {
      foreach load $home_loads {
        $load connect $input
      }
      set home_loads {}
      set first 0
    }
    set x $driver_x
    set rise [expr { abs($trunk - $driver_y) }]
    foreach column $chain {
      set loads [expr { [dict exists $columns $column] ? [dict get $columns $column] : {} }]
      set next_x [expr { [column_x $column $loads] + $shift }]
      set stretches [expr { int(ceil((abs($next_x - $x) + $rise) / double($spacing))) }]
      for { set stretch 1 } { $stretch < $stretches } { incr stretch } {
        set between [expr { $x + ($next_x - $x) * $stretch / $stretches }]
        set input [long_haul_cell $long_haul_trunk_cell $between $trunk $input]
      }
      set master [expr { $column == $last_served ? $long_haul_end_cell : $long_haul_trunk_cell }]
      set input [long_haul_cell $master $next_x $trunk $input]
      foreach load $loads {
        $load connect $input
      }
      set x $next_x
      set rise 0
      if { $column == $last_served } {
        break
      }
    }
  }
  foreach load $home_loads {
    $load connect $net
  }

  # Held once wired
  foreach object $::long_haul_held {
    $object setDoNotTouch 1
  }
  dict incr counts $kind
  dict incr repeaters $kind [expr { [llength $::long_haul_held] / 2 }]
}

# Every bank serves the same bits and every station the same bits, so a
# bank or a station with fewer planned nets than its like has a net that
# the plan missed.
foreach kind {return request} {
  utl::info FLW 996 "long haul: [dict get $counts $kind] $kind nets, [dict get $repeaters $kind] repeaters"
  set owners {}
  dict for {key count} $groups {
    if { [lindex $key 0] eq $kind } {
      lappend owners "[lindex $key 1]: $count"
    }
  }
  utl::info FLW 989 "long haul: $kind nets by [expr { $kind eq "return" ? "bank" : "station" }], [join [lsort -dictionary $owners] {, }]"
}
set bank_counts {}
dict for {key count} $groups {
  if { [lindex $key 0] eq "return" } {
    lappend bank_counts $count
  }
}
if { [llength $bank_counts] != 8 || [llength [lsort -unique $bank_counts]] != 1 } {
  utl::error FLW 997 "long haul: the eight banks do not all have the same planned return nets"
}
if { [dict get $counts request] == 0 } {
  utl::error FLW 997 "long haul: no request nets found"
}
