# ------------------------------------------------------------------
# pdn.tcl
# Engine grid on Metal5 and TopMetal1
# ------------------------------------------------------------------

# Supply nets, memory pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the engine's supply pins; the top reaches
# them from TopMetal2. Metal1 rails drop to them through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 49.2 -offset 9.84 \
  -spacing 21.32 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Reference memory grid
# Metal5 stripes cross the memory's upright Metal4 supply pins.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 19.6 -offset 4.0 -spacing 7.8
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
