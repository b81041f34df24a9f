# SDF of one corner for scripts/scan_shift.py, one corner a session

read_db $::env(SCAN_ODB)
if {$::env(SCAN_NETLIST) ne ""} {
  write_verilog $::env(SCAN_NETLIST)
}

# parasitics
if {$::env(SCAN_SPEF) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SCAN_RULES)
  set factor $::env(SCAN_CAPACITANCE)
  if {$factor != 1.0} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
  }
  write_spef $::env(SCAN_EXTRACTED)
  set spef $::env(SCAN_EXTRACTED)
} else {
  set spef $::env(SCAN_SPEF)
}

# timing
suppress_message STA 1212
foreach library $::env(SCAN_LIBERTY) {
  read_liberty $library
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# The bench drives scan_en. Held at 1 by case analysis, it would also disable the
# clock arc of the ASAP7 clock gates, and no path would reach the gated flops.
unset_case_analysis [get_ports scan_en]
unset_timing_derate
write_sdf -no_timestamp -digits 6 $::env(SCAN_SDF)

# figures for the bench, in ns
set to_ns [expr {[sta::unit_scale time] * 1e9}]
foreach clock {clk ring_clk} {
  puts "SCAN_STA period $clock [expr {[get_property [get_clocks $clock] period] * $to_ns}]"
}
foreach port [get_ports scan_out*] {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay $::env(SCAN_DELAY)] {
      puts "SCAN_STA arrival [get_full_name $port] $edge [expr {[$end data_arrival_time] * 1e9}]"
    }
  }
}
