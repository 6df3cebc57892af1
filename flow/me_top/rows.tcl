# ------------------------------------------------------------------
# rows.tcl
# Rows kept in the channel and north strip
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common rows.tcl]

# Logic bands from the placed bank rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set south_row_top 0
set north_row_bottom 1e9
set north_row_top 0
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_1P_512x64*" [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set south_row_top [expr { max($south_row_top, [$box yMax] / double($dbu)) }]
  } else {
    set north_row_bottom [expr { min($north_row_bottom, [$box yMin] / double($dbu)) }]
    set north_row_top [expr { max($north_row_top, [$box yMax] / double($dbu)) }]
  }
}
set core_top [expr { [[$block getCoreArea] yMax] / double($dbu) }]
set logic_bands [list \
  [list [expr { $south_row_top + $halo_y }] [expr { $north_row_bottom - $halo_y }]] \
  [list [expr { $north_row_top + $halo_y }] $core_top]]

# Engine row, escape channel and bank rows carry no cells
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr { [$box yMin] / double($dbu) }]
  set high [expr { [$box yMax] / double($dbu) }]
  set inside 0
  foreach band $logic_bands {
    lassign $band band_low band_high
    if { $low >= $band_low && $high <= $band_high } {
      set inside 1
    }
  }
  if { !$inside } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 921 "rows: $removed rows outside the channel and north strip removed"
