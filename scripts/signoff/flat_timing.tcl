# ------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold across both levels
# ------------------------------------------------------------------

# One corner and mode per session (FLAT_MODE, FLAT_CORNER), or with
# FLAT_SUMMARY set, the verdict over the sessions' figure files.

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

set level [setting FLAT_LEVEL]
set out_dir [setting FLAT_OUT]

# ------------------------------------------------------------------
# Verdict over all sessions
# ------------------------------------------------------------------

if {[info exists ::env(FLAT_SUMMARY)]} {
  set misses {}
  set worst [dict create setup_wns 1e9 setup_tns 0.0 hold_wns 1e9 hold_tns 0.0]
  set read_path_count 0
  puts [format "%-6s %-5s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach session [setting FLAT_SESSIONS] {
    lassign [split $session :] mode corner
    set path [file join $out_dir ${mode}_${corner}.figures]
    if {![file isfile $path]} {
      lappend misses "no figures from $mode $corner"
      continue
    }
    set figures [dict create]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {[llength $line] >= 2} {
        dict set figures [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
    if {![dict exists $figures complete]} {
      lappend misses "$mode $corner did not finish"
    }
    set stages [llength [lsearch -all -glob [dict keys $figures] read_*]]
    if {$level eq "me_top" && $stages != 20} {
      lappend misses "$mode $corner reports $stages of 20 read-path stages"
    }
    foreach key {setup_wns setup_tns hold_wns hold_tns} {
      if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
        lappend misses "$mode $corner has no $key"
        dict set figures $key NaN
      }
    }
    puts [format "%-6s %-5s %10s %10s %10s %10s" $mode $corner [dict get $figures setup_wns] \
      [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
    foreach key {setup_wns hold_wns} {
      set value [dict get $figures $key]
      if {$value ne "NaN"} {
        dict set worst $key [expr {min([dict get $worst $key], $value)}]
        if {$value < 0} {
          lappend misses "$key $value in $mode $corner"
        }
      }
    }
    foreach key {setup_tns hold_tns} {
      set value [dict get $figures $key]
      if {$value ne "NaN"} {
        dict set worst $key [expr {min([dict get $worst $key], $value)}]
      }
    }
    dict for {key value} $figures {
      if {[string match read_* $key]} {
        incr read_path_count
        lassign $value setup hold
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
          lappend misses "$key in $mode $corner: no path"
        } elseif {$setup < 0 || $hold < 0} {
          lappend misses "$key in $mode $corner: setup $setup hold $hold"
        }
      }
    }
  }
  if {[dict get $worst setup_wns] == 1e9 || [dict get $worst hold_wns] == 1e9} {
    set figure "no slack figures"
  } else {
    set figure [format "setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" [dict get $worst setup_wns] \
      [dict get $worst setup_tns] [dict get $worst hold_wns] [dict get $worst hold_tns]]
  }
  if {$level eq "me_top"} {
    append figure ", $read_path_count read-path stages"
  }
  if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
      puts "  $miss"
    }
    fail "$level in [llength [setting FLAT_SESSIONS]] mode and corner sessions: $figure; [llength $misses] misses"
  }
  puts "PASS flat_timing: $level in [llength [setting FLAT_SESSIONS]] mode and corner sessions: $figure"
  exit 0
}

# ------------------------------------------------------------------
# Inputs of one session
# ------------------------------------------------------------------

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc [setting FLAT_SDC]
require_files [list $sdc]
set engine_spef ""
if {$level eq "me_top"} {
  set engine_spef [setting FLAT_ENGINE_SPEF]
  set top_def [setting FLAT_DEF]
  require_files [list $top_def]
}

file mkdir $out_dir
set figures_file [file join $out_dir ${mode}_${corner}.figures]
file delete -force $figures_file

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

flat_load $level "$level $mode $corner" [setting FLAT_LIBS] [setting FLAT_NETLISTS] [setting FLAT_SPEF] $engine_spef
flat_constraints [list $sdc]

# Arrivals asked for by the constraints fix each net's reduced model,
# which a later set_load does not reach, so the parasitics are read again.
flat_read_parasitics
flat_check_annotation "$level $mode $corner"

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

proc reported_number {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    fail "no figure in the output of '$command': [string range $text 0 200]"
  }
  return $value
}

set figures [open $figures_file w]
foreach {check side} {setup max hold min} {
  set wns [reported_number [list report_worst_slack -$side -digits 3] {worst slack(?: \S+)?\s+(-?[0-9.]+(?:e-?[0-9]+)?)}]
  set tns [reported_number [list report_tns -$side -digits 3] {tns(?: \S+)?\s+(-?[0-9.]+(?:e-?[0-9]+)?)}]
  puts $figures "${check}_wns $wns"
  puts $figures "${check}_tns $tns"
  puts "$level $mode $corner: $check WNS $wns TNS $tns"
}

set report [file join $out_dir ${mode}_${corner}.paths.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# ------------------------------------------------------------------
# Six-cycle read path, top only
# ------------------------------------------------------------------

proc matched_cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    fail "no cell matches $pattern"
  }
  return $found
}

proc matched_pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} {
    fail "no pin matches $pattern"
  }
  return $found
}

# Placed origins of the banks and engines from the DEF's components
proc placed_origins {def} {
  set origins [dict create]
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
      set name [string map {\\ ""} $name]
      if {[regexp {^u_engine(\d)$} $name -> engine]} {
        dict set origins engine$engine [list $x $y]
      } elseif {[regexp {g_bank\[(\d)\]\.u_bank\.u_sram\.u_macro$} $name -> bank]} {
        dict set origins bank$bank [list $x $y]
      }
    }
  }
  close $handle
  return $origins
}

proc path_slack {side arguments} {
  with_output_to_variable text [list report_checks -path_delay $side -digits 3 -format full {*}$arguments]
  if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)} $text -> slack]} {
    return [list $slack $text]
  }
  return [list none $text]
}

if {$level eq "me_top"} {
  set origins [placed_origins $top_def]
  foreach unit {engine0 engine1 engine2 engine3 bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7} {
    if {![dict exists $origins $unit]} {
      fail "$unit is not placed in $top_def"
    }
  }
  set read_report [open [file join $out_dir ${mode}_${corner}.read_paths.rpt] w]
  foreach engine {0 1 2 3} {
    lassign [dict get $origins engine$engine] engine_x engine_y
    set farthest 0
    set longest -1
    foreach bank {0 1 2 3 4 5 6 7} {
      lassign [dict get $origins bank$bank] bank_x bank_y
      set distance [expr {abs($bank_x - $engine_x) + abs($bank_y - $engine_y)}]
      if {$distance > $longest} {
        set longest $distance
        set farthest $bank
      }
    }
    set request_station [matched_cells "u_xbar.g_request?$engine?.u_station.station_*"]
    set return_station [matched_cells "u_xbar.g_return?$engine?.u_station.rret_*"]
    set memory [matched_cells "u_xbar.g_bank?$farthest?.u_bank.u_sram.u_macro"]
    set bank_register [matched_cells "u_xbar.g_bank?$farthest?.u_bank.data*"]
    set stages [list \
      engine_to_station  [list -through [matched_pins "u_engine$engine/rreq_*"] -to $request_station] \
      station_to_sram    [list -from $request_station -to $memory] \
      sram_to_register   [list -from $memory -to $bank_register] \
      register_to_return [list -from $bank_register -to $return_station] \
      return_to_engine   [list -from $return_station -through [matched_pins "u_engine$engine/rret_*"]]]
    foreach {stage arguments} $stages {
      lassign [path_slack max $arguments] setup setup_text
      lassign [path_slack min $arguments] hold hold_text
      set key read_engine${engine}_bank${farthest}_$stage
      puts $figures "$key $setup $hold"
      puts "$mode $corner engine $engine bank $farthest $stage: setup $setup hold $hold"
      puts $read_report "==== $key setup\n$setup_text\n==== $key hold\n$hold_text"
    }
  }
  close $read_report
} else {
  puts "$level $mode $corner: the six-cycle read path needs the top, so it is not reported at this level"
}

puts $figures "complete 1"
close $figures
