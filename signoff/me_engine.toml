# ------------------------------------------------------------------
# me_engine.toml
# Sign-off configuration of the correlation engine
# ------------------------------------------------------------------

include = "signoff/me_engine.limits.toml"
design  = "designs/me_engine.json"

[files]
synth = "build/synth/me_engine/synth.v"
def   = "build/place/me_engine/views/me_engine.def"
gds   = "build/place/me_engine/views/me_engine.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The window banks stand in the top's RTL, which the testbench runs
# around the engine.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/me_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/me_engine.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The engine's own budget, the same for all four placements
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 15.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 15.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the two chains after placement; the RTL ties scan_out low"
