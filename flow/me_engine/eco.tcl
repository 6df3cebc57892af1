# ------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed engine
# ------------------------------------------------------------------

# Runs on the routed database before metal fill. It times the layout
# on extracted wires, and only while a check fails does it repair, in
# up to ECO_ROUNDS rounds.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_figures { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::info FLW 981 [format "eco %s: setup %.3f ns (tns %.3f), hold %.3f ns,\
    slew %d, capacitance %d, fanout %d" $label [expr { $setup * 1e9 }] \
    [expr { $tns * 1e9 }] [expr { $hold * 1e9 }] $slew $capacitance $fanout]
  return [expr { $setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0 }]
}

# Timing before
eco_extract 6_eco_before
report_checks -path_delay max -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_before_hold.rpt
if { ![eco_figures before] } {
  utl::info FLW 982 "eco: nothing to repair"
  return
}

# One round: repair, place the new cells, reroute the nets of new, moved
# and resized cells, cure antennas and refill the rows
proc eco_round { round } {
  remove_fillers
  set block [ord::get_db_block]
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if { [dict exists $routed $name] && [dict get $routed $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 983 "eco round $round: [dict size $touched] nets routed again"
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for { set pass 0 } { $pass < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] } { incr pass } {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement
  global_connect
  eco_extract 6_eco_round$round
}

# Rounds while a check fails and setup still gains
set round 1
set setup [sta::worst_slack_cmd max]
while { $round <= $::env(ECO_ROUNDS) } {
  eco_round $round
  set failing [eco_figures "after round $round"]
  set gain [expr { [sta::worst_slack_cmd max] - $setup }]
  set setup [sta::worst_slack_cmd max]
  if { !$failing || $gain <= 0 } {
    break
  }
  incr round
}

# Timing after
report_checks -path_delay max -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_after_hold.rpt
