# Worst slack at every data port, for the flat block or its timing model (sta -no_init -exit)

# design
suppress_msg 1212
# A model with an early twin: the late one for max paths, the early one for
# min paths, as the parent reads them.
set early [expr {[info exists ::env(PORT_LIBERTY_MIN)] ? $::env(PORT_LIBERTY_MIN) : ""}]
foreach library $::env(PORT_LIBERTY) {
  if {$early eq ""} {
    read_liberty $library
  } else {
    read_liberty -max $library
  }
}
foreach library $early {
  read_liberty -min $library
}
foreach netlist $::env(PORT_NETLIST) {
  read_verilog $netlist
}
link_design $::env(PORT_TOP)

# Drivers without parasitics are only allowed on nets that nothing loads,
# such as the clock tree's dummy loads.
if {$::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set loaded 0
  foreach line [split $unannotated "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$driver eq "" || $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  puts "UNANNOTATED $loaded"
}

# Port delays count from the clock pin here, as the model's arcs do, so the
# tree flag is set only after the SDC. Against the mean register arrival the
# flat figures would move by that latency and the model's would not.
read_sdc $::env(PORT_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# One line for each port and check: the worst slack and the period of its
# clock, both in ps.
proc worst_slack {direction port side} {
  set paths [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none none"
  }
  set path [lindex $paths 0]
  set clock [get_property $path endpoint_clock]
  set period [expr {$clock eq "" ? 0.0 : [get_property $clock period]}]
  set slack [get_property $path slack]
  return [format "%.3f %.3f" [expr {[sta::time_ui_sta $slack] * 1e12}] [expr {[sta::time_ui_sta $period] * 1e12}]]
}

foreach port [get_ports -filter "direction == input"] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set name [get_full_name $port]
  puts "SLACK $name setup [worst_slack from $port max]"
  puts "SLACK $name hold [worst_slack from $port min]"
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  puts "SLACK $name max [worst_slack to $port max]"
  puts "SLACK $name min [worst_slack to $port min]"
}
