# Global routing capacity

# Keeping Metal2 and Metal3 lightly loaded shortens detailed routing by about half, because
# the router spends most of its time on pin access there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
