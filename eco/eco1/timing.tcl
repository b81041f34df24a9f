# Slack of a routed database at the slow and fast corners, with parasitics
# extracted as sign-off extracts them

read_db $::env(ECO_ODB)
set mode $::env(ECO_MODE)
set out $::env(ECO_REPORT)
set prefix [file rootname $out]

source [file join [file dirname [info script]] extract.tcl]
eco1_corners $prefix

# figures
set report [open $out w]
foreach corner {slow fast} {
  puts $report [format "%s %s setup %.4f tns %.4f hold %.4f tns %.4f" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# paths
foreach {label pattern} $::env(ECO_PATHS) {
  set pins [get_pins -quiet -hierarchical -regexp $pattern]
  if {[llength $pins] == 0} {
    close $report
    error "eco timing: $label matches no pin ($pattern)"
  }
  foreach corner {slow fast} {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set path [find_timing_paths -to $pins -corner $corner -path_delay $side]
    # A mode may leave a group untimed, as shift mode does with the gated
    # output registers.
    if {$path eq ""} {
      puts $report [format "%s %s %s %s untimed" $mode $corner $label $side]
      continue
    }
    puts $report [format "%s %s %s %s slack %.4f" $mode $corner $label $side \
      [sta::time_sta_ui [$path slack]]]
  }
}
close $report

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
    -fields {slew cap fanout} -digits 4 > $prefix.$corner.paths
}
puts "eco timing: [file tail $out] written"
