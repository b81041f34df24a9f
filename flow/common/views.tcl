# Hand-off views of a routed block, one corner a session
#
# Run once with VIEW_CORNER empty for the LEF and the netlist, and once for
# each corner with its Liberty files. With several corners loaded the fast
# model would get the slow clock-to-output, so every corner has its own run.

read_db $::env(VIEW_ODB)
set out $::env(VIEW_OUT)
set name [[ord::get_db_block] getName]

if {$::env(VIEW_CORNER) eq ""} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog $out/$name.v
  exit
}

# timing model
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model counts latency from the clock pin, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $out/${name}_$::env(VIEW_CORNER).lib
