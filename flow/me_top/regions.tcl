# ------------------------------------------------------------------
# regions.tcl
# Crossbar placement regions from the data flow
# ------------------------------------------------------------------

# Each engine's request and return stations stand in a band of the
# channel over the engine's own crossbar pins, each pair's write queue
# in a band above them over the column, and each bank's data register in a band along the bank's pin
# edge. A region also takes the logic in front of its registers (the
# pair select ahead of a return station, the bank select ahead of an
# SRAM's pins), which synthesis leaves without names, so that the long
# wires of those cycles run between regions and not inside them.
# Regions keep other cells out, so each band is sized to its cells.
# The merge's last stage stands in the north strip next to the result
# pins, so that the four result queues converge there and not in the
# channel.
set bank_band 20.0
set station_share 0.39
set station_band 80.0
set station_margin 40.0
set queue_share 0.67
set queue_band 50.0
set bank_pattern {^u_xbar\.g_bank\[(\d+)\]\.u_bank\.(data|read_valid|read_phase|u_data_gate)}
set return_pattern {^u_xbar\.g_return\[(\d+)\]\.}
set request_pattern {^u_xbar\.g_request\[(\d+)\]\.}
set queue_pattern {^u_loader\.g_queue\[(\d+)\]\.}
set merge_pattern {^u_merge\.(?!g_engine)}
set merge_margin 50.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Engine columns and bank edges
set engines {}
set banks [dict create]
set channel_low 0
set channel_high 1e12
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master_name eq "me_engine" } {
    # Span of the crossbar pins (rreq_ and rret_) on the engine's edge
    set pins_left 1e12
    set pins_right 0
    foreach iterm [$inst getITerms] {
      if { [regexp {^(rreq|rret)_} [[$iterm getMTerm] getName]] } {
        set pin_box [$iterm getBBox]
        set pins_left [expr { min($pins_left, [$pin_box xMin]) }]
        set pins_right [expr { max($pins_right, [$pin_box xMax]) }]
      }
    }
    lappend engines [list [$box xMin] [$box xMax] $pins_left $pins_right]
  } elseif { [string match "RM_IHPSG13_1P_512x64*" $master_name] } {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank
    dict set banks $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $bank % 2 } {
      set channel_low [expr { max($channel_low, [$box yMax]) }]
    } else {
      set channel_high [expr { min($channel_high, [$box yMin]) }]
    }
  }
}
set engines [lsort -integer -index 0 $engines]
if { [llength $engines] != 4 || [dict size $banks] != 8 } {
  utl::error FLW 981 "regions: expected 4 engines and 8 banks"
}

# The channel's rows, which keep the macro halo from the bank edges
set bank_top $channel_low
set bank_bottom $channel_high
set channel_low 1e12
set channel_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $bank_top && [$box yMax] <= $bank_bottom } {
    set channel_low [expr { min($channel_low, [$box yMin]) }]
    set channel_high [expr { max($channel_high, [$box yMax]) }]
  }
}

proc microns { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# One region and group per box
set regions [dict create]
proc make_region { name x1 y1 x2 y2 } {
  upvar regions regions
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  dict set regions $name $group
}

# The bands keep their share of the channel's height from its south edge
set channel_rows [expr { $channel_high - $channel_low }]
set station_low [expr { $channel_low + round($station_share * $channel_rows) }]
set station_high [expr { $station_low + [microns $station_band] }]
set queue_low [expr { $channel_low + round($queue_share * $channel_rows) }]
set queue_high [expr { $queue_low + [microns $queue_band] }]
if { $station_high > $queue_low || $queue_high > $channel_high - [microns $bank_band] } {
  utl::error FLW 982 "regions: the channel is too low for the station and queue bands"
}
for { set column 0 } { $column < 4 } { incr column } {
  lassign [lindex $engines $column] left right pins_left pins_right
  if { $pins_right <= $pins_left } {
    utl::error FLW 985 "regions: no crossbar pins on engine $column"
  }
  make_region stations_$column [expr { max($left, $pins_left - [microns $station_margin]) }] $station_low \
    [expr { min($right, $pins_right + [microns $station_margin]) }] $station_high
  make_region queue_$column $left $queue_low $right $queue_high
}

# Merge next to the result pins, in the rows north of the north banks
set pins_left 1e12
set pins_right 0
foreach bterm [$block getBTerms] {
  if { [string match "res_*" [$bterm getName]] } {
    set pin_box [$bterm getBBox]
    set pins_left [expr { min($pins_left, [$pin_box xMin]) }]
    set pins_right [expr { max($pins_right, [$pin_box xMax]) }]
  }
}
set north_row_top 0
dict for {bank box} $banks {
  set north_row_top [expr { max($north_row_top, [lindex $box 3]) }]
}
set strip_low 1e12
set strip_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $north_row_top } {
    set strip_low [expr { min($strip_low, [$box yMin]) }]
    set strip_high [expr { max($strip_high, [$box yMax]) }]
  }
}
set core [$block getCoreArea]
make_region merge [expr { max([$core xMin], $pins_left - [microns $merge_margin]) }] $strip_low \
  [expr { min([$core xMax], $pins_right + [microns $merge_margin]) }] $strip_high

dict for {bank box} $banks {
  lassign $box left bottom right top
  if { $bank % 2 } {
    make_region bank_$bank $left $channel_low $right [expr { $channel_low + [microns $bank_band] }]
  } else {
    make_region bank_$bank $left [expr { $channel_high - [microns $bank_band] }] $right $channel_high
  }
}

# Members by name
set members [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [[$inst getMaster] isBlock] } {
    if { [regexp {^u_xbar\.g_bank\[(\d+)\]\.} $name match bank] } {
      dict lappend registers bank_$bank $inst
    }
    continue
  }
  set region ""
  if { [regexp $bank_pattern $name match bank] } {
    set region bank_$bank
  } elseif { [regexp $return_pattern $name match engine] || [regexp $request_pattern $name match engine] } {
    set region stations_$engine
  } elseif { [regexp $queue_pattern $name match pair] } {
    set region queue_$pair
  } elseif { [regexp $merge_pattern $name] } {
    set region merge
  }
  if { $region ne "" } {
    [dict get $regions $region] addInst $inst
    dict incr members $region
    if { [[$inst getMaster] isSequential] } {
      dict lappend registers $region $inst
    }
  }
}

# With BROADCAST_REGION set, the registers that drive the engines'
# candidate inputs and the core reset synchronizer stand in a region on
# the channel's south rows over the middle of the engine row, as in run
# t45, which tested the clock tree's dependence on placement.
if { [info exists ::env(BROADCAST_REGION)] && $::env(BROADCAST_REGION) } {
  set middle [expr { ([lindex $engines 1 1] + [lindex $engines 2 0]) / 2 }]
  make_region broadcast [expr { $middle - [microns 80] }] $channel_low [expr { $middle + [microns 80] }] \
    [expr { $channel_low + [microns 80] }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "me_engine" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![string match "cand_*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && [[$source getMaster] isSequential] && [$source getGroup] eq "NULL" } {
          [dict get $regions broadcast] addInst $source
          dict incr members broadcast
          dict lappend registers broadcast $source
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [regexp {^u_core_reset\.} [$inst getName]] && [$inst getGroup] eq "NULL" } {
      [dict get $regions broadcast] addInst $inst
      dict incr members broadcast
      dict lappend registers broadcast $inst
    }
  }
}

# Logic in front of each region's registers, back to the next register,
# macro or port. A cell that feeds two regions joins neither.
proc fan_in { inst } {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" } {
      continue
    }
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if { ![$master isBlock] && ![$master isSequential] && [$driver_inst getGroup] eq "NULL" } {
          lappend drivers $driver_inst
        }
      }
    }
  }
  return $drivers
}
set claimed [dict create]
dict for {region insts} $registers {
  set seen [dict create]
  set frontier $insts
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      foreach driver [fan_in $inst] {
        if { ![dict exists $seen $driver] } {
          dict set seen $driver 1
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  foreach inst [dict keys $seen] {
    dict lappend claimed $inst $region
  }
}
dict for {inst claimants} $claimed {
  if { [llength $claimants] == 1 } {
    [dict get $regions [lindex $claimants 0]] addInst $inst
    dict incr members [lindex $claimants 0]
  }
}
dict for {name group} $regions {
  if { ![dict exists $members $name] } {
    utl::error FLW 983 "regions: no cell matches region $name"
  }
  utl::info FLW 984 "regions: $name holds [dict get $members $name] cells"
}

