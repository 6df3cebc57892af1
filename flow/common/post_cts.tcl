# ------------------------------------------------------------------
# post_cts.tcl
# Timing repair against the level's own constraints
# ------------------------------------------------------------------

# The stock step skips repair (SKIP_CTS_REPAIR_TIMING), because port
# budgets follow the tree: the constraints are read again with the tree
# built, so that their clock latencies hold, and repair runs on them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
