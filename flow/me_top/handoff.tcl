# ------------------------------------------------------------------
# handoff.tcl
# Final DEF of the top without its placement regions
# ------------------------------------------------------------------

# Legality is checked here with the regions in place. The regions and
# their groups only steer placement, and the open placement checker
# stops with a range error on a region above the rows cut out under
# the north banks, so the hand-off DEF leaves them out.
read_db $::env(LAYOUT_DB)
check_placement -verbose

set block [ord::get_db_block]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 990 "handoff: placement legal, $regions regions left out of the DEF"
write_def $::env(LAYOUT_DEF)
