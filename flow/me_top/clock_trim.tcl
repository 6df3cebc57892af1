# ------------------------------------------------------------------
# clock_trim.tcl
# Group delays trimmed on the routed top's extracted wires
# ------------------------------------------------------------------

# The tree is balanced at placement on estimated wires, and the routed
# trunk nets came out up to 0.4 ns apart from those estimates (run t53).
# On the routed database each group of the plan is timed on extracted
# wires: the drivers of the regions, the clock gates on trunk nets or
# behind delay buffers of their own, and the engines' branch, whose
# registers lie behind the insertion delay of the engine's slow view.
# The target is the latest mean that a group reaches with its delay
# buffers removed. Each group then takes the one
# change to its delay buffers (a size, one more, one fewer) whose
# change in delay, on estimated wires, comes nearest its difference
# from the target. The changed nets are routed again and the round
# repeats on a new extraction.
set ::trim_dir [file dirname [info script]]
source [file join $::trim_dir clock_nets.tcl]
source [file join $::trim_dir engine_view.tcl]

set trim_rounds $::env(CLOCK_TRIM_ROUNDS)
set trim_tolerance 0.02
set ::trim_gain 0.7
set ::pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::trunk_pattern {^clock_(column|feed)\d$}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
clock_wire_rc

# Sign-off extracts the routed DEF as read back with the LEFs, and so
# does the trim: extracted in the flow's own database, the trunk nets of
# run t108 read 411 to 513 ohm where the same wires read back from the
# DEF read 710 to 832 ohm, as sign-off's did, which left the trim's
# groups up to 0.06 ns apart at sign-off.
proc trim_extract { name } {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  exec env EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    EXTRACT_DEF=$def EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/$name.log [file join $::trim_dir extract_def.tcl] >@ stdout 2>@ stderr
  file delete $def
  read_spef $spef
}

# Delay buffers between a head and its tap, nearest first
proc pads_of { head } {
  set pads {}
  set net [$head getNet]
  while { 1 } {
    set source [driver_of $net]
    if { $source eq "" || ![string match "clock_pad*" [[$source getInst] getName]] } {
      return $pads
    }
    lappend pads [$source getInst]
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# Whether a clock gate hangs on the trunk, through delay buffers only
proc on_trunk { gate } {
  set net [[$gate findITerm CLK] getNet]
  while { 1 } {
    set source [driver_of $net]
    if { $source eq "" } {
      return 0
    }
    set name [[$source getInst] getName]
    if { [regexp $::trunk_pattern $name] } {
      return 1
    }
    if { ![string match "clock_pad*" $name] } {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# Groups as {name head sinks offset}. A gate on the trunk or behind
# delay buffers of its own is a group, and its registers leave its
# region's group, so that no register counts twice and a region is timed
# on the registers that its own delay buffers move alone
proc trim_groups { } {
  set block [ord::get_db_block]
  set groups {}
  set gate_groups {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"
         && ([on_trunk $inst] || [llength [pads_of [$inst findITerm CLK]]] > 0) } {
      lappend gate_groups [$inst getName]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match "clock_region_*" $name] } {
      set sinks [registers_below [[$inst findITerm X] getNet] $gate_groups]
      if { [llength $sinks] == 0 } {
        set sinks [registers_below [[$inst findITerm X] getNet]]
      }
      lappend groups [list $name [$inst findITerm A] $sinks 0.0]
    } elseif { [lsearch -exact $gate_groups $name] >= 0 } {
      lappend groups [list $name [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]] 0.0]
    } elseif { $name eq "engine_clock_root" } {
      set pins {}
      foreach engine [$block getInsts] {
        if { [[$engine getMaster] getName] eq "me_engine" } {
          lappend pins [$engine findITerm clk]
        }
      }
      lappend groups [list $name [$inst findITerm A] $pins [engine_insertion slow]]
    }
  }
  return $groups
}

proc head_arrival { head } {
  estimate_parasitics -placement
  return [late_arrival $head]
}

# One change to a group's delay buffers, taken back unless kept
proc try_swap { pad cell head base } {
  set old [[$pad getMaster] getName]
  $pad swapMaster [[ord::get_db] findMaster $cell]
  set delta [expr { [head_arrival $head] - $base }]
  $pad swapMaster [[ord::get_db] findMaster $old]
  return $delta
}

proc add_pad { head cell location } {
  insert_buffer -buffer_cell $cell -load_pins [list [pin_name $head]] -location $location \
    -buffer_name clock_pad -net_name clock_pad
  [$head getNet] setSigType CLOCK
  set pad [[driver_of [$head getNet]] getInst]
  if { [[$head getInst] getGroup] ne "NULL" } {
    [[$head getInst] getGroup] addInst $pad
  }
  return $pad
}

proc remove_pad { pad head } {
  set input [[$pad findITerm A] getNet]
  set left [$head getNet]
  $head disconnect
  $head connect $input
  prune_clock_net $left
  return $input
}

# The engines' branch is held from repair, so its root lets go while
# its delay buffers change
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match "engine_clock_root" [$inst getName]] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}

# Clock nets over the cells' capacitance limit on the scaled extraction,
# as driver pins with their loads, nearest first
proc clock_nets_over_limit { } {
  set report $::env(REPORTS_DIR)/6_trim_capacitance.rpt
  report_check_types -max_capacitance -violators > $report
  set block [ord::get_db_block]
  set over {}
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin] } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend loads [list [expr { abs($load_x - $x) + abs($load_y - $y) }] [pin_name $iterm]]
      }
    }
    lappend over [list $inst [lmap load [lsort -real -index 0 $loads] { lindex $load 1 }]]
  }
  close $handle
  return $over
}

# Each such net hands the near and the far half of its loads to a
# repeater of their own beside the driver, so that the branch below it
# keeps its balance, and the trim then aligns the groups again. The
# ECO's split, which gives the far half alone a repeater, put half of a
# beat gate's registers 0.25 ns behind the other half (run t84).
set round 1
trim_extract 6_trim_before
set over [clock_nets_over_limit]
if { [llength $over] > 0 } {
  remove_fillers
  global_route -start_incremental
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach driver $over {
    lassign $driver inst loads
    lassign [$inst getLocation] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    set half [expr { [llength $loads] / 2 }]
    foreach part [list [lrange $loads 0 [expr { $half - 1 }]] [lrange $loads $half end]] {
      if { [llength $part] > 0 } {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $part -location $location \
          -buffer_name clock_split -net_name clock_split
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [string match "clock_split*" [$inst getName]] } {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }
  detailed_placement
  check_placement -verbose
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name]
         && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 927 "clock trim: [llength $over] clock nets over their capacitance limit split in two"
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_trim_route_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement
  global_connect
  trim_extract 6_trim_split
}

while { 1 } {
  set groups [trim_groups]

  # Means on extracted wires, and the earliest each can reach
  set target 0.0
  set means [dict create]
  foreach group $groups {
    lassign $group name head sinks offset
    set mean [expr { [mean_arrival $sinks] + $offset }]
    dict set means $name $mean
    set pads [pads_of $head]
    set removable 0.0
    if { [llength $pads] > 0 } {
      set first [lindex $pads end]
      set removable [expr { [late_arrival $head] - [late_arrival [$first findITerm A]] }]
    }
    set target [expr { max($target, $mean - $removable) }]
    utl::info FLW 924 [format "clock trim round %d: %s, %d sinks, mean %.3f ns, %d delay buffers worth %.3f ns" \
      $round $name [llength $sinks] $mean [llength $pads] $removable]
  }
  set bank_gates [dict create]
  set bank_means [dict create]
  set bank_clocks [dict create]
  foreach inst [$block getInsts] {
    if { [$inst findITerm GCLK] ne "NULL" && [regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_data_gate} [$inst getName] match bank] } {
      dict set bank_gates $bank $inst
      dict set bank_means $bank [mean_arrival [registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif { [[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] match bank] } {
      dict set bank_clocks $bank [late_arrival [$inst findITerm A_CLK]]
    }
  }
  set worst 0.0
  dict for {name mean} $means {
    set worst [expr { max($worst, abs($mean - $target)) }]
  }
  utl::info FLW 921 [format "clock trim round %d: target %.3f ns, %d groups, farthest %.3f ns off" \
    $round $target [llength $groups] $worst]
  set sram_worst 0.0
  dict for {bank mean} $bank_means {
    set sram_worst [expr { max($sram_worst, abs($mean - [dict get $bank_clocks $bank] - $::env(BANK_CLOCK_ADVANCE))) }]
  }
  utl::info FLW 926 [format "clock trim round %d: bank SRAMs up to %.3f ns from the planned advance" $round \
    [expr { $sram_worst }]]
  if { ($worst <= $trim_tolerance && $sram_worst <= 2 * $trim_tolerance) || $round > $trim_rounds } {
    break
  }

  # One change a group, chosen on estimated wires
  remove_fillers
  global_route -start_incremental
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set touched [dict create]
  foreach group $groups {
    lassign $group name head sinks offset
    set need [expr { $target - [dict get $means $name] }]
    if { abs($need) <= $trim_tolerance } {
      continue
    }
    set base [head_arrival $head]
    set pads [pads_of $head]
    set best [list 0.0 none]
    # A change aims at most of the difference, since estimated and
    # extracted delays differ by a third or so, and a full step swung
    # groups to and fro about the target (run t57)
    set need [expr { $::trim_gain * $need }]
    foreach pad $pads {
      foreach cell $::pad_cells {
        if { $cell ne [[$pad getMaster] getName] } {
          set delta [try_swap $pad $cell $head $base]
          if { abs($delta - $need) < abs([lindex $best 0] - $need) } {
            set best [list $delta swap $pad $cell]
          }
        }
      }
    }
    if { [llength $pads] > 0 && $need < 0 } {
      set pad [lindex $pads 0]
      set left [$head getNet]
      set input [[$pad findITerm A] getNet]
      $head disconnect
      $head connect $input
      set delta [expr { [head_arrival $head] - $base }]
      $head disconnect
      $head connect $left
      if { abs($delta - $need) < abs([lindex $best 0] - $need) } {
        set best [list $delta remove $pad]
      }
    }
    if { $need > 0 } {
      lassign [[$head getInst] getLocation] x y
      set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      set pad [add_pad $head [lindex $::pad_cells 0] $location]
      foreach cell $::pad_cells {
        $pad swapMaster [[ord::get_db] findMaster $cell]
        set delta [expr { [head_arrival $head] - $base }]
        if { abs($delta - $need) < abs([lindex $best 0] - $need) } {
          set best [list $delta add $pad $cell]
        }
      }
      if { [lindex $best 1] ne "add" } {
        remove_pad $pad $head
      }
    }

    switch [lindex $best 1] {
      swap {
        lassign $best delta kind pad cell
        $pad swapMaster [[ord::get_db] findMaster $cell]
        foreach iterm [$pad getITerms] {
          if { [$iterm getNet] ne "NULL" } {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
          }
        }
      }
      add {
        lassign $best delta kind pad cell
        $pad swapMaster [[ord::get_db] findMaster $cell]
        foreach iterm [$pad getITerms] {
          if { [$iterm getNet] ne "NULL" } {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
          }
        }
      }
      remove {
        lassign $best delta kind pad
        set net [remove_pad $pad $head]
        dict set touched [$net getName] $net
      }
    }
    utl::info FLW 922 [format "clock trim round %d: %s %+.3f ns off, %s, %+.3f ns" $round $name \
      [expr { -$need }] [lindex $best 1] [lindex $best 0]]
  }

  # Each bank's SRAM takes the clock net above its data gate that comes
  # nearest the planned advance
  foreach sram [$block getInsts] {
    if { ![[$sram getMaster] isBlock] || ![regexp {g_bank\\?\[(\d+)\\?\]} [$sram getName] match bank] } {
      continue
    }
    set clock_pin [$sram findITerm A_CLK]
    set gate [dict get $bank_gates $bank]
    set advance [expr { [dict get $bank_means $bank] - [dict get $bank_clocks $bank] }]
    set need [expr { $::trim_gain * ($advance - $::env(BANK_CLOCK_ADVANCE)) }]
    if { abs($advance - $::env(BANK_CLOCK_ADVANCE)) <= 2 * $trim_tolerance } {
      continue
    }
    set home [$clock_pin getNet]
    set base [head_arrival $clock_pin]
    set best [list 0.0 $home]
    set net [[$gate findITerm CLK] getNet]
    while { $net ne "NULL" } {
      $clock_pin disconnect
      $clock_pin connect $net
      set delta [expr { [head_arrival $clock_pin] - $base }]
      if { [net_fits $net] && abs($delta - $need) < abs([lindex $best 0] - $need) } {
        set best [list $delta $net]
      }
      set source [driver_of $net]
      if { $source eq "" || [head_of [$source getInst]] eq "NULL" } {
        break
      }
      set net [[head_of [$source getInst]] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    if { [lindex $best 1] ne $home } {
      dict set touched [$home getName] $home
      dict set touched [[lindex $best 1] getName] [lindex $best 1]
    }
    utl::info FLW 925 [format "clock trim round %d: bank %d SRAM %.3f ns ahead, to %s, %+.3f ns" $round $bank \
      $advance [[lindex $best 1] getName] [lindex $best 0]]
  }

  # Place the changed cells and route their nets again
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name]
         && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 923 "clock trim round $round: [dict size $touched] nets routed again"
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_trim_route_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement
  global_connect
  trim_extract 6_trim_round$round
  incr round
}

foreach inst $held {
  $inst setDoNotTouch 1
}
