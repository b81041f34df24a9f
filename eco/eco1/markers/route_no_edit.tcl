# The ECO's route on the release 1.0 database with no edit
read_db $::env(MARKER_ODB)
remove_fillers

# Dropping the clock nets' non-default rule tells whether the markers come from it.
if {$::env(MARKER_NDR) eq "drop"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

global_route -start_incremental
global_route -end_incremental

# An end iteration of 0 runs the first pass only.
detailed_route -output_drc $::env(MARKER_REPORT) -verbose 1 -or_seed 1 -droute_end_iter 0

if {$::env(MARKER_DEF) ne ""} {
  write_def $::env(MARKER_DEF)
}
