# ------------------------------------------------------------------
# me_engine.limits.toml
# Sign-off limits of the correlation engine partition
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 52% utilization at the floorplan with scan
# flops (820.32 x 805.14 um)
[[goal]]
figure = "die_area_um2"
max = 661000
