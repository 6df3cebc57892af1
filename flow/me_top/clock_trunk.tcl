# ------------------------------------------------------------------
# clock_trunk.tcl
# Long trunk nets of the clock tree split evenly
# ------------------------------------------------------------------

# The trunk net that parts the tree into its west and east halves spans
# 1,428 um and drove 310 fF at sign-off's slow corner, over the 300 fF
# limit. The ECO's split, which buffers the far half of a net's loads,
# then clocked the whole west half 0.21 ns late (run t43). A trunk net
# of more than trunk_span, which comes within 10% of the limit at about
# 0.18 fF/um with its loads' pins, gets one buffer for each load beside
# its driver, so that every load takes the same delay.
set trunk_span 1250.0
set trunk_cell sg13g2_buf_16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunks {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  set trunk 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
      set trunk [expr { $trunk && [is_tree_cell [$iterm getInst]] }]
    }
  }
  if { $driver eq "" || ![is_tree_cell [$driver getInst]] || !$trunk || [llength $loads] < 2 } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
  if { $span > $trunk_span } {
    lappend trunks [list $net $driver $loads $span]
  }
}

foreach trunk $trunks {
  lassign $trunk net driver loads span
  set rule [$net getNonDefaultRule]
  lassign [[$driver getInst] getLocation] x y
  set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  foreach load $loads {
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    insert_buffer -buffer_cell $trunk_cell -load_pins [list $name] -location $location \
      -buffer_name clktrunk -net_name clktrunk
    set new_net [$load getNet]
    $new_net setSigType CLOCK
    if { $rule ne "NULL" } {
      $new_net setNonDefaultRule $rule
    }
  }
  utl::info FLW 932 [format "clock trunk: %s, %.0f um to %d loads, one buffer each" \
    [$net getName] $span [llength $loads]]
}
utl::info FLW 933 "clock trunk: [llength $trunks] nets split"
