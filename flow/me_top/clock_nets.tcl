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
