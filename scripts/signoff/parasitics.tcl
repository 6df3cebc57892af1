# ------------------------------------------------------------------
# parasitics.tcl
# Antenna diodes and checked SPEF reading
# ------------------------------------------------------------------

# Sourced after link_design by the timing scripts, which define fail.

set diode_master sg13g2_antennanp

proc spef_name {name} {
  regsub -all {\\(.)} $name {\1}
}

# Instance connections of a SPEF as {instance pin master net}. Only
# lines that start with * can name one, so the rest are passed by.
proc spef_connections {path} {
  set names [dict create]
  set connections {}
  set net ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
      dict set names $key [spef_name $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [spef_name $key]}]
    } elseif {[regexp {^\*I\s+(\S+):(\S+)\s+\S+(?:\s+\*D\s+(\S+))?} $line -> key pin master]} {
      set instance [expr {[dict exists $names $key] ? [dict get $names $key] : [spef_name $key]}]
      lappend connections [list $instance $pin $master $net]
    }
  }
  close $handle
  return $connections
}

# The routed netlists leave out the antenna diodes that the layouts
# place, and the sign-off SPEFs hold them. Add each from the SPEF's
# connection list before any parasitics are read, so that the diode
# loads and their wire stubs are timed. Any other instance that the
# netlist lacks fails. Each reading is {SPEF PREFIX}, the prefix being
# the instance path the SPEF is read under, with its trailing /.
proc add_antenna_diodes {readings} {
  global diode_master
  set missing {}
  set read [dict create]
  foreach reading $readings {
    lassign $reading path prefix
    if {![dict exists $read $path]} {
      dict set read $path [spef_connections $path]
    }
    foreach connection [dict get $read $path] {
      lassign $connection instance pin master net
      if {[sta::find_instance $prefix$instance] eq "NULL"} {
        lappend missing [list $prefix$instance $pin $master $prefix$net]
      }
    }
  }
  set added [dict create]
  foreach item $missing {
    lassign $item instance pin master net
    if {$master ne $diode_master} {
      fail "the SPEF names $instance ($master), which the netlist lacks"
    }
    if {![dict exists $added $instance]} {
      make_instance $instance $master
      dict set added $instance 1
    }
    if {![connect_pin $net $instance/$pin]} {
      fail "$instance/$pin does not join net $net"
    }
  }
  return [dict size $added]
}

proc spef_divider {path} {
  set handle [open $path]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  return $divider
}

# A SPEF is read with its output kept, and any warning, such as a net or
# instance that the design lacks, fails the reading. A SPEF whose
# divider is not the netlist's needs the timer's own setting.
proc read_spef_checked {path arguments} {
  set divider [spef_divider $path]
  if {$divider ne "/" && [info commands sta::set_path_divider] eq ""} {
    fail "$path divides names by '$divider', which this timer cannot take"
  }
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  set status [catch {with_output_to_variable text [list read_spef {*}$arguments $path]} error]
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
  set reading [string trim "$path $arguments"]
  if {$status} {
    fail "$reading does not read: $error"
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  if {[llength $warnings]} {
    fail "$reading reads with [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Every driven net must carry parasitics. Only an input port that drives
# nothing has no net to annotate; the count of those is returned.
proc check_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no counts in the parasitic annotation report: [string range $annotation 0 200]"
  }
  if {$partial > 0} {
    fail "$partial drivers are annotated only in part"
  }
  set open_ports {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {![llength $port] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
      fail "driver $name has no parasitics"
    }
    lappend open_ports $name
  }
  if {[llength $open_ports] != $unannotated} {
    fail "$unannotated unannotated drivers reported, [llength $open_ports] listed"
  }
  return [llength $open_ports]
}
