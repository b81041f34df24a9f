# Global routing capacity

# Keeping Metal2 and Metal3 lightly loaded shortens detailed routing by about half, because
# the router spends most of its time on pin access there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair with every drive strength
# The platform makes repair keep each cell's footprint, and here every drive strength has its
# own, so the buf_1 fanout buffers on the ACS metric loop could not be sized up at all. They
# cost 1.2 ns of that path at sign-off.
set ::env(MATCH_CELL_FOOTPRINT) 0

# Setup target of the repairs at global route
# On the ACS metric loop, the first routed run came out 0.17 ns below the global-route
# estimate, and sign-off at maximum RC another 0.28 ns below that. Set here, the margin
# leaves the floorplan and clock-tree repairs as they were.
set ::env(SETUP_SLACK_MARGIN) 0.5

# Scan port buffers
set ::env(VD_PORT_BUFFER_CELL) sg13g2_buf_2
set ::env(VD_PORT_BUFFER_MATCH) sg13g2_buf_*
source $::env(VD_ROOT)/flow/common/port_buffers.tcl
detailed_placement
