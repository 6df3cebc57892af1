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

source [file join [file dirname [info script]] clock_trim.tcl]
source $::env(ECO_SCRIPT)

rename read_spef {}
rename read_spef_nominal read_spef
