# ------------------------------------------------------------------
# fastroute.tcl
# Top global-route layers and capacity adjustments
# ------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells stand only in the channel and the north strip, so Metal2 and
# Metal3 keep more tracks than in the engine: Metal2 carries the engine
# buses through the gaps between banks, Metal3 the crossbar buses along
# the channel. Metal2 and Metal3 give the router four fifths of their
# tracks, the share that the crossbar's cut lines and the gaps may fill. TopMetal1 keeps all its
# tracks: a gcell holds two or three of them, and any cut rounds a
# two-track gcell down to one, which halved the climb over the banks.
set_global_routing_layer_adjustment Metal2    0.20
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.00
