# ------------------------------------------------------------------
# floorplan.tcl
# Top floorplan step additions
# ------------------------------------------------------------------

# Scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]
