# Slack of a routed database at the slow and fast corners, with parasitics
# extracted as sign-off extracts them

read_db $::env(ECO_ODB)
set kit $::env(ECO_KIT)
set mode $::env(ECO_MODE)
set out $::env(ECO_REPORT)
set prefix [file rootname $out]

# corners
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBERTY) {
  read_liberty -corner fast $library
}

# Via resistances as sign-off sets them ahead of extraction, in ohms per cut
if {$kit eq "asap7"} {
  set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  set factors {slow 1.0 fast 1.0}
} else {
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set factors {slow 1.12 fast 0.88}
}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# IHP's rules are nominal, so each corner scales every capacitance. The second
# adjust_rc works on the first one's result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
set applied 1.0
dict for {corner factor} $factors {
  set step [expr {$factor / $applied}]
  if {$step != 1.0} {
    adjust_rc -cc_factor $step -gndc_factor $step
  }
  set applied $factor
  write_spef $prefix.$corner.spef
}
dict for {corner factor} $factors {
  read_spef -corner $corner $prefix.$corner.spef
  if {![info exists ::env(ECO_KEEP_SPEF)]} {
    file delete $prefix.$corner.spef
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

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
