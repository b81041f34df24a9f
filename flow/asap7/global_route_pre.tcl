# Before global routing on ASAP7: buffers on the scan ports

# The chains are stitched to the scan ports after placement has buffered the
# other ports, so each scan_out port meets the last flop of its chain directly.
# The shared script puts a buffer at each bare scan port, and detailed
# placement moves it into the nearest free site.
set ::env(VD_PORT_BUFFER_CELL) BUFx2_ASAP7_75t_R
set ::env(VD_PORT_BUFFER_MATCH) BUF*_ASAP7_75t_*
source $::env(VD_ROOT)/flow/common/port_buffers.tcl
detailed_placement
check_placement -verbose
