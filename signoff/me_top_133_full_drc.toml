# ------------------------------------------------------------------
# me_top_133_full_drc.toml
# Top DRC, 133 MHz grade, with the kit's extra rule sets
# ------------------------------------------------------------------

include = "signoff/me_top_133.limits.toml"
design  = "designs/me_top_133.json"

# The release bars leave the extra rules out above 10,000 cells, so
# this configuration runs them alone (--only drc) on a release layout.
# Two of the extra sets ran for over 180 minutes on the top in an
# earlier release, so every tool's time-out is stretched.
patience = 12

[vars]
views  = "build/133/place/me_top/views"
engine = "build/133/place/me_engine/views"
engine_report = "build/133/signoff/me_engine/report.json"

[files]
synth = "build/133/synth/me_top/synth.v"
def   = "$views/me_top.def"
gds   = "$views/me_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name   = "me_engine"
lef    = "$engine/me_engine.lef"
gds    = "$engine/me_engine.gds"
report = "$engine_report"

[decks]
extra_rules = true
