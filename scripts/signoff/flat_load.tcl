# ------------------------------------------------------------------
# flat_load.tcl
# Flat design and parasitics of one level
# ------------------------------------------------------------------

# Sourced by the timing scripts after they define fail, also under
# tclsh for their summaries, which call only setting and require_files.

source [file join [file dirname [info script]] parasitics.tcl]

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

# Parasitics older than their netlist belong to an earlier layout.
proc require_fresh {spef netlist} {
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$spef is older than $netlist, so it belongs to an earlier layout"
  }
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

namespace eval flat {
  variable level ""
  variable spef ""
  variable engine_spef ""
  variable reading checked
}

# At the top the engine's netlist comes first, and ENGINE_SPEF is read
# under each engine instance. A checked reading adds the antenna diodes
# and fails on any warning. A plain one reads the SPEFs as they are.
proc flat_load {level label libraries netlists spef engine_spef {reading checked}} {
  set inputs [concat $libraries $netlists [list $spef]]
  if {$level eq "me_top"} {
    lappend inputs $engine_spef
  }
  require_files $inputs
  require_fresh $spef [lindex $netlists end]
  if {$level eq "me_top"} {
    require_fresh $engine_spef [lindex $netlists 0]
  }
  set flat::level $level
  set flat::spef $spef
  set flat::engine_spef $engine_spef
  set flat::reading $reading

  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level

  if {$reading eq "checked"} {
    set readings [list [list $spef ""]]
    if {$level eq "me_top"} {
      foreach engine {0 1 2 3} {
        lappend readings [list $engine_spef u_engine$engine/]
      }
    }
    puts "$label: [add_antenna_diodes $readings] antenna diodes added from the SPEFs"
  }
  flat_read_parasitics
}

proc flat_read_parasitics {} {
  set readings [list [list $flat::spef {}]]
  if {$flat::level eq "me_top"} {
    foreach engine {0 1 2 3} {
      lappend readings [list $flat::engine_spef [list -path u_engine$engine]]
    }
  }
  foreach reading $readings {
    lassign $reading path arguments
    if {$flat::reading eq "checked"} {
      read_spef_checked $path $arguments
    } else {
      read_spef {*}$arguments $path
    }
  }
}

# The port delays refer to the mean clock arrival of the built tree.
# Each file is read at global level, as a script would read it.
proc flat_constraints {sdc_files} {
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    uplevel #0 [list read_sdc $sdc]
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

# An input port that drives nothing has no net to annotate.
proc flat_check_annotation {label} {
  puts "$label: every driven net annotated, [check_annotation] unconnected input ports"
}
