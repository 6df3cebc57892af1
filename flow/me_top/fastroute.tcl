# ------------------------------------------------------------------
# fastroute.tcl
# Top global-route layers and capacity adjustments
# ------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells stand only in the channel and the north strip, so the router
# gets more of each layer than in the engine: Metal2 and Metal4 carry
# the engine buses through the gaps between banks, Metal3 and Metal5
# the crossbar buses along the channel. TopMetal1 keeps all its tracks,
# because a gcell holds two or three of them and any cut rounds a
# two-track gcell down to one.
set_global_routing_layer_adjustment Metal2    0.10
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.00
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.00
