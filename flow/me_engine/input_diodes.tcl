# ------------------------------------------------------------------
# input_diodes.tcl
# Antenna diode beside every input pin
# ------------------------------------------------------------------

# The top's wires into an engine pin are judged against the gate inside
# the engine, which the top cannot protect, because the escape channel
# north of the engines has no rows. Each input therefore gets its own
# diode in the top row, right below its pin, ahead of global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set top_row ""
foreach row [$block getRows] {
  if { $top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin] } {
    set top_row $row
  }
}
set row_y [[$top_row getBBox] yMin]
set row_left [[$top_row getBBox] xMin]
set row_right [expr { [[$top_row getBBox] xMax] - [$diode_master getWidth] }]
set site_width [[$top_row getSite] getWidth]

set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if { !$found } {
    utl::error FLW 961 "input diodes: [$bterm getName] has no placed pin"
  }
  set x [expr { $pin_x - [$diode_master getWidth] / 2 }]
  set x [expr { $row_left + (($x - $row_left) / $site_width) * $site_width }]
  set x [expr { min(max($x, $row_left), $row_right) }]

  set diode [odb::dbInst_create $block $diode_master "input_diode_[incr added]"]
  $diode setOrient [$top_row getOrient]
  $diode setLocation $x $row_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
}
utl::info FLW 962 "input diodes: $added inputs protected"

global_connect
detailed_placement
check_placement -verbose
