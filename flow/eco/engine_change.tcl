# ------------------------------------------------------------------
# engine_change.tcl
# Engine settings of the functional ECO
# ------------------------------------------------------------------

# Metal fill follows the engine's own rules without TopMetal2, as in
# its flow's fill stage
set fill_rules $::env(RESULTS_DIR)/6_0_fill_rules.json
exec python3 [file join [file dirname [info script]] .. common fill_rules.py] \
  --rules $::env(FILL_CONFIG) --out $fill_rules --drop {*}$::env(FILL_FREE_LAYERS)
set ::env(ECO_FILL_RULES) $fill_rules

source [file join [file dirname [info script]] eco_change.tcl]
