# ------------------------------------------------------------------
# pdn_rails.tcl
# Channel rails joined at every other strap
# ------------------------------------------------------------------

# Each channel strap meets every Metal1 rail of its net through a via
# stack, and the stack's Metal3 and Metal5 pads close about two
# horizontal tracks each under the strap. The top's last global-route
# overloads sat on such strap columns in the crossbar channel, where
# the crossbar buses run. There each rail keeps its stacks at every
# other strap of its net, neighbouring rails taking turns, so that a
# rail meets a strap every 172 um and the strap column gives back half
# of its horizontal tracks. A rail's own drop over that length stays
# under a millivolt.
set block [ord::get_db_block]

# Channel between the bank rows
set bank_boxes {}
foreach inst [$block getInsts] {
  if { [string match "RM_IHPSG13_1P_512x64*" [[$inst getMaster] getName]] } {
    lappend bank_boxes [$inst getBBox]
  }
}
set lowest [lindex [lsort -integer [lmap box $bank_boxes { $box yMin }]] 0]
set channel_low 0
set channel_high 1e12
foreach box $bank_boxes {
  if { [$box yMin] == $lowest } {
    set channel_low [expr { max($channel_low, [$box yMax]) }]
  } else {
    set channel_high [expr { min($channel_high, [$box yMin]) }]
  }
}

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Rail stacks by place: a place with a Metal1 via holds a whole stack.
  # The stack's small pads between its vias are found by their height.
  set stacks [dict create]
  set rail_places {}
  set pads [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        set layer [[$sbox getTechLayer] getName]
        if { $layer in {Metal2 Metal3 Metal4 Metal5} && [$sbox getDX] < 3000 && [$sbox getDY] < 3000 } {
          dict lappend pads [expr { [$sbox yCenter] / 500 }] $sbox
        }
        continue
      }
      if { [$sbox getBlockVia] eq "NULL" } {
        continue
      }
      if { ![regexp {^via([1-5])_} [[$sbox getBlockVia] getName] -> bottom] } {
        continue
      }
      set y [$sbox yCenter]
      if { $y <= $channel_low || $y >= $channel_high } {
        continue
      }
      set place "[$sbox xCenter] $y"
      dict lappend stacks $place $sbox
      if { $bottom == 1 } {
        lappend rail_places $place
      }
    }
  }
  set straps [lsort -integer -unique [lmap place $rail_places { lindex $place 0 }]]
  set rails [lsort -integer -unique [lmap place $rail_places { lindex $place 1 }]]

  foreach place $rail_places {
    lassign $place x y
    if { ([lsearch -exact $straps $x] + [lsearch -exact $rails $y]) % 2 == 0 } {
      continue
    }
    set x_low 1e12
    set x_high 0
    foreach sbox [dict get $stacks $place] {
      set x_low [expr { min($x_low, [$sbox xMin]) }]
      set x_high [expr { max($x_high, [$sbox xMax]) }]
      odb::dbSBox_destroy $sbox
      incr removed
    }
    set key [expr { $y / 500 }]
    foreach near [list [expr { $key - 1 }] $key [expr { $key + 1 }]] {
      if { ![dict exists $pads $near] } {
        continue
      }
      set kept {}
      foreach pad [dict get $pads $near] {
        if { [$pad xMax] > $x_low && [$pad xMin] < $x_high && abs([$pad yCenter] - $y) < 500 } {
          odb::dbSBox_destroy $pad
          incr removed
        } else {
          lappend kept $pad
        }
      }
      dict set pads $near $kept
    }
  }
  utl::info FLW 932 "grid: $net_name rails in the channel meet [llength $straps] straps, each at every other one"
}
utl::info FLW 933 "grid: $removed vias and pads of channel rail stacks removed"

source [file join [file dirname [info script]] .. common grid_check.tcl]
