# ------------------------------------------------------------------
# clock_arrival.tcl
# Flat clk arrival at the registers of both levels
# ------------------------------------------------------------------

# One corner per session (ARRIVAL_CORNER), in func, or with
# ARRIVAL_SUMMARY set, the verdict over the sessions' figure files
# against ARRIVAL_LIMITS.

proc fail {message} {
  puts "FAIL clock_arrival: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

set out_dir [setting ARRIVAL_OUT]
set units {top engine0 engine1 engine2 engine3 all}
set banks {0 1 2 3 4 5 6 7}

# ------------------------------------------------------------------
# Verdict over all sessions
# ------------------------------------------------------------------

proc read_figures {path} {
  set figures [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  return $figures
}

proc number {figures key} {
  if {![dict exists $figures $key]} {
    return NaN
  }
  set value [lindex [dict get $figures $key] 0]
  if {![string is double -strict $value]} {
    return NaN
  }
  return $value
}

if {[info exists ::env(ARRIVAL_SUMMARY)]} {
  set misses {}
  set limits [setting ARRIVAL_LIMITS]
  foreach corner [setting ARRIVAL_CORNERS] {
    set path [file join $out_dir func_${corner}.figures]
    if {![file isfile $path]} {
      lappend misses "no figures from func $corner"
      continue
    }
    set figures [read_figures $path]
    if {![dict exists $figures complete]} {
      lappend misses "func $corner did not finish"
      continue
    }
    foreach key {top_spread engine_reference_spread insertion advance_planned advance_tolerance} {
      if {![dict exists $limits $corner $key]} {
        fail "ARRIVAL_LIMITS has no $key for $corner"
      }
      set value [dict get $limits $corner $key]
      if {![string is double -strict $value] && !($key eq "insertion" && $value eq "none")} {
        fail "ARRIVAL_LIMITS gives $key for $corner as '$value'"
      }
    }

    puts [format "func %s: clk arrival (ns), late" $corner]
    puts [format "  %-8s %7s %7s %7s %7s %7s" unit registers min mean max spread]
    foreach unit $units {
      lassign [dict get $figures $unit] count low mean high spread
      puts [format "  %-8s %7s %7s %7s %7s %7s" $unit $count $low $mean $high $spread]
      if {![string is integer -strict $count] || $count == 0} {
        lappend misses "$corner: no registers of $unit"
      }
    }

    set spread [number $figures top_spread]
    set limit [dict get $limits $corner top_spread]
    if {$spread eq "NaN" || $spread > $limit} {
      lappend misses "$corner: top register spread $spread ns, over $limit"
    }
    set spread [number $figures engine_reference_spread]
    set limit [dict get $limits $corner engine_reference_spread]
    puts [format "  engine references (mean of each engine): %s, spread %s ns" \
      [lrange [dict get $figures engine_references] 0 3] $spread]
    if {$spread eq "NaN" || $spread > $limit} {
      lappend misses "$corner: engine references spread $spread ns, over $limit"
    }
    set insertion [number $figures insertion]
    set limit [dict get $limits $corner insertion]
    if {$limit eq "none"} {
      puts [format "  insertion delay (mean over both levels): %s ns, no limit at this corner" $insertion]
    } else {
      puts [format "  insertion delay (mean over both levels): %s ns, at most %s" $insertion $limit]
    }
    if {$insertion eq "NaN" || ($limit ne "none" && $insertion > $limit)} {
      lappend misses "$corner: insertion delay $insertion ns, over $limit"
    }

    set planned [dict get $limits $corner advance_planned]
    set tolerance [dict get $limits $corner advance_tolerance]
    puts [format "  bank SRAM advance over its data registers (ns), planned %s within %s" $planned $tolerance]
    puts [format "  %-6s %7s %9s %7s %7s %7s" bank sram registers min mean max]
    foreach bank $::banks {
      if {![dict exists $figures bank$bank]} {
        lappend misses "$corner: no figures for bank $bank"
        continue
      }
      lassign [dict get $figures bank$bank] sram count low mean high
      puts [format "  %-6s %7s %9s %7s %7s %7s" $bank $sram $count $low $mean $high]
      if {![string is double -strict $mean] || $count != 64} {
        lappend misses "$corner: bank $bank has $count data registers"
      } elseif {abs($mean - $planned) > $tolerance} {
        lappend misses "$corner: bank $bank advance $mean ns, planned $planned within $tolerance"
      }
    }
  }
  if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
      puts "  $miss"
    }
    fail "[llength $misses] figures over the specification's limits in [llength [setting ARRIVAL_CORNERS]] corners"
  }
  puts "PASS clock_arrival: [llength [setting ARRIVAL_CORNERS]] corners, every clk arrival figure within the specification's limits"
  exit 0
}

# ------------------------------------------------------------------
# Design and parasitics of one corner
# ------------------------------------------------------------------

set corner [setting ARRIVAL_CORNER]
set sdc [setting ARRIVAL_SDC]
set extra_sdc ""
if {[info exists ::env(ARRIVAL_EXTRA_SDC)]} {
  set extra_sdc [string trim $::env(ARRIVAL_EXTRA_SDC)]
}
require_files [concat [list $sdc] $extra_sdc]

file mkdir $out_dir
set figures_file [file join $out_dir func_${corner}.figures]
file delete -force $figures_file

flat_load me_top "func $corner" [setting ARRIVAL_LIBS] [setting ARRIVAL_NETLISTS] [setting ARRIVAL_SPEF] \
  [setting ARRIVAL_ENGINE_SPEF]
flat_constraints [concat [list $sdc] $extra_sdc]
flat_read_parasitics
flat_check_annotation "func $corner"

# ------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  return $value
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 NaN NaN NaN NaN]
  }
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  fail "$sdc defines no clock clk"
}
set arrivals [dict create]
foreach unit $units {
  dict set arrivals $unit {}
}
set register_pins [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin $register_pins {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set time [late_arrival $pin]
  if {[regexp {^u_engine([0-3])/} $name -> engine]} {
    dict lappend arrivals engine$engine $time
  } else {
    dict lappend arrivals top $time
  }
  dict lappend arrivals all $time
}

set figures [open $figures_file w]
puts $figures "sdc $sdc $extra_sdc"
set means [dict create]
foreach unit $units {
  set values [statistics [dict get $arrivals $unit]]
  dict set means $unit [lindex $values 2]
  puts $figures "$unit $values"
  puts "func $corner: $unit $values"
}
puts $figures "top_spread [lindex [statistics [dict get $arrivals top]] 4]"
puts $figures "insertion [dict get $means all]"
set references [lmap engine {0 1 2 3} { dict get $means engine$engine }]
set reference_values [statistics $references]
puts $figures "engine_references $references"
puts $figures "engine_reference_spread [lindex $reference_values 4]"

# ------------------------------------------------------------------
# Bank SRAM advance over its data registers
# ------------------------------------------------------------------

# The data registers are those that the SRAM's read data reaches through
# buffers and inverters only.
proc data_registers {sram} {
  set registers [dict create]
  set frontier [get_pins -quiet -of_objects $sram -filter "direction == output"]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend frontier {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      } elseif {[llength [get_pins -quiet [get_full_name $cell]/CLK]] && [get_property $load lib_pin_name] in {D SCD}} {
        dict set registers [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
      }
    }
  }
  return [dict values $registers]
}

set found 0
foreach sram [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_512x64*" *] {
  if {![regexp {g_bank\[([0-7])\]} [get_full_name $sram] -> bank]} {
    fail "bank SRAM [get_full_name $sram] has no bank number in its name"
  }
  set sram_time [late_arrival [get_pins [get_full_name $sram]/A_CLK]]
  set advances [lmap pin [data_registers $sram] { expr {[late_arrival $pin] - $sram_time} }]
  set values [statistics $advances]
  puts $figures "bank$bank [format %.3f $sram_time] [lrange $values 0 3]"
  puts "func $corner: bank $bank SRAM at [format %.3f $sram_time] ns, advance over [lindex $values 0] data registers [lrange $values 1 3]"
  incr found
}
if {$found != 8} {
  fail "$found bank SRAMs found, not 8"
}

puts $figures "complete 1"
close $figures
