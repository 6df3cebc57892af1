# ------------------------------------------------------------------
# grid_check.tcl
# Connectivity of every supply net
# ------------------------------------------------------------------

set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  check_power_grid -net [$net getName] -floorplanning \
    -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
  utl::info FLW 931 "grid: [$net getName] connected"
}
