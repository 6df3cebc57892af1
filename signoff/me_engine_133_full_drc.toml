# ------------------------------------------------------------------
# me_engine_133_full_drc.toml
# Engine DRC, 133 MHz grade, with the kit's extra rule sets
# ------------------------------------------------------------------

include = "signoff/me_engine_133.limits.toml"
design  = "designs/me_engine_133.json"

# The release bars leave the extra rules out above 10,000 cells, so
# this configuration runs them alone (--only drc) on a release layout.
patience = 6

[vars]
views = "build/133/place/me_engine/views"

[files]
synth = "build/133/synth/me_engine/synth.v"
def   = "$views/me_engine.def"
gds   = "$views/me_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
