# ------------------------------------------------------------------
# cts.tcl
# Clock buffers into their regions, trunk, gates and engine branch
# ------------------------------------------------------------------

set block [ord::get_db_block]
set port_clock clk
set ::gate_master sg13g2_slgcp_1
set least_shift 0.1
set most_fanout 8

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
source [file join [file dirname [info script]] clock_trunk.tcl]

# The tree builder gives a clock gate's own branch no credit for the
# gate's delay, so the result registers behind their gate arrived about
# 0.5 ns after the mean of the port registers. Each gate whose port
# registers are late on average has its clock pin moved up the tree, to
# the highest net that takes back no more than that lateness. Timing
# repair then runs on the moved tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Gate that clocks a pin, or "" for the tree's root port
proc gate_of { clock_iterm } {
  set net [$clock_iterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] eq $::gate_master } {
      return $inst
    }
    set input [input_of $inst]
    if { $input eq "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers on the ports of the port clock, through any logic. The test
# ports are constant in func and reach every register, so they stay out.
proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![is_register $inst] && [$master getName] ne $::gate_master }]
}

set port_registers {}
set seen {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL"
       || [$bterm getName] in {clk ctl_clk rst_n ctl_rst_n scan_en test_mode} } {
    continue
  }
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    set key "[$bterm getIoType] [$net getName]"
    if { [dict exists $seen $key] } {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] } {
        if { [is_register $inst] && $pin in {D SCD} } {
          dict set port_registers [$inst getName] $inst
        } elseif { [is_logic $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      } elseif { [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { [is_register $inst] } {
          dict set port_registers [$inst getName] $inst
        } elseif { [is_logic $inst] } {
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              lappend nets [$input getNet]
            }
          }
        }
      }
    }
  }
}

# Arrivals of the port registers on the port clock, grouped by gate
set total 0.0
set count 0
set groups [dict create]
dict for {name inst} $port_registers {
  set clock_iterm [$inst findITerm CLK]
  set clocks [get_property [get_pins "$name/CLK"] clocks]
  if { [lsearch -exact [lmap clock $clocks { get_name $clock }] $port_clock] < 0 } {
    continue
  }
  set time [arrival $clock_iterm]
  set total [expr { $total + $time }]
  incr count
  set gate [gate_of $clock_iterm]
  if { $gate ne "" } {
    dict lappend groups [$gate getName] $time
  }
}
if { $count == 0 } {
  utl::error FLW 971 "clock gates: no port registers on $port_clock"
}
set mean [expr { $total / $count }]
utl::info FLW 972 [format "clock gates: %d port registers on %s, mean arrival %.3f ns" \
  $count $port_clock $mean]

# Each late gate moves to the ancestor net that takes back most of its
# lateness. Only nets after an even number of inverters keep its polarity.
set moved 0
dict for {gate_name times} $groups {
  set late [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean }]
  if { $late < $least_shift } {
    continue
  }
  set gate_clock [[$block findInst $gate_name] findITerm CLK]
  set start [arrival $gate_clock]
  set net [$gate_clock getNet]
  set target ""
  set inverted 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" || ![is_tree_cell [$driver getInst]] } {
      break
    }
    if { [string match "sg13g2_inv_*" [[[$driver getInst] getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    set input [input_of [$driver getInst]]
    set net [$input getNet]
    set parent_driver [driver_of $net]
    if { $parent_driver eq "" } {
      break
    }
    set gain [expr { $start - [arrival $parent_driver] }]
    if { $gain > $late } {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if { !$inverted && $loads < $most_fanout } {
      set target $net
      set target_gain $gain
    }
  }
  if { $target eq "" } {
    utl::warn FLW 973 [format "clock gates: %s is %.3f ns late with no net to move to" $gate_name $late]
    continue
  }
  set left [$gate_clock getNet]
  $gate_clock disconnect
  $gate_clock connect $target
  prune_clock_net $left
  incr moved
  utl::info FLW 974 [format "clock gates: %s, %.3f ns late, moved to %s (%.3f ns earlier)" \
    $gate_name $late [$target getName] $target_gain]
}
utl::info FLW 975 "clock gates: $moved moved"

source [file join [file dirname [info script]] engine_clock.tcl]

source [file join [file dirname [info script]] .. common post_cts.tcl]
