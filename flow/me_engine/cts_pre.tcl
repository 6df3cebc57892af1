# ------------------------------------------------------------------
# cts_pre.tcl
# Memory clock pins held out of the tree
# ------------------------------------------------------------------

# The tree is built for the registers alone. The memory's clock pin is
# hung on the finished tree afterwards (cts.tcl), at a point that
# reaches it before the registers that take its read data.
set ::memory_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  dict set ::memory_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
  utl::info FLW 970 "cts: [$inst getName] A_CLK held out of the tree"
}
