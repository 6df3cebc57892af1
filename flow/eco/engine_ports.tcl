# ------------------------------------------------------------------
# engine_ports.tcl
# Where the engine's tie-break term connects
# ------------------------------------------------------------------

eco_register score_valid u_norm.score_valid
for { set bit 0 } { $bit < 16 } { incr bit } {
  eco_register score\[$bit\] u_norm.score\[$bit\]
  eco_register best_score\[$bit\] u_best.best_score\[$bit\]
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  eco_register score_dx\[$bit\] u_read_seq.retired_dx\[$bit\]
  eco_register score_dy\[$bit\] u_read_seq.retired_dy\[$bit\]
  eco_register best_dx\[$bit\] u_best.best_dx\[$bit\]
  eco_register best_dy\[$bit\] u_best.best_dy\[$bit\]
}

# The best registers' clock gate opens for the tie-break term too
eco_splice enable_before enable_after u_best.u_gate_best.u_gate GATE
