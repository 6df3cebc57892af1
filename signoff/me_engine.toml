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

# The engine's own budgets, which hold for all four placements: 4.2 ns
# outside for ports that meet a top station in their own column, more
# for those that the four engines share across the die's width
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 15.0

[[timing.port]]
name      = "cand_valid"
modes     = ["func"]
input_ns  = [0.0, 6.4]

[[timing.port]]
name      = "cand_kind*"
modes     = ["func"]
input_ns  = [0.0, 6.4]

[[timing.port]]
name      = "cand_data*"
modes     = ["func"]
input_ns  = [0.0, 6.4]

[[timing.port]]
name      = "xb_phase*"
modes     = ["func"]
input_ns  = [0.0, 5.8]

[[timing.port]]
name      = "sts_sel*"
modes     = ["func"]
input_ns  = [0.0, 5.8]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 5.4]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "rreq_valid"
modes     = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name      = "sts_data*"
modes     = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name      = "res_valid"
modes     = ["func"]
output_ns = [0.0, 5.0]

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

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Supply enters the engine only where the top's TopMetal2 straps cross
# its TopMetal1 straps: the top's VDD straps (10 um wide, 60 um pitch)
# are centred 10 um + 60 um * k above the engine's south edge and its
# VSS straps 30 um higher, over the engine's TopMetal1 straps at 49.2 um pitch
# (VDD from x = 37.32 um, VSS from x = 12.72 um).
[power]
sources.VDD = [
  ["TopMetal1",   37.32,  10.0], ["TopMetal1",   86.52,  10.0], ["TopMetal1",  135.72,  10.0], ["TopMetal1",  184.92,  10.0],
  ["TopMetal1",  234.12,  10.0], ["TopMetal1",  283.32,  10.0], ["TopMetal1",  332.52,  10.0], ["TopMetal1",  381.72,  10.0],
  ["TopMetal1",  430.92,  10.0], ["TopMetal1",  480.12,  10.0], ["TopMetal1",  529.32,  10.0], ["TopMetal1",  578.52,  10.0],
  ["TopMetal1",  627.72,  10.0], ["TopMetal1",  676.92,  10.0], ["TopMetal1",  726.12,  10.0], ["TopMetal1",  775.32,  10.0],
  ["TopMetal1",   37.32,  70.0], ["TopMetal1",   86.52,  70.0], ["TopMetal1",  135.72,  70.0], ["TopMetal1",  184.92,  70.0],
  ["TopMetal1",  234.12,  70.0], ["TopMetal1",  283.32,  70.0], ["TopMetal1",  332.52,  70.0], ["TopMetal1",  381.72,  70.0],
  ["TopMetal1",  430.92,  70.0], ["TopMetal1",  480.12,  70.0], ["TopMetal1",  529.32,  70.0], ["TopMetal1",  578.52,  70.0],
  ["TopMetal1",  627.72,  70.0], ["TopMetal1",  676.92,  70.0], ["TopMetal1",  726.12,  70.0], ["TopMetal1",  775.32,  70.0],
  ["TopMetal1",   37.32, 130.0], ["TopMetal1",   86.52, 130.0], ["TopMetal1",  135.72, 130.0], ["TopMetal1",  184.92, 130.0],
  ["TopMetal1",  234.12, 130.0], ["TopMetal1",  283.32, 130.0], ["TopMetal1",  332.52, 130.0], ["TopMetal1",  381.72, 130.0],
  ["TopMetal1",  430.92, 130.0], ["TopMetal1",  480.12, 130.0], ["TopMetal1",  529.32, 130.0], ["TopMetal1",  578.52, 130.0],
  ["TopMetal1",  627.72, 130.0], ["TopMetal1",  676.92, 130.0], ["TopMetal1",  726.12, 130.0], ["TopMetal1",  775.32, 130.0],
  ["TopMetal1",   37.32, 190.0], ["TopMetal1",   86.52, 190.0], ["TopMetal1",  135.72, 190.0], ["TopMetal1",  184.92, 190.0],
  ["TopMetal1",  234.12, 190.0], ["TopMetal1",  283.32, 190.0], ["TopMetal1",  332.52, 190.0], ["TopMetal1",  381.72, 190.0],
  ["TopMetal1",  430.92, 190.0], ["TopMetal1",  480.12, 190.0], ["TopMetal1",  529.32, 190.0], ["TopMetal1",  578.52, 190.0],
  ["TopMetal1",  627.72, 190.0], ["TopMetal1",  676.92, 190.0], ["TopMetal1",  726.12, 190.0], ["TopMetal1",  775.32, 190.0],
  ["TopMetal1",   37.32, 250.0], ["TopMetal1",   86.52, 250.0], ["TopMetal1",  135.72, 250.0], ["TopMetal1",  184.92, 250.0],
  ["TopMetal1",  234.12, 250.0], ["TopMetal1",  283.32, 250.0], ["TopMetal1",  332.52, 250.0], ["TopMetal1",  381.72, 250.0],
  ["TopMetal1",  430.92, 250.0], ["TopMetal1",  480.12, 250.0], ["TopMetal1",  529.32, 250.0], ["TopMetal1",  578.52, 250.0],
  ["TopMetal1",  627.72, 250.0], ["TopMetal1",  676.92, 250.0], ["TopMetal1",  726.12, 250.0], ["TopMetal1",  775.32, 250.0],
  ["TopMetal1",   37.32, 310.0], ["TopMetal1",   86.52, 310.0], ["TopMetal1",  135.72, 310.0], ["TopMetal1",  184.92, 310.0],
  ["TopMetal1",  234.12, 310.0], ["TopMetal1",  283.32, 310.0], ["TopMetal1",  332.52, 310.0], ["TopMetal1",  381.72, 310.0],
  ["TopMetal1",  430.92, 310.0], ["TopMetal1",  480.12, 310.0], ["TopMetal1",  529.32, 310.0], ["TopMetal1",  578.52, 310.0],
  ["TopMetal1",  627.72, 310.0], ["TopMetal1",  676.92, 310.0], ["TopMetal1",  726.12, 310.0], ["TopMetal1",  775.32, 310.0],
  ["TopMetal1",   37.32, 370.0], ["TopMetal1",   86.52, 370.0], ["TopMetal1",  135.72, 370.0], ["TopMetal1",  184.92, 370.0],
  ["TopMetal1",  234.12, 370.0], ["TopMetal1",  283.32, 370.0], ["TopMetal1",  332.52, 370.0], ["TopMetal1",  381.72, 370.0],
  ["TopMetal1",  430.92, 370.0], ["TopMetal1",  480.12, 370.0], ["TopMetal1",  529.32, 370.0], ["TopMetal1",  578.52, 370.0],
  ["TopMetal1",  627.72, 370.0], ["TopMetal1",  676.92, 370.0], ["TopMetal1",  726.12, 370.0], ["TopMetal1",  775.32, 370.0],
  ["TopMetal1",   37.32, 430.0], ["TopMetal1",   86.52, 430.0], ["TopMetal1",  135.72, 430.0], ["TopMetal1",  184.92, 430.0],
  ["TopMetal1",  234.12, 430.0], ["TopMetal1",  283.32, 430.0], ["TopMetal1",  332.52, 430.0], ["TopMetal1",  381.72, 430.0],
  ["TopMetal1",  430.92, 430.0], ["TopMetal1",  480.12, 430.0], ["TopMetal1",  529.32, 430.0], ["TopMetal1",  578.52, 430.0],
  ["TopMetal1",  627.72, 430.0], ["TopMetal1",  676.92, 430.0], ["TopMetal1",  726.12, 430.0], ["TopMetal1",  775.32, 430.0],
  ["TopMetal1",   37.32, 490.0], ["TopMetal1",   86.52, 490.0], ["TopMetal1",  135.72, 490.0], ["TopMetal1",  184.92, 490.0],
  ["TopMetal1",  234.12, 490.0], ["TopMetal1",  283.32, 490.0], ["TopMetal1",  332.52, 490.0], ["TopMetal1",  381.72, 490.0],
  ["TopMetal1",  430.92, 490.0], ["TopMetal1",  480.12, 490.0], ["TopMetal1",  529.32, 490.0], ["TopMetal1",  578.52, 490.0],
  ["TopMetal1",  627.72, 490.0], ["TopMetal1",  676.92, 490.0], ["TopMetal1",  726.12, 490.0], ["TopMetal1",  775.32, 490.0],
  ["TopMetal1",   37.32, 550.0], ["TopMetal1",   86.52, 550.0], ["TopMetal1",  135.72, 550.0], ["TopMetal1",  184.92, 550.0],
  ["TopMetal1",  234.12, 550.0], ["TopMetal1",  283.32, 550.0], ["TopMetal1",  332.52, 550.0], ["TopMetal1",  381.72, 550.0],
  ["TopMetal1",  430.92, 550.0], ["TopMetal1",  480.12, 550.0], ["TopMetal1",  529.32, 550.0], ["TopMetal1",  578.52, 550.0],
  ["TopMetal1",  627.72, 550.0], ["TopMetal1",  676.92, 550.0], ["TopMetal1",  726.12, 550.0], ["TopMetal1",  775.32, 550.0],
  ["TopMetal1",   37.32, 610.0], ["TopMetal1",   86.52, 610.0], ["TopMetal1",  135.72, 610.0], ["TopMetal1",  184.92, 610.0],
  ["TopMetal1",  234.12, 610.0], ["TopMetal1",  283.32, 610.0], ["TopMetal1",  332.52, 610.0], ["TopMetal1",  381.72, 610.0],
  ["TopMetal1",  430.92, 610.0], ["TopMetal1",  480.12, 610.0], ["TopMetal1",  529.32, 610.0], ["TopMetal1",  578.52, 610.0],
  ["TopMetal1",  627.72, 610.0], ["TopMetal1",  676.92, 610.0], ["TopMetal1",  726.12, 610.0], ["TopMetal1",  775.32, 610.0],
  ["TopMetal1",   37.32, 670.0], ["TopMetal1",   86.52, 670.0], ["TopMetal1",  135.72, 670.0], ["TopMetal1",  184.92, 670.0],
  ["TopMetal1",  234.12, 670.0], ["TopMetal1",  283.32, 670.0], ["TopMetal1",  332.52, 670.0], ["TopMetal1",  381.72, 670.0],
  ["TopMetal1",  430.92, 670.0], ["TopMetal1",  480.12, 670.0], ["TopMetal1",  529.32, 670.0], ["TopMetal1",  578.52, 670.0],
  ["TopMetal1",  627.72, 670.0], ["TopMetal1",  676.92, 670.0], ["TopMetal1",  726.12, 670.0], ["TopMetal1",  775.32, 670.0],
]
sources.VSS = [
  ["TopMetal1",   12.72,  40.0], ["TopMetal1",   61.92,  40.0], ["TopMetal1",  111.12,  40.0], ["TopMetal1",  160.32,  40.0],
  ["TopMetal1",  209.52,  40.0], ["TopMetal1",  258.72,  40.0], ["TopMetal1",  307.92,  40.0], ["TopMetal1",  357.12,  40.0],
  ["TopMetal1",  406.32,  40.0], ["TopMetal1",  455.52,  40.0], ["TopMetal1",  504.72,  40.0], ["TopMetal1",  553.92,  40.0],
  ["TopMetal1",  603.12,  40.0], ["TopMetal1",  652.32,  40.0], ["TopMetal1",  701.52,  40.0], ["TopMetal1",  750.72,  40.0],
  ["TopMetal1",  799.92,  40.0], ["TopMetal1",   12.72, 100.0], ["TopMetal1",   61.92, 100.0], ["TopMetal1",  111.12, 100.0],
  ["TopMetal1",  160.32, 100.0], ["TopMetal1",  209.52, 100.0], ["TopMetal1",  258.72, 100.0], ["TopMetal1",  307.92, 100.0],
  ["TopMetal1",  357.12, 100.0], ["TopMetal1",  406.32, 100.0], ["TopMetal1",  455.52, 100.0], ["TopMetal1",  504.72, 100.0],
  ["TopMetal1",  553.92, 100.0], ["TopMetal1",  603.12, 100.0], ["TopMetal1",  652.32, 100.0], ["TopMetal1",  701.52, 100.0],
  ["TopMetal1",  750.72, 100.0], ["TopMetal1",  799.92, 100.0], ["TopMetal1",   12.72, 160.0], ["TopMetal1",   61.92, 160.0],
  ["TopMetal1",  111.12, 160.0], ["TopMetal1",  160.32, 160.0], ["TopMetal1",  209.52, 160.0], ["TopMetal1",  258.72, 160.0],
  ["TopMetal1",  307.92, 160.0], ["TopMetal1",  357.12, 160.0], ["TopMetal1",  406.32, 160.0], ["TopMetal1",  455.52, 160.0],
  ["TopMetal1",  504.72, 160.0], ["TopMetal1",  553.92, 160.0], ["TopMetal1",  603.12, 160.0], ["TopMetal1",  652.32, 160.0],
  ["TopMetal1",  701.52, 160.0], ["TopMetal1",  750.72, 160.0], ["TopMetal1",  799.92, 160.0], ["TopMetal1",   12.72, 220.0],
  ["TopMetal1",   61.92, 220.0], ["TopMetal1",  111.12, 220.0], ["TopMetal1",  160.32, 220.0], ["TopMetal1",  209.52, 220.0],
  ["TopMetal1",  258.72, 220.0], ["TopMetal1",  307.92, 220.0], ["TopMetal1",  357.12, 220.0], ["TopMetal1",  406.32, 220.0],
  ["TopMetal1",  455.52, 220.0], ["TopMetal1",  504.72, 220.0], ["TopMetal1",  553.92, 220.0], ["TopMetal1",  603.12, 220.0],
  ["TopMetal1",  652.32, 220.0], ["TopMetal1",  701.52, 220.0], ["TopMetal1",  750.72, 220.0], ["TopMetal1",  799.92, 220.0],
  ["TopMetal1",   12.72, 280.0], ["TopMetal1",   61.92, 280.0], ["TopMetal1",  111.12, 280.0], ["TopMetal1",  160.32, 280.0],
  ["TopMetal1",  209.52, 280.0], ["TopMetal1",  258.72, 280.0], ["TopMetal1",  307.92, 280.0], ["TopMetal1",  357.12, 280.0],
  ["TopMetal1",  406.32, 280.0], ["TopMetal1",  455.52, 280.0], ["TopMetal1",  504.72, 280.0], ["TopMetal1",  553.92, 280.0],
  ["TopMetal1",  603.12, 280.0], ["TopMetal1",  652.32, 280.0], ["TopMetal1",  701.52, 280.0], ["TopMetal1",  750.72, 280.0],
  ["TopMetal1",  799.92, 280.0], ["TopMetal1",   12.72, 340.0], ["TopMetal1",   61.92, 340.0], ["TopMetal1",  111.12, 340.0],
  ["TopMetal1",  160.32, 340.0], ["TopMetal1",  209.52, 340.0], ["TopMetal1",  258.72, 340.0], ["TopMetal1",  307.92, 340.0],
  ["TopMetal1",  357.12, 340.0], ["TopMetal1",  406.32, 340.0], ["TopMetal1",  455.52, 340.0], ["TopMetal1",  504.72, 340.0],
  ["TopMetal1",  553.92, 340.0], ["TopMetal1",  603.12, 340.0], ["TopMetal1",  652.32, 340.0], ["TopMetal1",  701.52, 340.0],
  ["TopMetal1",  750.72, 340.0], ["TopMetal1",  799.92, 340.0], ["TopMetal1",   12.72, 400.0], ["TopMetal1",   61.92, 400.0],
  ["TopMetal1",  111.12, 400.0], ["TopMetal1",  160.32, 400.0], ["TopMetal1",  209.52, 400.0], ["TopMetal1",  258.72, 400.0],
  ["TopMetal1",  307.92, 400.0], ["TopMetal1",  357.12, 400.0], ["TopMetal1",  406.32, 400.0], ["TopMetal1",  455.52, 400.0],
  ["TopMetal1",  504.72, 400.0], ["TopMetal1",  553.92, 400.0], ["TopMetal1",  603.12, 400.0], ["TopMetal1",  652.32, 400.0],
  ["TopMetal1",  701.52, 400.0], ["TopMetal1",  750.72, 400.0], ["TopMetal1",  799.92, 400.0], ["TopMetal1",   12.72, 460.0],
  ["TopMetal1",   61.92, 460.0], ["TopMetal1",  111.12, 460.0], ["TopMetal1",  160.32, 460.0], ["TopMetal1",  209.52, 460.0],
  ["TopMetal1",  258.72, 460.0], ["TopMetal1",  307.92, 460.0], ["TopMetal1",  357.12, 460.0], ["TopMetal1",  406.32, 460.0],
  ["TopMetal1",  455.52, 460.0], ["TopMetal1",  504.72, 460.0], ["TopMetal1",  553.92, 460.0], ["TopMetal1",  603.12, 460.0],
  ["TopMetal1",  652.32, 460.0], ["TopMetal1",  701.52, 460.0], ["TopMetal1",  750.72, 460.0], ["TopMetal1",  799.92, 460.0],
  ["TopMetal1",   12.72, 520.0], ["TopMetal1",   61.92, 520.0], ["TopMetal1",  111.12, 520.0], ["TopMetal1",  160.32, 520.0],
  ["TopMetal1",  209.52, 520.0], ["TopMetal1",  258.72, 520.0], ["TopMetal1",  307.92, 520.0], ["TopMetal1",  357.12, 520.0],
  ["TopMetal1",  406.32, 520.0], ["TopMetal1",  455.52, 520.0], ["TopMetal1",  504.72, 520.0], ["TopMetal1",  553.92, 520.0],
  ["TopMetal1",  603.12, 520.0], ["TopMetal1",  652.32, 520.0], ["TopMetal1",  701.52, 520.0], ["TopMetal1",  750.72, 520.0],
  ["TopMetal1",  799.92, 520.0], ["TopMetal1",   12.72, 580.0], ["TopMetal1",   61.92, 580.0], ["TopMetal1",  111.12, 580.0],
  ["TopMetal1",  160.32, 580.0], ["TopMetal1",  209.52, 580.0], ["TopMetal1",  258.72, 580.0], ["TopMetal1",  307.92, 580.0],
  ["TopMetal1",  357.12, 580.0], ["TopMetal1",  406.32, 580.0], ["TopMetal1",  455.52, 580.0], ["TopMetal1",  504.72, 580.0],
  ["TopMetal1",  553.92, 580.0], ["TopMetal1",  603.12, 580.0], ["TopMetal1",  652.32, 580.0], ["TopMetal1",  701.52, 580.0],
  ["TopMetal1",  750.72, 580.0], ["TopMetal1",  799.92, 580.0], ["TopMetal1",   12.72, 640.0], ["TopMetal1",   61.92, 640.0],
  ["TopMetal1",  111.12, 640.0], ["TopMetal1",  160.32, 640.0], ["TopMetal1",  209.52, 640.0], ["TopMetal1",  258.72, 640.0],
  ["TopMetal1",  307.92, 640.0], ["TopMetal1",  357.12, 640.0], ["TopMetal1",  406.32, 640.0], ["TopMetal1",  455.52, 640.0],
  ["TopMetal1",  504.72, 640.0], ["TopMetal1",  553.92, 640.0], ["TopMetal1",  603.12, 640.0], ["TopMetal1",  652.32, 640.0],
  ["TopMetal1",  701.52, 640.0], ["TopMetal1",  750.72, 640.0], ["TopMetal1",  799.92, 640.0], ["TopMetal1",   12.72, 700.0],
  ["TopMetal1",   61.92, 700.0], ["TopMetal1",  111.12, 700.0], ["TopMetal1",  160.32, 700.0], ["TopMetal1",  209.52, 700.0],
  ["TopMetal1",  258.72, 700.0], ["TopMetal1",  307.92, 700.0], ["TopMetal1",  357.12, 700.0], ["TopMetal1",  406.32, 700.0],
  ["TopMetal1",  455.52, 700.0], ["TopMetal1",  504.72, 700.0], ["TopMetal1",  553.92, 700.0], ["TopMetal1",  603.12, 700.0],
  ["TopMetal1",  652.32, 700.0], ["TopMetal1",  701.52, 700.0], ["TopMetal1",  750.72, 700.0], ["TopMetal1",  799.92, 700.0],
]
