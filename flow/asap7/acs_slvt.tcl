# ACS add-compare-select in SLVT, right after synthesis

# The loop from the path metrics back to themselves is one clock by
# definition, so it gets the fastest flavour from the start. Its gates are
# those in the fan-out of the metric registers and in their fan-in at once.
# Synthesis maps to RVT and LVT only, and the rest of the design gets SLVT
# only where timing repair names a path.
set metric_registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_acs\.gen_state\[\d+\]\.u_state\.acs_metric\[\d+\]} [get_full_name $cell]]} {
    lappend metric_registers $cell
  }
}
if {![llength $metric_registers]} {
  utl::error FLW 950 "No ACS metric registers found."
}

set outputs [get_pins -of_objects $metric_registers -filter "direction == output"]
set data_inputs [get_pins -of_objects $metric_registers -filter "lib_pin_name == D"]
set loop {}
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
foreach cell [get_fanout -from $outputs -flat -only_cells] {
  set in_fanout([get_full_name $cell]) 1
}
foreach cell [get_fanin -to $data_inputs -flat -only_cells] {
  set name [get_full_name $cell]
  if {[info exists in_fanout($name)] && ![info exists register($name)]} {
    lappend loop $name
  }
}

# swap by footprint
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0
foreach name $loop {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
    incr kept
    continue
  }
  set target [$db findMaster $faster]
  if {$target eq "NULL"} {
    utl::error FLW 951 "No SLVT master $faster for $name."
  }
  $inst swapMaster $target
  incr swapped
}
utl::info FLW 952 [format "ACS loop: %d metric registers, %d gates, %d swapped to SLVT, %d already SLVT or without a flavour." \
  [llength $metric_registers] [llength $loop] $swapped $kept]
