# ------------------------------------------------------------------
# cts.tcl
# Memory clock on the tree, then repair
# ------------------------------------------------------------------

# Memory clock on the tree
# The memory's read binds the engine's setup, so its clock must arrive
# no later than that of the registers that take its read data. Those
# are found from the output pins through at most three gates. The
# clock pin goes onto the clock port's own net where that has room
# under the fanout limit of 8, else onto the nearest net of the tree
# ahead of every clock gate that has room and meets that bound at both
# corners. The early clock also gives the read path its latency.
proc memory_data_registers { inst } {
  set registers {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set cell [$load getInst]
        if { [[$cell getMaster] isSequential] } {
          dict set registers [$cell getName] 1
        } else {
          foreach output [$cell getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return [dict keys $registers]
}

# Nets of the tree ahead of every clock gate, from the clock port down
# through buffers, each with the distance from its driver to a point
proc ungated_clock_nets { port x y } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      set loads 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        incr loads
        set cell [$iterm getInst]
        if { [regexp {^sg13g2_(buf|clkbuf)_} [[$cell getMaster] getName]] } {
          lappend next [[$cell findITerm X] getNet]
        }
      }
      set distance 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [[$iterm getInst] getLocation] driver_x driver_y
          set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
        }
      }
      lappend found [list $net $loads $distance]
    }
    set frontier $next
  }
  return $found
}

proc clock_arrivals { pins } {
  set late 1e9
  set early 1e9
  foreach pin $pins {
    set late [expr { min($late, [get_property $pin arrival_max_rise]) }]
    set early [expr { min($early, [get_property $pin arrival_min_rise]) }]
  }
  return [list $late $early]
}

proc memory_register_arrivals { name } {
  set register_pins {}
  foreach register [memory_data_registers [[ord::get_db_block] findInst $name]] {
    lappend register_pins [get_pins $register/CLK]
  }
  return [clock_arrivals $register_pins]
}

set script_dir [file dirname [info script]]
set block [ord::get_db_block]
foreach name [dict keys $::memory_clock_nets] {
  set inst [$block findInst $name]
  set registers [memory_data_registers $inst]
  if { [llength $registers] == 0 } {
    utl::error FLW 971 "cts: no registers found behind $name"
  }
  lassign [memory_register_arrivals $name] register_late register_early

  # Ungated nets, the port's own net first (it has no driving cell, so
  # no distance), then by distance from the memory
  set clock_pin [$inst findITerm A_CLK]
  lassign [$inst getLocation] memory_x memory_y
  set candidates [ungated_clock_nets clk $memory_x $memory_y]
  set candidates [lsort -integer -index 2 $candidates]
  utl::info FLW 977 "cts: $name has [llength $registers] data registers, [llength $candidates] ungated nets"
  set placed 0
  foreach candidate $candidates {
    lassign $candidate net loads distance
    if { $loads >= 8 } {
      continue
    }
    $clock_pin connect $net
    estimate_parasitics -placement
    lassign [clock_arrivals [get_pins $name/A_CLK]] memory_late memory_early
    utl::info FLW 976 [format "cts: %s on %s would see %.3f ns (early %.3f) against %.3f (%.3f)" \
      $name [$net getName] $memory_late $memory_early $register_late $register_early]
    if { $memory_late <= $register_late && $memory_early <= $register_early } {
      set placed 1
      break
    }
    $clock_pin disconnect
  }
  if { !$placed } {
    utl::error FLW 973 "cts: no tree net reaches $name before its data registers"
  }
  utl::info FLW 972 [format "cts: %s clock on %s at %.3f ns (early %.3f), its %d data registers\
    from %.3f ns (early %.3f)" $name [$net getName] $memory_late $memory_early \
    [llength $registers] $register_late $register_early]
}

# Repair against the level's constraints, then the check again, since
# repair may retune the tree
source [file join $script_dir .. common post_cts.tcl]
foreach name [dict keys $::memory_clock_nets] {
  lassign [clock_arrivals [get_pins $name/A_CLK]] memory_late memory_early
  lassign [memory_register_arrivals $name] register_late register_early
  utl::info FLW 974 [format "cts: after repair %s clock at %.3f ns (early %.3f),\
    data registers from %.3f ns (early %.3f)" $name $memory_late $memory_early \
    $register_late $register_early]
  if { $memory_late > $register_late || $memory_early > $register_early } {
    utl::error FLW 975 "cts: the clock of $name arrives after its data registers' clock"
  }
}
