# ------------------------------------------------------------------
# engine_clock.tcl
# The engines' own branch of the clock tree
# ------------------------------------------------------------------

# The four engine clock pins stand on one row at the engine pitch, and
# each engine's registers lie behind the insertion delay of its view.
# One branch serves all four, with the same cells and wire lengths on
# every path: a root at a tap of the trunk, a west and an east driver
# above the middle of the engine row, one buffer over the middle of each
# engine pair and one over each pin. The tap and the root's size are
# chosen so that the engines' registers come nearest the mean arrival of
# the top registers that face their ports, at the slow corner.
source [file join [file dirname [info script]] engine_view.tcl]

set branch_cell sg13g2_buf_16
set root_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set band_offset 30.0
set excluded_pins {clk scan_en test_mode}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slow_arrival { iterm } {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc microns { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# ------------------------------------------------------------------
# Engines, their clock pins and the rows above the south banks
# ------------------------------------------------------------------

set engines {}
set bank_top 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name eq "me_engine" } {
    lappend engines [list [[[$inst findITerm clk] getBBox] xCenter] $inst]
  } elseif { [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank] && [[$inst getMaster] isBlock] && $bank % 2 } {
    set bank_top [expr { max($bank_top, [[$inst getBBox] yMax]) }]
  }
}
set engines [lsort -integer -index 0 $engines]
if { [llength $engines] != 4 || $bank_top == 0 } {
  utl::error FLW 943 "engine clock: [llength $engines] engines found, south bank edge at $bank_top"
}
set channel_low 1e12
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $bank_top } {
    set channel_low [expr { min($channel_low, [[$row getBBox] yMin]) }]
  }
}
set band [expr { $channel_low + [microns $band_offset] }]
set pins [lmap engine $engines { lindex $engine 0 }]
set middle [expr { ([lindex $pins 0] + [lindex $pins 3]) / 2 }]
set west_middle [expr { ([lindex $pins 0] + [lindex $pins 1]) / 2 }]
set east_middle [expr { ([lindex $pins 2] + [lindex $pins 3]) / 2 }]

# ------------------------------------------------------------------
# Top registers that face the engines' ports, through any logic
# ------------------------------------------------------------------

set facing [dict create]
set seen [dict create]
foreach engine $engines {
  set inst [lindex $engine 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $excluded_pins } {
      continue
    }
    set forward [$iterm isOutputSignal]
    set nets [list $net]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      if { [dict exists $seen "$forward [$net getName]"] } {
        continue
      }
      dict set seen "$forward [$net getName]" 1
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { [[$other_inst getMaster] isBlock] } {
          continue
        }
        if { $forward && [$other isInputSignal] } {
          if { [is_register $other_inst] } {
            dict set facing [$other_inst getName] $other_inst
          } else {
            foreach output [$other_inst getITerms] {
              if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
                lappend nets [$output getNet]
              }
            }
          }
        } elseif { !$forward && [$other isOutputSignal] } {
          if { [is_register $other_inst] } {
            dict set facing [$other_inst getName] $other_inst
          } else {
            foreach input [$other_inst getITerms] {
              if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
                lappend nets [$input getNet]
              }
            }
          }
        }
      }
    }
  }
}

# Facing registers on clk, and their mean arrival at the slow corner
set facing [dict filter $facing script {name inst} {
  expr { "clk" in [lmap clock [get_property [get_pins "$name/CLK"] clocks] { get_name $clock }] }
}]
if { [dict size $facing] == 0 } {
  utl::error FLW 944 "engine clock: no top register faces an engine port"
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [slow_arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

set facing_clocks [lmap inst [dict values $facing] { $inst findITerm CLK }]
set engine_clocks [lmap engine $engines { [lindex $engine 1] findITerm clk }]
set insertion [engine_insertion slow]

# ------------------------------------------------------------------
# The stock tree's engine leaves removed
# ------------------------------------------------------------------

# Each engine pin leaves its net, and tree cells left driving nothing go
set rule "NULL"
foreach engine $engines {
  set clock_pin [[lindex $engine 1] findITerm clk]
  set net [$clock_pin getNet]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getNonDefaultRule] ne "NULL" } {
    set rule [$net getNonDefaultRule]
  }
  $clock_pin disconnect
  prune_clock_net $net
}

# ------------------------------------------------------------------
# The branch
# ------------------------------------------------------------------

proc branch_cell { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if { $input ne "" } {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm X] getNet]
}

set root [branch_cell engine_clock_root [lindex $root_cells 0] $middle $band ""]
set west [branch_cell engine_clock_west $branch_cell $middle $band [output_net $root]]
set east [branch_cell engine_clock_east $branch_cell $middle $band [output_net $root]]
set pair_west [branch_cell engine_clock_pair_west $branch_cell $west_middle $band [output_net $west]]
set pair_east [branch_cell engine_clock_pair_east $branch_cell $east_middle $band [output_net $east]]
set index 0
foreach engine $engines {
  set pair [expr { $index < 2 ? $pair_west : $pair_east }]
  set leaf [branch_cell engine_clock_pin$index $branch_cell [lindex $engine 0] $band [output_net $pair]]
  [[lindex $engine 1] findITerm clk] connect [output_net $leaf]
  lappend branch $leaf
  incr index
}
lappend branch $root $west $east $pair_west $pair_east
foreach inst $branch {
  if { $rule ne "NULL" } {
    [output_net $inst] setNonDefaultRule $rule
  }
}

# ------------------------------------------------------------------
# Tap and root size
# ------------------------------------------------------------------

# Trunk nets of the clock's own polarity, from the port down through
# buffers and inverters, before the root joins one of them
set clock_port [$block findBTerm clk]
set polarity [dict create [[$clock_port getNet] getName] 0]
set nets [list [$clock_port getNet]]
set taps {}
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  set inverted [dict get $polarity [$net getName]]
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { ![is_tree_cell $inst] } {
      set trunk 0
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        dict set polarity [[$output getNet] getName] \
          [expr { [string match "sg13g2_inv_*" [[$inst getMaster] getName]] ? !$inverted : $inverted }]
        lappend nets [$output getNet]
      }
    }
  }
  if { $trunk && !$inverted && $loads > 0 } {
    lappend taps $net
  }
}

# Each tap with each root size, the root beside the tap's first load
set best ""
set root_input [$root findITerm A]
foreach tap $taps {
  set first ""
  foreach iterm [$tap getITerms] {
    if { [$iterm isInputSignal] && $first eq "" } {
      set first [$iterm getInst]
    }
  }
  lassign [$first getLocation] x y
  $root setLocation $x $y
  $root_input connect $tap
  foreach master $root_cells {
    $root swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    if { [info procs net_fits] ne "" && ![net_fits $tap] } {
      continue
    }
    set error [expr { [mean_arrival $engine_clocks] + $insertion - [mean_arrival $facing_clocks] }]
    utl::info FLW 947 [format "engine clock: tap %s, root %s, engine registers %+.3f ns from the facing ones" \
      [$tap getName] $master $error]
    if { $best eq "" || abs($error) < abs([lindex $best 0]) } {
      set best [list $error $tap $master $x $y]
    }
  }
  $root_input disconnect
}
lassign $best error tap master x y
$root setLocation $x $y
$root swapMaster [[ord::get_db] findMaster $master]
$root_input connect $tap
utl::info FLW 948 [format "engine clock: root %s on %s, engine registers %+.3f ns from the facing ones" \
  $master [$tap getName] $error]

global_connect
detailed_placement
check_placement -verbose
set_dont_touch [lmap inst $branch { $inst getName }]
set_dont_touch [lmap inst $branch { [output_net $inst] getName }]

estimate_parasitics -placement
utl::info FLW 945 [format "engine clock: %d facing registers at %.3f ns, engine insertion %.3f ns" \
  [llength $facing_clocks] [mean_arrival $facing_clocks] $insertion]
foreach pin $engine_clocks {
  utl::info FLW 949 [format "engine clock: %s at %.3f ns" [pin_name $pin] [slow_arrival $pin]]
}
