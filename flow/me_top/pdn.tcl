# ------------------------------------------------------------------
# pdn.tcl
# Top grid on TopMetal2 with channel straps
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Regions by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set banks {}
set bank_rows_low 1e12
set bank_rows_high 0
set column_pitch 0
set engine_width 0
set engine_left 1e12
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match "RM_IHPSG13_1P_512x64*" [$master getName]] } {
    lappend banks [$inst getBBox]
    set bank_rows_low [expr { min($bank_rows_low, [[$inst getBBox] yMin]) }]
    set bank_rows_high [expr { max($bank_rows_high, [[$inst getBBox] yMax]) }]
  } elseif { [$master getName] eq "me_engine" } {
    set engine_width [$master getWidth]
    set engine_left [expr { min($engine_left, [[$inst getBBox] xMin]) }]
  }
}
set engine_channel [expr { ([$core dx] - 4 * $engine_width) / 3 }]
set column_pitch [expr { ($engine_width + $engine_channel) / double($dbu) }]

# Core grid
# TopMetal1 strap pairs repeat ten times a column, so that one pair
# falls in every channel between engines and gap between banks, where
# it joins the TopMetal2 straps over the bank rows to those over the
# channel. Each strap joins every Metal1 rail through a via stack from
# Metal2 to Metal5, but the rails themselves set the pitch: with two
# pairs a column the flow's drop estimate reached 10.8%, with ten it is
# 1.2%.
set straps_per_column 10
set strap_width 4.0
set strap_spacing 6.0
proc snap { value } {
  return [expr { round($value / 0.005) * 0.005 }]
}
set strap_pitch [snap [expr { $column_pitch / $straps_per_column }]]
set strap_offset [snap [expr { fmod(($engine_left - [$core xMin]) / double($dbu) \
  + $engine_width / double($dbu) + 10.0, $strap_pitch) }]]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_spacing
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 10.0 -spacing 20.0 \
  -extend_to_boundary
# Two cuts a layer in each rail's via stack. Across the full 4 um strap
# the stacks' Metal2 and Metal4 bars, one on every rail, closed eight
# vertical tracks under each strap, and the top's last global-route
# overloads sat in those gcells. A rail carries some 10 uA into a strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engines take TopMetal2 on their TopMetal1 pins
define_pdn_grid -name engines -macro -cells {me_engine} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# Banks: a few Metal5 stripes cross the upright Metal4 pins and meet
# TopMetal1 straps at both ends of the bank
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_512x64.*} -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5    -width 2.0 -pitch 60.0 -offset 20.0 -spacing 28.0
add_pdn_stripe -grid banks -layer TopMetal1 -width 4.0 -pitch 768.0 -offset 2.0 -spacing 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}
