# ------------------------------------------------------------------
# place.tcl
# Engine scan chains after global placement
# ------------------------------------------------------------------

# Two chains on clk, west half and east half
set ::scan_chains {
  {0 clk {} {}}
  {1 clk {} {}}
}
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
