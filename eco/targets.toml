# ------------------------------------------------------------------
# targets.toml
# Release 1.5 ECO targets by level
# ------------------------------------------------------------------

# Net counts for the 2% bound are those of release 1.4's final DEFs:
# engine 15,468 (118 MHz) and 15,611 (133 MHz), top 38,494 and 42,717.
# Power bounds are release 1.4's sign-off figures plus 1.0 mW. A target
# marked missed is recorded without its bound, and its row in
# signoff/pending gives the figure and the attempts.

[me_engine]
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of the tie rule on release 1.4's routed engine"

[[me_engine.goal]]
why    = "At most 400 cells added, repair included"
figure = "cells_added"
max    = 400

[[me_engine.goal]]
why    = "At most 2% of the engine's nets routed again"
figure = "nets_rerouted"
max    = { 118 = 309, 133 = 312 }

[[me_engine.goal]]
why    = "Workload power at most 1.0 mW above release 1.4's"
figure = "power_mw"
max    = { 118 = 20.422, 133 = 23.008 }

[me_top]
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of the tie rule on release 1.4's routed top"

[[me_top.goal]]
why    = "At most 800 cells added, repair included"
figure = "cells_added"
max    = 800

[[me_top.goal]]
why    = "At most 2% of the top's nets routed again"
figure = "nets_rerouted"
max    = { 118 = 769, 133 = 854 }
missed = true

[[me_top.goal]]
why    = "Workload power at most 1.0 mW above release 1.4's"
figure = "power_mw"
max    = { 118 = 175.419, 133 = 200.759 }
