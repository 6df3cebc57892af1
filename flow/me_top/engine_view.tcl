# ------------------------------------------------------------------
# engine_view.tcl
# Engine insertion delay from its timing view
# ------------------------------------------------------------------

# First entry (zero slew) of the rising max_clock_tree_path table in the
# engine's view of one corner
proc engine_insertion { corner } {
  set view [open $::env(ENGINE_VIEWS)/me_engine_$corner.lib]
  set in_tree 0
  set insertion ""
  while { [gets $view line] >= 0 } {
    if { [string match "*timing_type : max_clock_tree_path*" $line] } {
      set in_tree 1
    } elseif { $in_tree && [regexp {values\("([0-9.]+)} $line match first] } {
      set insertion $first
      break
    }
  }
  close $view
  if { $insertion eq "" } {
    utl::error FLW 993 "no max_clock_tree_path in the engine's $corner view"
  }
  return $insertion
}
