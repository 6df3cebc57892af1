# ------------------------------------------------------------------
# fill.tcl
# Engine fill rules, then the timing ECO
# ------------------------------------------------------------------

# Fill rules without TopMetal2. The top's supply straps cross the engine
# on TopMetal2, and the engine's abstract obstructs a layer over the whole
# block as soon as one fill shape stands on it.
set fill_rules $::env(RESULTS_DIR)/6_1_fill_rules.json
set fill_script [file join [file dirname [info script]] .. common fill_rules.py]
utl::info FLW 985 [exec python3 $fill_script --rules $::env(FILL_CONFIG) \
  --out $fill_rules --drop {*}$::env(FILL_FREE_LAYERS)]
set ::env(FILL_CONFIG) $fill_rules

source [file join [file dirname [info script]] eco.tcl]
