# ------------------------------------------------------------------
# top_change.tcl
# Top settings of the functional ECO
# ------------------------------------------------------------------

# Wires are timed at sign-off's slow-corner scale, as in the top's own
# timing ECO (flow/me_top/eco.tcl)
set ::wire_factor $::env(ECO_WIRE_FACTOR)
rename read_spef read_spef_nominal
proc read_spef { args } {
  set file [lindex $args end]
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $::wire_factor PF/" $file
  read_spef_nominal {*}$args
}

set ::env(ECO_FILL_RULES) $::env(FILL_CONFIG)
set ::env(ECO_FILL_CHECK) [file join [file dirname [info script]] .. me_top fill_check.tcl]

source [file join [file dirname [info script]] eco_change.tcl]
