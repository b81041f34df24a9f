# Global routing layers and capacity seen by the placer

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routability-driven placer reads these adjustments too. The tighter per-layer values of
# global routing (global_route_pre.tcl) made it inflate cells and report a quarter of the
# tiles overflowed, so the placer sees one flat margin instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
