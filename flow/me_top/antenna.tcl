# ------------------------------------------------------------------
# antenna.tcl
# Repeaters for engine inputs that break the antenna rule
# ------------------------------------------------------------------

# The engines' pins face the escape channel, which has no rows, so the
# router can place neither a diode nor a repeater near a long wire into
# one of them. Each engine input that still breaks the rule gets a
# buffer in the channel's lowest row, above the gap beside the bank that
# covers its pin, and both of its nets are routed again. Above the pin
# itself the router came down over the bank on Metal5, whose ratio
# binds, while a wire down the gap stays on Metal2 to Metal4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/5_2_route_antennas_before.log
check_antennas -report_file $report

set pins {}
set net_name ""
set source [open $report]
while { [gets $source line] >= 0 } {
  if { [regexp {^Net:\s+(\S+)} $line -> name] } {
    set net_name $name
  } elseif { [regexp {^\s+Pin:\s+(\S+)\s+\(me_engine\)} $line -> pin] } {
    dict set pins $pin $net_name
  }
}
close $source
utl::info FLW 955 "antennas: [dict size $pins] engine inputs to buffer"
if { [dict size $pins] == 0 } {
  return
}

# Gap beside the bank over a pin, or the pin's own x where no bank is
proc gap_beside { block x y } {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "me_engine" \
      && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] > $y } {
      set step [expr { 3 * [$block getDbUnitsPerMicron] }]
      if { $x - [$box xMin] < [$box xMax] - $x } {
        return [expr { [$box xMin] - $step }]
      }
      return [expr { [$box xMax] + $step }]
    }
  }
  return $x
}

# Lowest row above a pin
proc row_above { block y } {
  set best ""
  foreach row [$block getRows] {
    set low [[$row getBBox] yMin]
    if { $low > $y && ($best eq "" || $low < $best) } {
      set best $low
    }
  }
  return $best
}

global_route -start_incremental
set rerouted {}
dict for {pin net_name} $pins {
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set row_y [row_above $block $y]
  set x [gap_beside $block $x $y]
  if { !$found || $row_y eq "" } {
    utl::error FLW 956 "antennas: no row above $pin"
  }
  set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_2 \
    -location [list [expr { double($x) / $dbu }] [expr { double($row_y) / $dbu + 1.0 }]] \
    -buffer_name antenna_repeater -net_name antenna_net]
  utl::info FLW 957 "antennas: $pin on $net_name buffered by [get_name $buffer]"
  lappend rerouted $net_name
  foreach iterm [[$block findInst [get_name $buffer]] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend rerouted [$net getName]
    }
  }
}
detailed_placement
check_placement -verbose
foreach net_name [lsort -unique $rerouted] {
  set wire [[$block findNet $net_name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
utl::info FLW 958 "antennas: [check_antennas] nets left after buffering"
