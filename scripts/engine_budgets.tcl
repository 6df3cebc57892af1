# ------------------------------------------------------------------
# engine_budgets.tcl
# Engine port budgets read from its constraints
# ------------------------------------------------------------------

# The caller defines fail, which reports and exits.

# A port list as the constraints write it, one name or a braced list
proc port_patterns {text number} {
  if {![string is list $text] || [llength $text] != 1} {
    fail "line $number: port list '$text' not understood"
  }
  set patterns [lindex $text 0]
  foreach pattern $patterns {
    if {![regexp {^[A-Za-z0-9_*?\[\]]+$} $pattern]} {
      fail "line $number: port pattern '$pattern' not understood"
    }
  }
  return $patterns
}

# Each -max delay line makes a group of its budget variable and
# direction. Every line must be one of the forms below, so that no delay
# or exception on a port goes unseen.
proc read_budgets {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle

  set values [dict create]
  set references {}
  set clocks {}
  set constants {}
  set groups {}
  set minimums {}
  set number 0
  set pending ""
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      append pending "[string range $line 0 end-1] "
      continue
    }
    set line [string trim "$pending$line"]
    set pending ""
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }

    if {[regexp {^set\s+(\w+)\s+(\S+)$} $line -> name value] && [string is double -strict $value]} {
      dict set values $name $value
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]$} $line -> name]} {
      lappend references $name
    } elseif {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(.+)\]$} \
        $line -> command reference side value ports]} {
      if {$reference ni $references} {
        fail "line $number: \$$reference is not the mean clock arrival"
      }
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      set name $value
      if {[regexp {^\$(\w+)$} $value -> name]} {
        if {![dict exists $values $name]} {
          fail "line $number: \$$name is not set to a number above it"
        }
        set value [dict get $values $name]
      } elseif {![string is double -strict $value]} {
        fail "line $number: delay '$value' not understood"
      }
      set patterns [port_patterns $ports $number]
      if {$side eq "min"} {
        lappend minimums [list $direction $patterns $value $number]
        continue
      }
      set index [lsearch -exact [lmap group $groups {lrange $group 0 1}] [list $name $direction]]
      if {$index < 0} {
        lappend groups [list $name $direction $value $patterns [list $number]]
      } else {
        lset groups $index 3 [concat [lindex $groups $index 3] $patterns]
        lset groups $index 4 [concat [lindex $groups $index 4] $number]
      }
    } elseif {[regexp {^create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s+\[get_ports\s+(\w+)\]$} \
        $line -> clock value port] && [string is double -strict $value]} {
      lappend clocks [list $clock $value $port]
    } elseif {[regexp {^set_case_analysis\s+[01]\s+\[get_ports\s+(.+)\]$} $line -> ports]} {
      lappend constants {*}[port_patterns $ports $number]
    } elseif {[regexp {^source\s+\S+/signoff/sdc\.tcl$} $line]
        || [regexp {^(set_clock_uncertainty|set_timing_derate|set_driving_cell|set_load|set_max_transition|set_max_capacitance|set_max_fanout)\s} $line]} {
      continue
    } else {
      fail "line $number of $path not understood: $line"
    }
  }
  if {[llength $clocks] != 1} {
    fail "$path creates [llength $clocks] clocks, not one"
  }
  if {![llength $groups]} {
    fail "$path sets no maximum port delay"
  }
  set input_minimums [lsort -unique -real [lmap item $minimums {
    if {[lindex $item 0] ne "input"} continue
    lindex $item 2
  }]]
  if {[llength $input_minimums] != 1} {
    fail "$path sets [llength $input_minimums] different minimum input delays, not one"
  }
  lassign [lindex $clocks 0] clock period clock_port
  return [dict create period $period clock_port $clock_port constants $constants groups $groups \
    minimums $minimums input_minimum [lindex $input_minimums 0]]
}

proc matches {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

# The group index of every engine port, from {name direction} pairs.
# A port must have exactly one budget, a constant or the clock, and every
# pattern must name a port of its direction.
proc port_groups {budgets ports} {
  set groups [dict get $budgets groups]
  set assigned [dict create]
  foreach item $ports {
    lassign $item port direction
    if {$port eq [dict get $budgets clock_port]} {
      continue
    }
    set found {}
    set values {}
    set index 0
    foreach group $groups {
      lassign $group name side value patterns
      foreach pattern $patterns {
        if {$side eq $direction && [matches $pattern $port]} {
          lappend found $index
          lappend values $value
        }
      }
      incr index
    }
    set values [lsort -unique -real $values]
    if {[llength $values] > 1} {
      fail "$direction $port has [llength $values] budgets in the engine's constraints: [join $values {, }] ns"
    }
    if {![llength $values]} {
      set constant 0
      foreach pattern [dict get $budgets constants] {
        if {[matches $pattern $port]} {
          set constant 1
        }
      }
      if {!$constant} {
        fail "$direction $port has no budget in the engine's constraints"
      }
      continue
    }
    dict set assigned $port [lindex $found end]
  }

  set lines [lmap group $groups {list [lindex $group 1] [lindex $group 3] [lindex $group 4]}]
  foreach item [dict get $budgets minimums] {
    lassign $item direction patterns value number
    lappend lines [list $direction $patterns $number]
  }
  foreach line $lines {
    lassign $line direction patterns number
    foreach pattern $patterns {
      set named 0
      foreach item $ports {
        if {[lindex $item 1] eq $direction && [matches $pattern [lindex $item 0]]} {
          set named 1
          break
        }
      }
      if {!$named} {
        fail "pattern $pattern (line [join $number {, }]) names no engine $direction"
      }
    }
  }
  return $assigned
}
