# ------------------------------------------------------------------
# macros.tcl
# Reference memory along the south edge
# ------------------------------------------------------------------

# The memory's pins lie on its lower edge in R0, so MX turns them north
# towards the logic. It is centred under the bank that sits above the
# engine at the top level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set memories {}
foreach inst [$block getInsts] {
  if { [string match "RM_IHPSG13_1P_256x64*" [[$inst getMaster] getName]] } {
    lappend memories $inst
  }
}
if { [llength $memories] != 1 } {
  utl::error FLW 951 "macros: expected one reference memory, found [llength $memories]"
}

set memory [lindex $memories 0]
set master [$memory getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set die_width [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
set x [expr { round(($die_width - $width) / 2 / 0.48) * 0.48 }]
set y [expr { [$core yMin] / double($dbu) }]
place_macro -macro_name [$memory getName] -location [list $x $y] -orientation MX -exact
$memory setPlacementStatus FIRM
utl::info FLW 952 "macros: [$memory getName] at $x $y MX"
