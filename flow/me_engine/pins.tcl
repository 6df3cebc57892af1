# ------------------------------------------------------------------
# pins.tcl
# Engine pins on the north edge by interface
# ------------------------------------------------------------------

# West to east. Candidates and status face the dispatcher and the
# register block at the west end of the channel, the crossbar ports
# sit under the column's request and return stations, and results
# face the merge at the east end. Clock, reset and scan take the
# middle, where the engine's own tree starts.
set pin_groups {
  {sts_sel* sts_data*}
  {cand_valid cand_kind* cand_data* cand_credit}
  {rreq_valid rreq_pair* rreq_addr_even* rreq_addr_odd*}
  {xb_phase*}
  {clk rst_n test_mode scan_en scan_in* scan_out*}
  {rret_valid* rret_tag_even* rret_tag_odd* rret_ref_valid rret_ref_addr* rret_data*}
  {res_valid res_data*}
  {cfg_*}
}
set pin_layer Metal4
set edge_margin 2.4
set group_gap 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]

# Ports of each group, bits ascending
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
set ordered {}
set assigned {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    set matches [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    foreach name $matches {
      if { $name ni $assigned } {
        lappend members $name
        lappend assigned $name
      }
    }
  }
  lappend ordered $members
}
set unplaced {}
foreach name $ports {
  if { $name ni $assigned } {
    lappend unplaced $name
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 941 "pins: ports in no group: $unplaced"
}

# Even pitch over the edge, a few empty slots between groups
set slots [expr { [llength $assigned] + $group_gap * ([llength $ordered] - 1) }]
set pitch [expr { ($die_right - $die_left - 2 * $edge_margin) / ($slots - 1) }]
set track 0.48
set slot 0
foreach members $ordered {
  foreach name $members {
    set x [expr { $die_left + $edge_margin + $slot * $pitch }]
    set x [expr { round($x / $track) * $track }]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_top] \
      -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}
utl::info FLW 942 "pins: [llength $assigned] pins on the north edge at [format %.2f $pitch] um"
