# ------------------------------------------------------------------
# timing_tables.tcl
# Engine port and bank timing tables
# ------------------------------------------------------------------

proc fail {message} {
  puts "FAIL timing_tables: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc require_files {files} {
  foreach path $files {
    if {![file isfile $path]} {
      fail "missing input $path"
    }
  }
}

proc read_figures {path} {
  if {![file isfile $path]} {
    fail "no figures in $path"
  }
  set figures [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  if {![dict exists $figures complete]} {
    fail "$path is from a session that did not finish"
  }
  return $figures
}

# ------------------------------------------------------------------
# Port budgets from the engine's constraints
# ------------------------------------------------------------------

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

set out_dir [setting TABLES_OUT]
set budgets [read_budgets [setting TABLES_ENGINE_SDC]]
set period [dict get $budgets period]
set groups [dict get $budgets groups]
set engines {0 1 2 3}

# ------------------------------------------------------------------
# Tables from both corners' figures
# ------------------------------------------------------------------

if {[info exists ::env(TABLES_WRITE)]} {
  set corners [dict create]
  foreach corner {slow fast} {
    dict set corners $corner [read_figures [file join $out_dir func_$corner.figures]]
  }

  proc cell {corner key {format %.3f}} {
    global corners
    set figures [dict get $corners $corner]
    if {![dict exists $figures $key] || [dict get $figures $key] eq ""} {
      fail "no figure $key at the $corner corner, so a table cell would be empty"
    }
    set value [dict get $figures $key]
    if {$format eq "%s"} {
      return $value
    }
    if {![string is double -strict $value]} {
      fail "figure $key at the $corner corner is '$value', not a number"
    }
    return [format $format $value]
  }

  # Simple table, columns as wide as their widest entry
  proc table {header rows} {
    set widths {}
    foreach column $header {
      lappend widths [string length $column]
    }
    foreach row $rows {
      set index 0
      foreach entry $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $entry])}]
        incr index
      }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
      set entries {}
      foreach entry $row width $widths {
        lappend entries [format "%-*s" $width $entry]
      }
      lappend lines [string trimright [join $entries "  "]]
      if {$row eq $header} {
        lappend lines $rule
      }
    }
    lappend lines $rule
    return [join $lines \n]
  }

  set run [setting TABLES_RUN]
  set target [setting TABLES_TARGET]
  set generator scripts/handoff/timing_tables.tcl
  proc banner {title} {
    global generator run target
    return [join [list \
      ".. Generated by $generator from $run." \
      ".. Do not edit: regenerate with 'make $target'." \
      "" \
      $title \
      [string repeat - [string length $title]] \
      ""] \n]
  }

  # ----------------------------------------------------------------
  # Engine port budgets
  # ----------------------------------------------------------------

  if {[cell slow groups %s] ne [lmap group $groups {lrange $group 0 3}]
      || [cell fast groups %s] ne [cell slow groups %s]} {
    fail "the budget groups of the figures are not those of [setting TABLES_ENGINE_SDC]"
  }

  set setup_rows {}
  set hold_rows {}
  foreach engine $engines {
    set name u_engine$engine
    lappend setup_rows [list $name \
      [cell slow e${engine}_reference] \
      [cell slow e${engine}_in_setup] \
      [cell slow e${engine}_in_late] \
      [cell slow e${engine}_in_margin] \
      "``[cell slow e${engine}_in_margin_port %s]``" \
      "[cell slow e${engine}_in_over %d] of [cell slow e${engine}_in_count %d]" \
      [cell slow e${engine}_out_setup] \
      [cell slow e${engine}_out_late] \
      [cell slow e${engine}_out_margin] \
      "``[cell slow e${engine}_out_margin_port %s]``" \
      "[cell slow e${engine}_out_over %d] of [cell slow e${engine}_out_count %d]"]
    lappend hold_rows [list $name \
      [cell fast e${engine}_in_hold] \
      [cell slow e${engine}_in_hold] \
      [cell fast e${engine}_in_early] \
      "``[cell fast e${engine}_in_early_port %s]``" \
      [cell fast e${engine}_out_hold] \
      [cell slow e${engine}_out_hold] \
      [cell fast e${engine}_out_early]]
  }

  # Budget groups, inputs first
  set group_rows {}
  set margin_rows {}
  foreach side {input output} {
    set index 0
    foreach group $groups {
      lassign $group variable direction budget patterns
      if {$direction eq $side} {
        set ports [join [lmap pattern $patterns {string cat ``$pattern``}] ", "]
        lappend group_rows [list ``$variable`` $ports $direction $budget]
        set row [list ``$variable`` $direction $budget]
        set least ""
        foreach engine $engines {
          set margin [cell slow e${engine}_g${index}_margin]
          lappend row $margin
          if {$least eq "" || $margin < [lindex $least 0]} {
            set least [list $margin "``[cell slow e${engine}_g${index}_margin_port %s]`` (u_engine$engine)"]
          }
        }
        lappend row [lindex $least 1]
        lappend margin_rows $row
      }
      incr index
    }
  }

  foreach side {in out} {
    set names [cell slow e0_${side}_left_out %s]
    foreach engine $engines {
      foreach corner {slow fast} {
        if {[cell $corner e${engine}_${side}_left_out %s] ne $names} {
          fail "u_engine$engine leaves out other ${side}puts at the $corner corner than u_engine0 at the slow one"
        }
      }
    }
    set left_out($side) [join [lmap name $names {string cat ``$name``}] ", "]
  }
  set inputs_held 0
  set outputs_held 0
  set negative 0
  foreach engine $engines {
    if {[cell slow e${engine}_in_margin] >= 0} {
      incr inputs_held
    }
    if {[cell slow e${engine}_out_margin] >= 0} {
      incr outputs_held
    }
    foreach key {in_setup out_setup in_hold out_hold} {
      foreach corner {slow fast} {
        if {[dict exists [dict get $corners $corner] e${engine}_$key] && [cell $corner e${engine}_$key] < 0} {
          incr negative
        }
      }
    }
  }
  if {$inputs_held == 4 && $outputs_held == 4} {
    set verdict "In this run every port of all four placements is within its budget."
  } else {
    set verdict "In this run every port is within its budget on the inputs of $inputs_held of the four\
      placements and on the outputs of $outputs_held."
  }
  if {$negative} {
    append verdict " $negative of the flat slacks in these tables are negative."
  } elseif {$inputs_held < 4 || $outputs_held < 4} {
    append verdict " Every flat slack in these tables is positive: where a port exceeds its budget, the\
      path still closes, because the engine uses less than its own share of the period."
  } else {
    append verdict " Every flat slack in these tables is positive."
  }
  set text [banner "Engine port timing in the four placements"]
  append text [join [list \
    "The engine's port budgets are set by port group in its functional constraints, from which these" \
    "tables take them. A budget is the time outside the engine, counted from the mean clock arrival at" \
    "the engine's registers (the reference below), and it must hold in all four placements. The groups" \
    "are listed below, each named by the constraints' variable that holds its budget." \
    "" \
    [table {Group Ports Direction "Budget (ns)"} $group_rows] \
    "" \
    "The figures come from the flat timing of the routed top with all four engines, read with the" \
    "sign-off parasitics of both levels, in mode ``func``, one corner per session. The reference is in ns" \
    "from the clock edge at the top's ``clk`` pin, and every arrival below is counted from the reference." \
    "" \
    "An input's pin arrival is read at the engine's antenna diode beside that pin, and an output's at the" \
    "output of the engine's port buffer that drives the pin, so both lie a few um inside the boundary. An" \
    "input meets its budget when it arrives within its group's budget of the reference, and its margin is" \
    "what is left of that. An output may arrive up to the period ($period ns) less its group's budget after" \
    "the reference, and its margin is the flat slack at the top's register as it would be with the output" \
    "that late, which is the top's own share of the path. Each figure is the worst over the engine's ports," \
    "and the port named is the one with the least margin. The last column of each side counts the ports" \
    "over their own budget. The inputs held constant in ``func`` carry no arrival and are left out" \
    "($left_out(in)), and so are the outputs with no timed path to a register at the top" \
    "($left_out(out))." \
    "" \
    "The setup figures at the slow corner (1.08 V, 125 C) are listed below. The flat slack of an input is" \
    "the slack at the engine's input register, and that of an output at the top's register." \
    "" \
    [table {Instance Reference "Input slack" "Latest input" "Input margin" "Input that sets it" "Inputs over" \
      "Output slack" "Latest output" "Output margin" "Output that sets it" "Outputs over"} $setup_rows] \
    "" \
    $verdict \
    "" \
    "The least margin of each group in each placement is listed below, at the slow corner, with the port" \
    "that sets the least of the four." \
    "" \
    [table {Group Direction "Budget (ns)" u_engine0 u_engine1 u_engine2 u_engine3 "Port that sets the least"} \
      $margin_rows] \
    "" \
    "The hold figures are listed below at the fast corner (1.32 V, -40 C) and, for the slack, at the slow" \
    "corner too. The earliest arrival is counted from the reference, and an input must arrive no earlier" \
    "than the reference plus the engine's minimum input delay of [dict get $budgets input_minimum] ns." \
    "" \
    [table {Instance "Input hold, fast" "Input hold, slow" "Earliest input" "Input that sets it" \
      "Output hold, fast" "Output hold, slow" "Earliest output"} $hold_rows] \
    ""] \n]
  set handle [open [setting TABLES_BUDGETS_RST] w]
  puts -nonewline $handle $text
  close $handle

  # ----------------------------------------------------------------
  # Window banks
  # ----------------------------------------------------------------

  set arrival_rows {}
  set slack_rows {}
  foreach bank {0 1 2 3 4 5 6 7} {
    foreach corner {slow fast} {
      set key b$bank
      lappend arrival_rows [list $bank $corner \
        "[cell $corner ${key}_clk_late] / [cell $corner ${key}_clk_early]" \
        "[cell $corner ${key}_address_late] / [cell $corner ${key}_address_early]" \
        "[cell $corner ${key}_data_late] / [cell $corner ${key}_data_early]" \
        "[cell $corner ${key}_control_late] / [cell $corner ${key}_control_early]" \
        "[cell $corner ${key}_register_late] / [cell $corner ${key}_register_early]"]
      lappend slack_rows [list $bank $corner \
        [cell $corner ${key}_input_setup] [cell $corner ${key}_input_hold] \
        [cell $corner ${key}_read_setup] [cell $corner ${key}_read_hold]]
    }
  }
  set text [banner "Window bank timing"]
  append text [join [list \
    "The eight 512x64 window banks are the macros of master ``RM_IHPSG13_1P_512x64_c2_bm_bist`` at the top," \
    "numbered as in the bank map. The figures come from the same flat timing as the engine port table, in" \
    "mode ``func`` at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. Times are in ns from the" \
    "clock edge at the top's ``clk`` pin, each given as latest / earliest." \
    "" \
    "The arrivals at each bank are listed below. The clock is the rising edge at ``A_CLK``. The address" \
    "is ``A_ADDR``, data-in is ``A_DIN`` and control is ``A_MEN``, ``A_WEN`` and ``A_REN``, over every bit" \
    "of each group. The bit mask and the BIST and delay pins are tied, so they carry no arrival. The bank" \
    "data register column is the arrival, through the read path, at the data input of the registers that" \
    "``A_DOUT`` feeds." \
    "" \
    [table {Bank Corner "Clock" "Address" "Data-in" "Control" "Bank data register"} $arrival_rows] \
    "" \
    "The worst slacks are listed below. The input columns cover the macro's setup and hold checks on" \
    "every pin above, and the read path runs from ``A_CLK`` through ``A_DOUT`` to the bank data register." \
    "" \
    [table {Bank Corner "Input setup" "Input hold" "Read setup" "Read hold"} $slack_rows] \
    ""] \n]
  set handle [open [setting TABLES_BANKS_RST] w]
  puts -nonewline $handle $text
  close $handle

  puts "PASS timing_tables: wrote [setting TABLES_BUDGETS_RST] and [setting TABLES_BANKS_RST] from $run"
  exit 0
}

# ------------------------------------------------------------------
# Inputs of one session
# ------------------------------------------------------------------

set corner [setting TABLES_CORNER]
set mode [setting TABLES_MODE]
set libraries [setting TABLES_LIBS]
set netlists [setting TABLES_NETLISTS]
set sdc [setting TABLES_SDC]
set top_spef [setting TABLES_SPEF]
set engine_spef [setting TABLES_ENGINE_SPEF]
require_files [concat $libraries $netlists [list $sdc $top_spef $engine_spef]]
if {[llength $netlists] != 2} {
  fail "TABLES_NETLISTS names [llength $netlists] netlists, not the engine's and the top's"
}
lassign $netlists engine_netlist top_netlist
foreach {spef netlist} [list $top_spef $top_netlist $engine_spef $engine_netlist] {
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$spef is older than $netlist, so it belongs to an earlier layout"
  }
}

file mkdir $out_dir
set figures_path [file join $out_dir ${mode}_$corner.figures]
file delete -force $figures_path

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design me_top

# Every engine port's budget, before the long steps
set engine_ports [lmap pin [get_pins u_engine0/*] {list [get_name $pin] [get_property $pin direction]}]
set port_group [port_groups $budgets $engine_ports]
puts "$mode $corner: [dict size $port_group] engine ports in [llength $groups] budget groups"

# ------------------------------------------------------------------
# Antenna diodes and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. signoff parasitics.tcl]

set readings [list [list $top_spef ""]]
foreach engine $engines {
  lappend readings [list $engine_spef u_engine$engine/]
}
puts "$mode $corner: [add_antenna_diodes $readings] antenna diodes added from the SPEFs"

proc read_parasitics {} {
  global top_spef engine_spef engines
  read_spef_checked $top_spef {}
  foreach engine $engines {
    read_spef_checked $engine_spef [list -path u_engine$engine]
  }
}

read_parasitics

# The port delays refer to the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Arrivals asked for by the constraints fix each net's reduced model,
# as in the flat timing check, so the parasitics are read again.
read_parasitics

# An input port that drives nothing has no net to annotate.
puts "$mode $corner: every driven net annotated, [check_annotation] unconnected input ports"

# ------------------------------------------------------------------
# Pin figures
# ------------------------------------------------------------------

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc late_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

proc early_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {[finite $value]} {
    return $value
  }
  return ""
}

# Worst of a list of {value name} pairs, empty entries left out
proc worst {pairs side} {
  set best ""
  foreach pair $pairs {
    lassign $pair value name
    if {$value eq ""} {
      continue
    }
    if {$best eq "" || ($side eq "min" && $value < [lindex $best 0]) || ($side eq "max" && $value > [lindex $best 0])} {
      set best [list $value $name]
    }
  }
  return $best
}

set figures [dict create]
proc record {key pair} {
  global figures
  if {$pair eq ""} {
    fail "no figure for $key"
  }
  dict set figures $key [lindex $pair 0]
  if {[llength $pair] > 1} {
    dict set figures ${key}_port [lindex $pair 1]
  }
}

# ------------------------------------------------------------------
# Engine ports
# ------------------------------------------------------------------

# A port held constant carries no arrival, so one that has an arrival
# needs a budget.
proc port_budget {port} {
  global port_group groups
  if {![dict exists $port_group $port]} {
    fail "$port has an arrival but no budget in the engine's constraints"
  }
  return [lindex $groups [dict get $port_group $port] 2]
}

set memory_pattern RM_IHPSG13_*
set port_file [open [file join $out_dir ${mode}_$corner.ports.csv] w]
puts $port_file "engine,port,direction,budget,late,early,setup,hold,margin"

foreach engine $engines {
  set prefix u_engine$engine

  # Reference: mean clock arrival at the engine's registers
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $prefix/* $name]
        || [string match $memory_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[finite $late] && [finite $early]} {
      lappend latencies [expr {($late + $early) / 2.0}]
    }
  }
  if {[llength $latencies] < 100} {
    fail "$prefix has [llength $latencies] clocked registers"
  }
  set reference [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set figures e${engine}_reference $reference

  set inputs {in_setup {} in_hold {} in_late {} in_early {} in_margin {}}
  set outputs {out_setup {} out_hold {} out_late {} out_early {} out_margin {}}
  set ports 0
  set counts {in_count 0 in_over 0 out_count 0 out_over 0}
  set left_out {input {} output {}}
  set group_margins [dict create]
  foreach boundary [get_pins $prefix/*] {
    set port [get_name $boundary]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $boundary direction]
    set inner [get_pins -quiet -of_objects [get_nets -quiet $prefix/$port]]
    set outer [get_pins -quiet -of_objects [get_nets -quiet -of_objects $boundary]]
    set late ""
    set early ""
    set setup ""
    set hold ""
    set margin ""
    if {$direction eq "input"} {
      foreach pin $inner {
        set instance [get_cells -quiet -of_objects $pin]
        if {![llength $instance]} {
          continue
        }
        if {[get_property $instance ref_name] eq $diode_master} {
          set late [late_arrival $pin]
          set early [early_arrival $pin]
        } else {
          set setup [lindex [worst [list [list $setup] [list [pin_slack $pin max]]] min] 0]
          set hold [lindex [worst [list [list $hold] [list [pin_slack $pin min]]] min] 0]
        }
      }
      if {$late eq ""} {
        dict lappend left_out input [regsub {\[\d+\]$} $port ""]
        continue
      }
      set budget [port_budget $port]
      set relative_late [expr {$late - $reference}]
      set margin [expr {$budget - $relative_late}]
      dict lappend inputs in_late [list $relative_late $port]
      dict lappend inputs in_early [list [expr {$early - $reference}] $port]
      dict lappend inputs in_margin [list $margin $port]
      dict lappend group_margins [dict get $port_group $port] [list $margin $port]
      dict incr counts in_count
      if {$margin < 0} {
        dict incr counts in_over
      }
      dict lappend inputs in_setup [list $setup $port]
      dict lappend inputs in_hold [list $hold $port]
    } elseif {$direction eq "output"} {
      foreach pin $inner {
        if {[llength [get_cells -quiet -of_objects $pin]] && [get_property $pin direction] eq "output"} {
          set late [late_arrival $pin]
          set early [early_arrival $pin]
        }
      }
      foreach pin $outer {
        set instance [get_cells -quiet -of_objects $pin]
        if {![llength $instance] || [get_property $pin direction] ne "input"
            || [get_property $instance ref_name] in [list $diode_master me_engine]} {
          continue
        }
        set setup [lindex [worst [list [list $setup] [list [pin_slack $pin max]]] min] 0]
        set hold [lindex [worst [list [list $hold] [list [pin_slack $pin min]]] min] 0]
      }
      if {$late eq "" || $setup eq ""} {
        dict lappend left_out output $port
        continue
      }
      set budget [port_budget $port]
      set relative_late [expr {$late - $reference}]
      dict lappend outputs out_late [list $relative_late $port]
      dict lappend outputs out_early [list [expr {$early - $reference}] $port]
      dict lappend outputs out_setup [list $setup $port]
      dict lappend outputs out_hold [list $hold $port]
      set margin [expr {$setup + $relative_late - ($period - $budget)}]
      dict lappend outputs out_margin [list $margin $port]
      dict lappend group_margins [dict get $port_group $port] [list $margin $port]
      dict incr counts out_count
      if {$margin < 0} {
        dict incr counts out_over
      }
    } else {
      fail "$prefix/$port has direction $direction"
    }
    incr ports
    puts $port_file [join [list $prefix $port $direction $budget $late $early $setup $hold $margin] ,]
  }
  if {$ports < 200} {
    fail "$prefix has $ports timed ports"
  }
  dict for {key count} $counts {
    dict set figures e${engine}_$key $count
  }
  dict set figures e${engine}_in_left_out [lsort -unique [dict get $left_out input]]
  dict set figures e${engine}_out_left_out [lsort [dict get $left_out output]]
  foreach {key side} {in_setup min in_hold min in_late max in_early min in_margin min} {
    record e${engine}_$key [worst [dict get $inputs $key] $side]
  }
  foreach {key side} {out_setup min out_hold min out_late max out_early min out_margin min} {
    record e${engine}_$key [worst [dict get $outputs $key] $side]
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {![dict exists $group_margins $index]} {
      fail "$prefix has no timed port in budget group [lrange [lindex $groups $index] 0 1]"
    }
    record e${engine}_g${index}_margin [worst [dict get $group_margins $index] min]
  }
  puts [format "%s %s %s: reference %.3f, input slack %.3f margin %.3f (%s), output slack %.3f margin %.3f (%s), hold %.3f / %.3f" \
    $mode $corner $prefix $reference [dict get $figures e${engine}_in_setup] [dict get $figures e${engine}_in_margin] \
    [dict get $figures e${engine}_in_margin_port] [dict get $figures e${engine}_out_setup] \
    [dict get $figures e${engine}_out_margin] [dict get $figures e${engine}_out_margin_port] \
    [dict get $figures e${engine}_in_hold] [dict get $figures e${engine}_out_hold]]
}
close $port_file

# ------------------------------------------------------------------
# Window banks
# ------------------------------------------------------------------

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set banks [get_cells -quiet * -filter "ref_name == $bank_master"]
if {[llength $banks] != 8} {
  fail "[llength $banks] instances of $bank_master, not 8"
}

foreach macro $banks {
  set name [get_full_name $macro]
  if {![regexp {g_bank\[(\d)\]} $name -> bank]} {
    fail "no bank number in $name"
  }
  set key b$bank

  set clock [get_pins $name/A_CLK]
  dict set figures ${key}_clk_late [get_property $clock arrival_max_rise]
  dict set figures ${key}_clk_early [get_property $clock arrival_min_rise]

  set checked {}
  foreach {group patterns} {address {A_ADDR*} data {A_DIN*} control {A_MEN A_WEN A_REN}} {
    set lates {}
    set earlies {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $name/$pattern] {
        lappend lates [list [late_arrival $pin]]
        lappend earlies [list [early_arrival $pin]]
        lappend checked $pin
      }
    }
    record ${key}_${group}_late [worst $lates max]
    record ${key}_${group}_early [worst $earlies min]
  }
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq "A_CLK" || $pin in $checked} {
      continue
    }
    if {[late_arrival $pin] ne ""} {
      fail "[get_full_name $pin] has an arrival, but the tables take it as tied"
    }
  }
  set setups {}
  set holds {}
  foreach pin $checked {
    lappend setups [list [pin_slack $pin max]]
    lappend holds [list [pin_slack $pin min]]
  }
  record ${key}_input_setup [worst $setups min]
  record ${key}_input_hold [worst $holds min]

  # Read path, through the data outputs to the registers they feed
  set outputs [get_pins -quiet $name/A_DOUT*]
  if {[llength $outputs] != 64} {
    fail "$name has [llength $outputs] data outputs"
  }
  foreach {side label} {max late min early} {
    set ends [find_timing_paths -through $outputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] != 64} {
      fail "$name: [llength $ends] $label read-path ends, not 64"
    }
    set arrivals {}
    set slacks {}
    foreach end $ends {
      lappend arrivals [list [get_property $end arrival]]
      lappend slacks [list [get_property $end slack]]
    }
    record ${key}_register_$label [worst $arrivals [expr {$side eq "max" ? "max" : "min"}]]
    record ${key}_read_[expr {$side eq "max" ? "setup" : "hold"}] [worst $slacks min]
  }
  puts [format "%s %s bank %d: clock %.3f, input setup %.3f hold %.3f, read setup %.3f hold %.3f" $mode $corner $bank \
    [dict get $figures ${key}_clk_late] [dict get $figures ${key}_input_setup] [dict get $figures ${key}_input_hold] \
    [dict get $figures ${key}_read_setup] [dict get $figures ${key}_read_hold]]
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

dict set figures groups [lmap group $groups {lrange $group 0 3}]
set handle [open $figures_path w]
dict for {key value} $figures {
  puts $handle [list $key $value]
}
puts $handle "complete 1"
close $handle
puts "PASS timing_tables: $mode $corner figures in $figures_path"
