# ------------------------------------------------------------------
# liberty_timing.tcl
# The top's Liberty views against flat timing
# ------------------------------------------------------------------

# One corner per session (LIBERTY_CORNER) in the layout tool, or with
# LIBERTY_SUMMARY set, the comparison under tclsh.

proc fail {message} {
  puts "FAIL liberty_timing: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

set out_dir [setting LIBERTY_OUT]

# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------

proc unquote {token} {
  if {[string index $token 0] eq "\"" && [string index $token end] eq "\""} {
    return [string range $token 1 end-1]
  }
  return $token
}

proc liberty_tokens {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\r?\n} $text " " text
  return [regexp -all -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
}

# Statements of a group body as {attribute NAME VALUE}, {complex NAME
# ARGUMENTS} or {group NAME ARGUMENTS STATEMENTS}. Anything else fails
# the reading, naming the group it stands in.
proc liberty_body {context} {
  global tokens position
  set statements {}
  set count [llength $tokens]
  while {$position < $count} {
    set name [lindex $tokens $position]
    if {$name eq "\}"} {
      incr position
      return $statements
    }
    if {$name in {"(" ")" "\{" ":" ";" ","}} {
      fail "$::liberty_path: unparsed '$name' in $context (token $position)"
    }
    incr position
    set next [lindex $tokens $position]
    if {$next eq ":"} {
      incr position
      set value {}
      while {$position < $count && [set token [lindex $tokens $position]] ne ";"} {
        if {$token in {"(" ")" "\{" "\}" ":"}} {
          fail "$::liberty_path: unparsed attribute $name in $context"
        }
        lappend value [unquote $token]
        incr position
      }
      incr position
      lappend statements [list attribute $name [join $value " "]]
    } elseif {$next eq "("} {
      incr position
      set arguments {}
      while {$position < $count && [set token [lindex $tokens $position]] ne ")"} {
        if {$token in {"(" "\{" "\}" ":" ";"}} {
          fail "$::liberty_path: unparsed arguments of $name in $context"
        }
        if {$token ne ","} {
          lappend arguments [unquote $token]
        }
        incr position
      }
      incr position
      set after [lindex $tokens $position]
      if {$after eq "\{"} {
        incr position
        lappend statements [list group $name $arguments [liberty_body "$name ([join $arguments ,]) in $context"]]
      } else {
        if {$after eq ";"} {
          incr position
        }
        lappend statements [list complex $name $arguments]
      }
    } else {
      fail "$::liberty_path: unparsed statement '$name' in $context"
    }
  }
  fail "$::liberty_path: $context is not closed"
}

proc read_liberty_file {path} {
  global tokens position
  set ::liberty_path $path
  set tokens [liberty_tokens $path]
  if {[lindex $tokens 0] ne "library" || [lindex $tokens 1] ne "(" || [lindex $tokens 3] ne ")"
      || [lindex $tokens 4] ne "\{"} {
    fail "$path does not open with a library group"
  }
  set position 5
  set library [list group library [list [unquote [lindex $tokens 2]]] [liberty_body "library"]]
  if {$position != [llength $tokens]} {
    fail "$path: unparsed text after the library group"
  }
  return $library
}

proc children {group type} {
  set found {}
  foreach statement [lindex $group 3] {
    if {[lindex $statement 0] eq "group" && [lindex $statement 1] eq $type} {
      lappend found $statement
    }
  }
  return $found
}

proc attribute {group name {default ""}} {
  foreach statement [lindex $group 3] {
    if {[lindex $statement 0] eq "attribute" && [lindex $statement 1] eq $name} {
      return [lindex $statement 2]
    }
  }
  return $default
}

proc complex_attribute {group name} {
  foreach statement [lindex $group 3] {
    if {[lindex $statement 0] eq "complex" && [lindex $statement 1] eq $name} {
      return [lindex $statement 2]
    }
  }
  return {}
}

proc numbers {arguments context} {
  set values {}
  foreach argument $arguments {
    foreach item [split $argument ,] {
      set item [string trim $item]
      if {![string is double -strict $item]} {
        fail "$::liberty_path: '$item' in $context is no number"
      }
      lappend values $item
    }
  }
  return $values
}

# A table as {VARIABLES INDICES ROWS}, its axes from its template
# unless the table gives its own
proc liberty_table {table templates context} {
  set template [lindex $table 2 0]
  set context "[lindex $table 1] of $context"
  if {$template eq "scalar"} {
    set variables {}
    set indices {}
  } elseif {[dict exists $templates $template]} {
    lassign [dict get $templates $template] variables indices
  } else {
    fail "$::liberty_path: $context uses template $template, which is not defined"
  }
  foreach axis {1 2} {
    set own [complex_attribute $table index_$axis]
    if {[llength $own]} {
      lset indices [expr {$axis - 1}] [numbers $own "index_$axis of $context"]
    }
  }
  set rows {}
  foreach argument [complex_attribute $table values] {
    lappend rows [numbers [list $argument] "values of $context"]
  }
  set expected_rows [expr {[llength $variables] == 2 ? [llength [lindex $indices 0]] : 1}]
  set expected_columns [expr {[llength $variables] == 2 ? [llength [lindex $indices 1]] \
    : [llength $variables] == 1 ? [llength [lindex $indices 0]] : 1}]
  if {[llength $rows] != $expected_rows} {
    fail "$::liberty_path: $context has [llength $rows] rows for $expected_rows"
  }
  foreach row $rows {
    if {[llength $row] != $expected_columns} {
      fail "$::liberty_path: $context has a row of [llength $row] values for $expected_columns"
    }
  }
  return [list $variables $indices $rows]
}

# Position of a value on one axis as {LOW HIGH FRACTION}; a point off
# the table fails, since extrapolation would hide a wrong axis
proc axis_position {index value context} {
  set last [expr {[llength $index] - 1}]
  set margin 1e-6
  if {$value < [lindex $index 0] - $margin || $value > [lindex $index end] + $margin} {
    fail "$::liberty_path: $value lies off the axis {$index} of $context"
  }
  if {$last == 0} {
    return {0 0 0.0}
  }
  for {set low 0} {$low < $last - 1 && $value > [lindex $index $low+1]} {incr low} {}
  set fraction [expr {($value - [lindex $index $low]) / double([lindex $index $low+1] - [lindex $index $low])}]
  return [list $low [expr {$low + 1}] [expr {min(1.0, max(0.0, $fraction))}]]
}

proc table_value {table point context} {
  lassign $table variables indices rows
  set positions {}
  foreach variable $variables index $indices {
    if {![dict exists $point $variable]} {
      fail "$::liberty_path: $context is indexed by $variable, which the comparison does not set"
    }
    lappend positions [axis_position $index [dict get $point $variable] "$variable in $context"]
  }
  if {[llength $variables] == 0} {
    return [lindex $rows 0 0]
  }
  if {[llength $variables] == 1} {
    lassign [lindex $positions 0] low high fraction
    set row [lindex $rows 0]
    return [expr {[lindex $row $low] + $fraction * ([lindex $row $high] - [lindex $row $low])}]
  }
  lassign [lindex $positions 0] low1 high1 fraction1
  lassign [lindex $positions 1] low2 high2 fraction2
  set value 0.0
  foreach row [list $low1 $high1] weight1 [list [expr {1 - $fraction1}] $fraction1] {
    foreach column [list $low2 $high2] weight2 [list [expr {1 - $fraction2}] $fraction2] {
      set value [expr {$value + $weight1 * $weight2 * [lindex $rows $row $column]}]
    }
  }
  return $value
}

# ------------------------------------------------------------------
# Comparison over the corners
# ------------------------------------------------------------------

# The flat sessions give every input an ideal transition and every
# output no load beyond its own net, which is the point of the views'
# tables at the lowest transition and at the pin's own capacitance.
set external_load 0.0

if {[info exists ::env(LIBERTY_SUMMARY)]} {
  set corners [setting LIBERTY_CORNERS]
  set views [setting LIBERTY_VIEWS]
  set netlist [setting LIBERTY_NETLIST]
  set cell_name [setting LIBERTY_CELL]
  set tolerances [dict create]
  foreach {kind name} {input LIBERTY_INPUT_TOLERANCE output LIBERTY_OUTPUT_TOLERANCE} {
    set value [setting $name]
    if {![string is double -strict $value] || $value <= 0} {
      fail "$name '$value' is no positive time"
    }
    dict set tolerances $kind $value
  }

  # Views of this layout
  set view_netlist [file join $views $cell_name.v]
  require_files [list $netlist $view_netlist]
  foreach corner $corners {
    require_files [list [file join $views ${cell_name}_$corner.lib]]
  }
  set handle [open $netlist rb]
  set layout_text [read $handle]
  close $handle
  set handle [open $view_netlist rb]
  set view_text [read $handle]
  close $handle
  if {$layout_text ne $view_text} {
    fail "$view_netlist is not $netlist, so the views in $views belong to another layout"
  }
  unset layout_text view_text

  set misses {}
  set skipped [dict create]
  set rows {}
  set compared [dict create]
  foreach corner $corners {
    # Flat figures
    set figures_path [file join $out_dir $corner.figures]
    if {![file isfile $figures_path]} {
      lappend misses "no flat figures from the $corner session"
      continue
    }
    set ports [dict create]
    set flat [dict create]
    set complete 0
    set handle [open $figures_path]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      switch -- [lindex $line 0] {
        port {
          dict set ports [lindex $line 1] [lrange $line 2 end]
        }
        figure {
          dict set flat [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
        }
        complete {
          set complete 1
        }
        default {
          fail "$figures_path: unparsed line '$line'"
        }
      }
    }
    close $handle
    if {!$complete} {
      lappend misses "the $corner session did not finish"
      continue
    }

    # Liberty pins and their arcs
    set library_path [file join $views ${cell_name}_$corner.lib]
    set library [read_liberty_file $library_path]
    set templates [dict create]
    foreach template [children $library lu_table_template] {
      set variables {}
      set indices {}
      foreach axis {1 2 3} {
        set variable [attribute $template variable_$axis]
        if {$variable ne ""} {
          lappend variables $variable
          lappend indices [numbers [complex_attribute $template index_$axis] "template [lindex $template 2 0]"]
        }
      }
      if {[llength $variables] > 2} {
        fail "$library_path: template [lindex $template 2 0] has [llength $variables] axes"
      }
      dict set templates [lindex $template 2 0] [list $variables $indices]
    }
    set cells {}
    foreach cell [children $library cell] {
      if {[lindex $cell 2 0] eq $cell_name} {
        lappend cells $cell
      }
    }
    if {[llength $cells] != 1} {
      fail "$library_path holds [llength $cells] cells named $cell_name"
    }
    set cell [lindex $cells 0]
    set pins [dict create]
    set directions [dict create]
    foreach pin [children $cell pin] {
      dict set pins [lindex $pin 2 0] $pin
      dict set directions [lindex $pin 2 0] [attribute $pin direction]
    }
    foreach bus [children $cell bus] {
      foreach pin [children $bus pin] {
        dict set pins [lindex $pin 2 0] $pin
        dict set directions [lindex $pin 2 0] [attribute $pin direction [attribute $bus direction]]
      }
    }

    # Ports on one side only
    foreach name [dict keys $ports] {
      if {![dict exists $pins $name]} {
        lappend misses "$corner: port $name has no pin in $library_path"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        lappend misses "$corner: pin $name of $library_path is no port of the layout"
      }
    }

    dict for {name description} $ports {
      if {![dict exists $pins $name]} {
        continue
      }
      lassign $description direction kind clock
      set pin [dict get $pins $name]
      if {[dict get $directions $name] ne $direction} {
        lappend misses "$corner: $name is an $direction of the layout and an '[dict get $directions $name]' pin of the view"
      }

      # Arcs of the pin by related pin and type; early groups of a
      # clock-to-output pair carry an sdf_cond
      set arcs [dict create]
      foreach timing [children $pin timing] {
        set related [attribute $timing related_pin]
        set type [attribute $timing timing_type combinational]
        if {$kind in {input output} && $type ni {setup_rising hold_rising rising_edge}} {
          lappend misses "$corner: $name has a $type arc, which the comparison does not read"
          continue
        }
        set key [list $related $type]
        if {$type eq "rising_edge"} {
          lappend key [expr {[attribute $timing sdf_cond] ne "" ? "min" : "max"}]
        }
        if {[dict exists $arcs $key]} {
          lappend misses "$corner: $name has two $key arcs"
          continue
        }
        dict set arcs $key $timing
      }

      switch -- $kind {
        clock - unclocked {
          dict set skipped $kind $name 1
          continue
        }
        untimed {
          if {[dict size $arcs]} {
            lappend misses "$corner: $name has [dict size $arcs] arcs and no path in flat timing"
          }
          dict set skipped $kind $name 1
          continue
        }
        input {
          set checks {setup_rising setup hold_rising hold}
        }
        output {
          set checks {{rising_edge max} max {rising_edge min} min}
        }
        default {
          fail "$figures_path: port $name of kind $kind"
        }
      }
      foreach other [dict keys $arcs] {
        if {[lindex $other 0] ne $clock} {
          lappend misses "$corner: $name has an arc to [lindex $other 0], and flat timing clocks it by $clock"
        }
      }
      foreach {type check} $checks {
        set key [list $clock {*}$type]
        foreach transition {rise fall} {
          set figure ${check}_$transition
          set has_flat [expr {[dict exists $flat $name $figure] && [lindex [dict get $flat $name $figure] 0] ne "none"}]
          if {![dict exists $arcs $key]} {
            if {$has_flat} {
              lappend misses "$corner: $name has a flat $figure and no $type arc to $clock"
            }
            continue
          }
          if {!$has_flat} {
            lappend misses "$corner: $name has a $type arc to $clock and no flat $figure"
            continue
          }
          set timing [dict get $arcs $key]
          set table_name [expr {$kind eq "input" ? "${transition}_constraint" : "cell_$transition"}]
          set tables [children $timing $table_name]
          if {[llength $tables] != 1} {
            lappend misses "$corner: $name $type arc has [llength $tables] $table_name tables"
            continue
          }
          set table [liberty_table [lindex $tables 0] $templates "$type arc of $name"]
          set own_capacitance [attribute $pin ${transition}_capacitance [attribute $pin capacitance 0]]
          set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 \
            input_net_transition 0.0 total_output_net_capacitance [expr {$own_capacitance + $external_load}]]
          set view [table_value $table $point "$table_name of the $type arc of $name"]
          lassign [dict get $flat $name $figure] value endpoint
          set difference [expr {$view - $value}]
          lappend rows [list $corner $check $transition $name $view $value $difference $endpoint]
          dict incr compared $kind:$name
          if {abs($difference) > [dict get $tolerances $kind]} {
            lappend misses [format "%s: %s %s %s: view %.3f, flat %.3f, %+.3f ns" $corner $name $check \
              $transition $view $value $difference]
          }
        }
      }
    }
  }

  # Every compared figure
  set table_handle [open [file join $out_dir differences.txt] w]
  puts $table_handle [format "%-5s %-6s %-5s %-14s %9s %9s %9s  %s" corner check edge port view flat diff "flat register"]
  foreach row $rows {
    lassign $row row_corner row_check transition name view value difference endpoint
    puts $table_handle [format "%-5s %-6s %-5s %-14s %9.4f %9.4f %+9.4f  %s" $row_corner $row_check $transition \
      $name $view $value $difference $endpoint]
  }
  close $table_handle

  # Worst differences by corner and check
  set inputs [llength [lsearch -all -glob [dict keys $compared] input:*]]
  set outputs [llength [lsearch -all -glob [dict keys $compared] output:*]]
  set worst_figures {}
  puts [format "%-5s %-6s %-5s %-14s %8s %8s %8s  %s" corner check edge port view flat diff "flat register"]
  foreach corner $corners {
    foreach check {setup hold max min} {
      set group [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $corner] $check]
      if {![llength $group]} {
        continue
      }
      set ranked [lsort -decreasing -command {apply {{a b} {
        set x [expr {abs([lindex $a 6])}]
        set y [expr {abs([lindex $b 6])}]
        expr {$x < $y ? -1 : $x > $y ? 1 : 0}
      }}} $group]
      foreach row [lrange $ranked 0 2] {
        lassign $row row_corner row_check transition name view value difference endpoint
        puts [format "%-5s %-6s %-5s %-14s %8.3f %8.3f %+8.3f  %s" $row_corner $row_check $transition $name \
          $view $value $difference $endpoint]
      }
      lassign [lindex $ranked 0] row_corner row_check transition name view value difference
      lappend worst_figures [format "%s %s %+.3f (%s %s)" $corner $check $difference $name $transition]
    }
  }
  puts ""
  foreach {kind title} {clock "clock ports, not compared" unclocked "asynchronous inputs, bounded only, not compared" \
      untimed "untimed in flat timing and in the views"} {
    if {[dict exists $skipped $kind]} {
      puts "$title: [join [lsort -dictionary [dict keys [dict get $skipped $kind]]]]"
    }
  }
  set figure "$inputs inputs and $outputs outputs in [join $corners { and }], worst [join $worst_figures {, }]"
  set limits "inputs within [dict get $tolerances input] ns, outputs within [dict get $tolerances output] ns"
  if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
      puts "  $miss"
    }
    fail "$cell_name views against flat timing: $figure; [llength $misses] misses ($limits, or unmatched)"
  }
  puts "PASS liberty_timing: $cell_name views against flat timing: $figure; $limits"
  exit 0
}

# ------------------------------------------------------------------
# Inputs of one session
# ------------------------------------------------------------------

set corner [setting LIBERTY_CORNER]
set sdc [setting LIBERTY_SDC]
require_files [list $sdc]

file mkdir $out_dir
set figures_file [file join $out_dir $corner.figures]
file delete -force $figures_file

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

flat_load me_top "me_top $corner" [setting LIBERTY_LIBS] [setting LIBERTY_NETLISTS] [setting LIBERTY_SPEF] \
  [setting LIBERTY_ENGINE_SPEF]

# ------------------------------------------------------------------
# Constraints as the views were written
# ------------------------------------------------------------------

# The views are written without the driving cells, so the copy read
# here leaves them out too.
set view_sdc [file join $out_dir $corner.sdc]
set source_handle [open $sdc]
set view_handle [open $view_sdc w]
while {[gets $source_handle line] >= 0} {
  if {[string match "*set_driving_cell*" $line]} {
    if {[string index $line end] eq "\\"} {
      fail "$sdc continues a set_driving_cell line, which this copy cannot leave out"
    }
    continue
  }
  puts $view_handle $line
}
close $source_handle
close $view_handle

flat_constraints [list $view_sdc]

# ------------------------------------------------------------------
# Ports and their clocks
# ------------------------------------------------------------------

proc report_text {arguments} {
  with_output_to_variable text [list report_checks {*}$arguments]
  return $text
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port is clocked by the clock of its delay, unclocked where its
# paths are only bounded (the resets), and untimed where no path runs.
set figures [open $figures_file w]
set clocked_inputs {}
set clocked_outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set text [report_text [list -from $port -path_delay max -format full]]
  if {$name in $clock_ports} {
    puts $figures [list port $name input clock]
  } elseif {[regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> clock]} {
    puts $figures [list port $name input input $clock]
    lappend clocked_inputs $port $clock
  } elseif {[string match "*Startpoint:*" $text]} {
    puts $figures [list port $name input unclocked]
  } else {
    puts $figures [list port $name input untimed]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set text [report_text [list -to $port -path_delay max -format full]]
  if {[regexp {Endpoint: \S+ \(output port clocked by (\S+)\)} $text -> clock]} {
    puts $figures [list port $name output output $clock]
    lappend clocked_outputs $port $clock
  } elseif {[string match "*Endpoint:*" $text]} {
    puts $figures [list port $name output unclocked]
  } else {
    puts $figures [list port $name output untimed]
  }
}

# ------------------------------------------------------------------
# Conditions of the views
# ------------------------------------------------------------------

# The views carry no clock uncertainty, and their tables start at an
# ideal transition and at no load beyond the pin's own. Every input is
# launched at the clock edge at the clock port.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]
set_load $external_load [all_outputs]
foreach {port clock} $clocked_inputs {
  set_input_delay 0 -clock $clock $port
}

# Arrivals asked for by the constraints fix each net's reduced model,
# which a later set_load does not reach, so the parasitics are read again.
flat_read_parasitics
flat_check_annotation "me_top $corner"

# ------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------

# Paths of one report as {SLACK SOURCE_EDGE TARGET_EDGE ARRIVAL ENDPOINT KIND}
proc report_paths {text} {
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $block -> endpoint kind]} {
      fail "no endpoint in a path report: [string range $block 0 300]"
    }
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $block]
    set slack none
    regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $block -> slack
    set arrival none
    regexp -line {^\s+(-?[0-9.]+)\s+data arrival time} $block -> arrival
    lappend paths [list $slack [lindex $edges 1] [lindex $edges 3] $arrival $endpoint $kind]
  }
  return $paths
}

set paths_report [open [file join $out_dir $corner.paths.rpt] w]

# Setup and hold at an input, from its worst path to a register. A path
# to an output or a bounded internal end is no register check.
proc input_figure {port clock side transition} {
  global paths_report
  set text [report_text [list -path_delay $side -${transition}_from $port -to [get_clocks $clock] \
    -group_path_count 5 -endpoint_path_count 1 -format full -digits 5]]
  puts $paths_report $text
  set best none
  foreach path [report_paths $text] {
    lassign $path slack source target arrival endpoint kind
    if {[string match "output port*" $kind] || [string match "internal*" $kind]} {
      continue
    }
    if {![string is double -strict $slack] || $source eq "" || $target eq ""} {
      fail "unread path from [get_full_name $port]: $path"
    }
    set value [expr {$side eq "max" ? ($target - $source) - $slack : ($source - $target) - $slack}]
    if {$best eq "none" || $value > [lindex $best 0]} {
      set best [list [format %.5f $value] $endpoint]
    }
  }
  return $best
}

# Arrival at an output from the clock edge at the clock port
proc output_figure {port clock side transition} {
  global paths_report
  set text [report_text [list -path_delay $side -from [get_clocks $clock] -${transition}_to $port \
    -format full -digits 5]]
  puts $paths_report $text
  set paths [report_paths $text]
  if {![llength $paths]} {
    return none
  }
  lassign [lindex $paths 0] slack source target arrival
  if {![string is double -strict $arrival] || $source eq ""} {
    fail "unread path to [get_full_name $port]: [lindex $paths 0]"
  }
  set startpoint ""
  regexp {Startpoint: (\S+)} $text -> startpoint
  return [list [format %.5f [expr {$arrival - $source}]] $startpoint]
}

foreach {port clock} $clocked_inputs {
  set name [get_full_name $port]
  foreach {side check} {max setup min hold} {
    foreach transition {rise fall} {
      puts $figures [list figure $name ${check}_$transition {*}[input_figure $port $clock $side $transition]]
    }
  }
}

# The views' setup and hold arcs carry the constraints' derates and
# their clock-to-output arcs do not, as a parent derates a macro's delay
# arcs and not its checks. The outputs are therefore timed without them.
unset_timing_derate
foreach {port clock} $clocked_outputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach transition {rise fall} {
      puts $figures [list figure $name ${side}_$transition {*}[output_figure $port $clock $side $transition]]
    }
  }
}
close $paths_report

puts "me_top $corner: [expr {[llength $clocked_inputs] / 2}] clocked inputs, [expr {[llength $clocked_outputs] / 2}] clocked outputs"
puts $figures "complete 1"
close $figures
