# ------------------------------------------------------------------
# clock_nets.tcl
# Queries and edits on clock tree nets
# ------------------------------------------------------------------

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [expr { [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Tree cells left driving nothing go, from the given net up to the first
# cell that still drives other loads
proc prune_clock_net { net } {
  while { 1 } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $loads > 0 || $driver eq "" || ![is_tree_cell [$driver getInst]] } {
      return
    }
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    utl::info FLW 946 "clock tree: [$cell getName] removed, it drove nothing"
    foreach iterm [$cell getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

proc late_arrival { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Register clock pins below a net, through tree cells and clock gates
proc registers_below { net { skipped_gates {} } } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm GCLK] ne "NULL" && [lsearch -exact $skipped_gates [$inst getName]] >= 0 } {
        continue
      }
      if { [is_tree_cell $inst] || [$inst findITerm GCLK] ne "NULL" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [is_register $inst] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Clock gates in the tree below a net, not counting gates behind gates
proc gates_below { net } {
  set gates {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm GCLK] ne "NULL" } {
        lappend gates $inst
      } elseif { [is_tree_cell $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $gates
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [late_arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

proc load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# Clock input of a tree cell or a clock gate
proc head_of { inst } {
  set input [$inst findITerm A]
  if { $input eq "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

# The platform's clock wire (2.49 ohm/um, 0.145 fF/um) is far from the
# routed clock nets of run t54, which the router took to upper layers:
# the trunk nets read about 0.5 ohm/um and 0.25 fF/um extracted, so the
# tree's own steps estimate clock wires with those figures.
proc clock_wire_rc { } {
  set_wire_rc -clock -resistance 5.0e-4 -capacitance 2.5e-4
}

# A clock net within the fanout limit and with its capacitance, scaled
# as at sign-off's slow corner, under 90% of the cells' limit, on the
# wires last estimated
proc net_fits { net } {
  if { [load_count $net] > 8 } {
    return 0
  }
  set capacitance [get_property [get_nets [$net getName]] capacitance]
  return [expr { $capacitance * 1.12 <= 0.27 }]
}
