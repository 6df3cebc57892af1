# ------------------------------------------------------------------
# engine_utilization.tcl
# Engine utilization at the start of placement
# ------------------------------------------------------------------

# Reads UTILIZATION_DB (a floorplan database), or UTILIZATION_DEF with
# the LEF files in UTILIZATION_LEFS.

proc fail {message} {
  puts "FAIL engine_utilization: $message"
  exit 1
}

set target 52.0
set tolerance 3.0

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

if {[info exists ::env(UTILIZATION_DB)] && $::env(UTILIZATION_DB) ne ""} {
  set source $::env(UTILIZATION_DB)
  if {![file isfile $source]} {
    fail "missing input $source"
  }
  read_db $source
} elseif {[info exists ::env(UTILIZATION_DEF)] && $::env(UTILIZATION_DEF) ne ""} {
  set source $::env(UTILIZATION_DEF)
  if {![info exists ::env(UTILIZATION_LEFS)] || $::env(UTILIZATION_LEFS) eq ""} {
    fail "UTILIZATION_LEFS is not set"
  }
  foreach path [concat $::env(UTILIZATION_LEFS) [list $source]] {
    if {![file isfile $path]} {
      fail "missing input $path"
    }
  }
  foreach lef $::env(UTILIZATION_LEFS) {
    read_lef $lef
  }
  read_def $source
} else {
  fail "neither UTILIZATION_DB nor UTILIZATION_DEF is set"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$source holds no design"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] / $microns * [$core dy] / $microns}]
if {$core_area <= 0} {
  fail "$source has no core area"
}

# Fill, tap and end cells are no logic, so they are left out.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            && ![string match ENDCAP* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$macro_count == 0} {
  fail "no SRAM in $source"
}

set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%% = (%d cells %.0f um2 + %d SRAM %.0f um2) / core %.0f um2, target %.0f%% within %.0f points, from %s" \
  $share $cell_count $cell_area $macro_count $macro_area $core_area $target $tolerance [file tail $source]]
if {abs($share - $target) > $tolerance} {
  fail $figure
}
puts "PASS engine_utilization: $figure"
