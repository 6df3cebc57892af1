# ------------------------------------------------------------------
# grid_check.tcl
# Supply connectivity of every placed cell
# ------------------------------------------------------------------

# After global route every cell, macro and strap of each supply net
# must reach the grid, so the check runs without -floorplanning.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  check_power_grid -net [$net getName] -error_file $::env(REPORTS_DIR)/grid_[$net getName]_grt.rpt
  utl::info FLW 991 "grid: [$net getName] reaches every cell"
}
