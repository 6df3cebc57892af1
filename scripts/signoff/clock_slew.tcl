# ------------------------------------------------------------------
# clock_slew.tcl
# Slew at every clock tree pin against the SDC
# ------------------------------------------------------------------

# One corner and mode per session (SLEW_MODE, SLEW_CORNER), or with
# SLEW_SUMMARY set, the verdict over the sessions' figure files.

proc fail {message} {
  puts "FAIL clock_slew: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

set level [setting SLEW_LEVEL]
set out_dir [setting SLEW_OUT]

# ------------------------------------------------------------------
# Verdict over all sessions
# ------------------------------------------------------------------

if {[info exists ::env(SLEW_SUMMARY)]} {
  set misses {}
  set unlimited {}
  set measured {}
  foreach session [setting SLEW_SESSIONS] {
    lassign [split $session :] mode corner
    set path [file join $out_dir ${mode}_${corner}.figures]
    if {![file isfile $path]} {
      lappend misses "no figures from $mode $corner"
      continue
    }
    set handle [open $path]
    set figures [dict create]
    foreach line [split [read $handle] \n] {
      if {[llength $line] >= 2} {
        dict set figures [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
    if {![dict exists $figures limit] || ![dict exists $figures complete]} {
      lappend misses "$mode $corner did not finish"
      continue
    }
    set limit [dict get $figures limit]
    if {$limit eq "none"} {
      lappend unlimited "$mode ([dict get $figures sdc])"
      continue
    }
    lassign [dict get $figures worst] slew pin
    set count [dict get $figures pins]
    lappend measured [format "%s %s %d pins, worst %.3f ns at %s (limit %s)" $mode $corner $count $slew $pin $limit]
    if {$count == 0} {
      lappend misses "$mode $corner: no clock tree pin found"
    } elseif {$slew > $limit} {
      lappend misses [format "%s %s: %d pins over %s ns, worst %.3f ns at %s" $mode $corner \
        [dict get $figures over] $limit $slew $pin]
    }
  }
  foreach line $measured {
    puts "  $line"
  }
  if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
      puts "  $miss"
    }
    fail "$level: [llength $misses] of [llength [setting SLEW_SESSIONS]] sessions miss"
  }
  if {![llength $measured]} {
    puts "SKIP clock_slew: $level: no set_max_transition -clock_path in the constraints of [join [lsort -unique $unlimited] {, }], so no clock-pin slew limit of the project's own to measure"
    exit 0
  }
  if {[llength $unlimited]} {
    puts "  no clock-path limit in [join [lsort -unique $unlimited] {, }]"
  }
  puts "PASS clock_slew: $level: [llength $measured] sessions measured, every clock tree pin within its limit"
  exit 0
}

# ------------------------------------------------------------------
# Limit of one session
# ------------------------------------------------------------------

set mode [setting SLEW_MODE]
set corner [setting SLEW_CORNER]
set sdc [setting SLEW_SDC]
if {![file isfile $sdc]} {
  fail "missing input $sdc"
}
file mkdir $out_dir
set figures_file [file join $out_dir ${mode}_${corner}.figures]
file delete -force $figures_file

set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set limit none
foreach line [split $text \n] {
  set line [string trim $line]
  if {[string match "#*" $line] || ![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} "$line "]} {
    continue
  }
  if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+(?:e-?[0-9]+)?)\s} "$line " -> value]} {
    fail "cannot read the value of '$line' in $sdc"
  }
  if {$limit eq "none" || $value < $limit} {
    set limit $value
  }
}

set figures [open $figures_file w]
puts $figures "sdc $sdc"
puts $figures "limit $limit"
if {$limit eq "none"} {
  puts $figures "complete 1"
  close $figures
  puts "$level $mode $corner: no set_max_transition -clock_path in $sdc"
  exit 0
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

# Each level's own tree is measured in its own run, and at the top the
# engines' parasitics only load their clock pins. The SPEFs are read as
# they are, without the antenna diodes and the warning check of the
# timing scripts.
set engine_spef ""
if {$level eq "me_top"} {
  set engine_spef [setting SLEW_ENGINE_SPEF]
}
flat_load $level "$level $mode $corner" [setting SLEW_LIBS] [setting SLEW_NETLISTS] [setting SLEW_SPEF] \
  $engine_spef plain
flat_constraints [list $sdc]
flat_read_parasitics

# ------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------

# Buffers, inverters, clock gates and muxes pass the clock on, and every
# other cell's clock pin ends the tree.
proc passing_output {cell_name} {
  if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$} $cell_name]} {
    return [expr {[string match sg13g2_inv* $cell_name] ? "Y" : "X"}]
  }
  if {[string match "sg13g2_*lgcp*" $cell_name]} {
    return GCLK
  }
  if {[string match "sg13g2_mux*" $cell_name]} {
    return X
  }
  return ""
}

set tree_pins {}
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier $source
  }
}
while {[llength $frontier]} {
  set object [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set name [get_full_name $object]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  lappend tree_pins $object
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [dict exists $visited [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set output [passing_output [get_property $cell ref_name]]
    if {$output eq ""} {
      dict set visited [get_full_name $pin] 1
      lappend tree_pins $pin
    } else {
      dict set visited [get_full_name $pin] 1
      lappend tree_pins $pin
      set out_pin [get_pins -quiet [get_full_name $cell]/$output]
      if {[llength $out_pin]} {
        lappend frontier $out_pin
      }
    }
  }
}

set worst -1.0
set worst_pin none
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
puts $figures "pins [llength $tree_pins]"
puts $figures "worst $worst $worst_pin"
puts $figures "over $over"
puts $figures "complete 1"
close $figures
puts "$level $mode $corner: [llength $tree_pins] clock tree pins, worst slew $worst ns at $worst_pin, $over over $limit ns"
