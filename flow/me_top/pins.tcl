# ------------------------------------------------------------------
# pins.tcl
# Top pins by edge in the neighbor's order
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

set placed {}
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set result {}
  foreach pattern $patterns {
    lappend result {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $result
}

# Pins spread evenly over one stretch of an edge, in list order
proc place_edge { edge names layer low high track } {
  upvar placed placed
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set count [llength $names]
  set pitch [expr { $count > 1 ? ($high - $low) / ($count - 1) : 0 }]
  set index 0
  foreach name $names {
    set position [expr { round(($low + $index * $pitch) / $track) * $track }]
    switch $edge {
      north { set location [list $position $die_top] }
      south { set location [list $position $die_bottom] }
      west  { set location [list $die_left $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
    incr index
  }
  utl::info FLW 971 "pins: $count on the $edge edge from [format %.1f $low]\
    to [format %.1f $high] um at [format %.2f $pitch] um"
}

# North edge: the neighbor's order, west to east, bits ascending
set north [ports_matching {
  cand_valid cand_ready cand_data*
  px_valid px_ready px_data*
  res_valid res_ready res_data*
}]
place_edge north $north Metal4 [expr { $core_left + 5.0 }] [expr { $core_right - 5.0 }] 0.48

# West edge: control clock and register port, over the north strip
set west [ports_matching {
  ctl_clk ctl_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
}]
set west [lreverse $west]
place_edge west $west Metal3 [expr { $core_top - 145.0 }] [expr { $core_top - 5.0 }] 0.42

# South edge: core clock, reset and test ports in the channel between
# the second and third engines
set engine_width 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "me_engine" } {
    set engine_width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  }
}
set engine_channel [expr { ($core_right - $core_left - 4 * $engine_width) / 3 }]
set channel_left [expr { $core_left + 2 * $engine_width + $engine_channel }]
set south [ports_matching {clk rst_n scan_en test_mode scan_in* scan_out*}]
place_edge south $south Metal2 [expr { $channel_left + 3.0 }] \
  [expr { $channel_left + $engine_channel - 3.0 }] 0.48

# Every port has a place
set missing {}
foreach name [ports_matching {*}] {
  if { $name ni $placed } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 972 "pins: ports without a place: $missing"
}
