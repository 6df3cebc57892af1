# ------------------------------------------------------------------
# eco.tcl
# Sign-off margins for the top's timing ECO
# ------------------------------------------------------------------

# Sign-off times the slow corner with 1.12 times the extracted wire
# capacitance, which cost a bank's long return wires 0.85 ns against the
# flow's figure. The engine's ECO writes its extraction and reads it
# back, so the scale is put into each file's capacitance unit on the way
# in, and the load limits apply to the scaled wires.
set ::wire_factor $::env(ECO_WIRE_FACTOR)
rename read_spef read_spef_nominal
proc read_spef { args } {
  set file [lindex $args end]
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $::wire_factor PF/" $file
  read_spef_nominal {*}$args
}

source $::env(ECO_SCRIPT)

# Reset bypass of shift mode
# In shift mode test_mode passes rst_n straight to every reset pin,
# within the same 8.474 ns bound as the synchronized reset, but the
# functional constraints hold test_mode at 0 and so hide that path.
set_case_analysis 1 [get_ports test_mode]
set bypass [sta::worst_slack_cmd max]
utl::info FLW 959 [format "eco: setup with the reset bypass %.3f ns" [expr { $bypass * 1e9 }]]
set round 1
while { $bypass < 0 && $round <= $::env(ECO_ROUNDS) } {
  if { [info procs eco_round] eq "" } {
    utl::error FLW 960 "eco: no repair round for the reset bypass"
  }
  eco_round "bypass $round"
  set before $bypass
  set bypass [sta::worst_slack_cmd max]
  utl::info FLW 959 [format "eco: setup with the reset bypass %.3f ns after round %d" \
    [expr { $bypass * 1e9 }] $round]
  if { $bypass <= $before } {
    break
  }
  incr round
}
set_case_analysis 0 [get_ports test_mode]

rename read_spef {}
rename read_spef_nominal read_spef
