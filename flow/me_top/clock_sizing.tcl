# ------------------------------------------------------------------
# clock_sizing.tcl
# Smaller tree buffers where a group has time to spare
# ------------------------------------------------------------------

# The tree builder drives most clusters with sg13g2_buf_16, and those
# cells' internal power was most of the top's clock power (run t59). A
# builder cell below a group's head takes the smallest buffer whose loads
# see no more than CLOCK_TREE_SLEW at the slow corner, from the leaves up
# to CLOCK_TREE_SIZED_LEVELS, so that a smaller cell has lightened its
# driver's net before the driver is sized.
set ::tree_sizes $::env(CLOCK_TREE_SIZES)

proc tree_children { inst } {
  set children {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [string match "clkbuf_*" [[$load getInst] getName]] } {
        lappend children [$load getInst]
      }
    }
  }
  return $children
}

proc tree_level { inst } {
  global tree_levels
  set name [$inst getName]
  if { ![info exists tree_levels($name)] } {
    set level 0
    foreach child [tree_children $inst] {
      set level [expr { max($level, [tree_level $child] + 1) }]
    }
    set tree_levels($name) $level
  }
  return $tree_levels($name)
}

proc load_slew { inst } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] \
                 -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

# Builder cells in the tree below a net, through gates and tree cells
proc builder_cells_below { net } {
  set cells {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![is_tree_cell $inst] && [$inst findITerm GCLK] eq "NULL" } {
        continue
      }
      if { [string match "clkbuf_*" [$inst getName]] } {
        lappend cells $inst
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Sizes the builder cells below a net, leaves first, and returns the
# changes as a dict of "old -> new" counts
proc size_tree_below { net } {
  set by_level [dict create]
  foreach inst [builder_cells_below $net] {
    set level [tree_level $inst]
    if { $level <= $::env(CLOCK_TREE_SIZED_LEVELS) } {
      dict lappend by_level $level $inst
    }
  }
  set changed [dict create]
  foreach level [lsort -integer [dict keys $by_level]] {
    foreach inst [dict get $by_level $level] {
      set name [$inst getName]
      set original [[$inst getMaster] getName]
      set chosen ""
      foreach size $::tree_sizes {
        if { [[$inst getMaster] getName] ne $size } {
          replace_cell $name $size
        }
        if { [load_slew $inst] <= $::env(CLOCK_TREE_SLEW) } {
          set chosen $size
          break
        }
      }
      if { $chosen eq "" } {
        replace_cell $name $original
        set chosen $original
      }
      if { $chosen ne $original } {
        dict incr changed "$original -> $chosen"
      }
    }
  }
  return $changed
}
