# Buffers on the scan ports

# Placement buffers the ports before the scan chains are stitched to them, so a chain's first
# and last flop meet their ports directly. Each such port gets a buffer at its pin, which
# detailed placement then moves into the nearest free site.
# insert_buffer crashes without explicit names.
#
# VD_PORT_BUFFER_CELL names the buffer, and VD_PORT_BUFFER_MATCH the masters that
# count as a port buffer already (the kit's plain buffers).
set buffer_cell $::env(VD_PORT_BUFFER_CELL)
set buffer_match $::env(VD_PORT_BUFFER_MATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match $buffer_match [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name scan_port_buffer$count -net_name scan_port_net$count
  } else {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins [sta::get_port_pin [get_ports [$bterm getName]]] -location $location \
      -buffer_name scan_port_buffer$count -net_name scan_port_net$count
  }
  incr count
  utl::info FLW 951 "Buffered [$bterm getName]."
}
utl::info FLW 952 "Buffered $count scan ports."
