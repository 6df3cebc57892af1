# ------------------------------------------------------------------
# engine_diodes.tcl
# Antenna diode beside every gate an engine drives
# ------------------------------------------------------------------

# An engine's driver joins the top's wire only through the engine's own
# upper metal, so a top gate on an engine output is unprotected while
# the lower layers are made, and the router's check takes the engine's
# diffusion as joined. Each such gate gets a diode beside it before
# global routing. The engines protect their own inputs.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set added 0
foreach engine [$block getInsts] {
  if { [[$engine getMaster] getName] ne "me_engine" } {
    continue
  }
  foreach output [$engine getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if { ![$sink isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      set diode [odb::dbInst_create $block $diode_master "engine_diode_[incr added]"]
      $diode setOrient [$inst getOrient]
      $diode setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
utl::info FLW 963 "engine diodes: $added gates on engine outputs protected"

global_connect
detailed_placement
check_placement -verbose
