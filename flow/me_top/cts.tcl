# ------------------------------------------------------------------
# cts.tcl
# Tree buffers into their regions, balance and engine branch
# ------------------------------------------------------------------

set block [ord::get_db_block]

# The tree's buffers join no placement group, and a region keeps other
# cells out, so a buffer that drives only the merge's registers in the
# north strip was legalized below the north banks, 240 um from them,
# and its pins' clock slew broke the limit. Each buffer whose sinks all
# stand in one group joins it, at the centre of those sinks, from the
# leaves up.
set joined 0
foreach pass {1 2 3} {
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || ![string match "clkbuf_*" [$inst getName]] } {
      continue
    }
    set groups {}
    set xs {}
    set ys {}
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if { ![$sink isInputSignal] } {
          continue
        }
        set group [[$sink getInst] getGroup]
        if { $group eq "NULL" } {
          lappend groups ""
        } else {
          lappend groups [$group getName]
          set group_of([$group getName]) $group
        }
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set names [lsort -unique $groups]
    set name [lindex $names 0]
    if { [llength $names] != 1 || $name eq "" } {
      continue
    }
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setLocation $x $y
    $group_of($name) addInst $inst
    incr joined
  }
}
utl::info FLW 976 "clock buffers: $joined joined the region of their sinks"
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] clock_nets.tcl]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_sizing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] engine_clock.tcl]

source [file join [file dirname [info script]] .. common post_cts.tcl]
