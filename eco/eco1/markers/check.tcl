# Router check of the release 1.0 database, no routing
read_db $::env(MARKER_ODB)

if {$::env(MARKER_FILLER) eq "remove"} {
  remove_fillers
}

drt::check_drc -output_file $::env(MARKER_REPORT)
