# The ECO repairs against the sign-off constraints, without the stage targets.
source $::env(VD_ROOT)/flow/ihp/stage_targets.tcl
vd_stage_targets_unset

# Global routing capacity, as for the route stage (global_route_pre.tcl)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
