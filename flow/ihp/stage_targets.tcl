# Stage balance targets for the repairs (flow only)
#
# The feed-forward stages must have worst setup paths within 15% of the period
# of one another at the slow corner (0.893 ns). On the clock tree of RTL
# a68bfc1, scripts/stage_balance.py measured BMU 3 at 3.35 ns, BMU 2 at
# 4.60 ns, finder 1 at 4.47 ns, rebuild at 4.39 ns and error at 4.27 ns. With
# 0.6 to 0.8 ns of setup slack against the period, repair leaves the long
# stages as synthesis made them, so the spread stayed at 1.25 ns.
#
# These maximum delays, from any register to the registers that end a
# feed-forward stage, make repair shorten the long stages to at most
# 4.0 ns of data path, which leaves 0.65 ns to the shortest stage and about
# 0.25 ns for what routing adds to the long stages more than to the short. -ignore_clock_latency measures them as the
# stage balance does, from the launching clock pin. They only tighten the
# period, so they relax nothing. Sign-off reads constraints/ihp/func.sdc,
# which does not hold them; the flow's own slack reports at later stages count
# them, since each stage writes them into its SDC, up to the final stage, whose
# report and SDC (final_pre.tcl) and the ECO stage drop them again.
#
# The patterns are those of the feed-forward groups in scripts/stage_balance.py.

set ::vd_stage_target 4.0
set ::vd_stage_patterns {
  {(^|\.)bmu1_}
  {(^|\.)bmu2_}
  {(^|\.)bmu3_}
  {(^|\.)finder1_}
  {(^|\.)finder2_}
  {(^|\.)select_}
  {(^|\.)rebuild_}
  {(^|\.)u_(shallow|mid|deep)\.out_}
}

# Registers that end a feed-forward stage
proc vd_stage_ends {} {
  set ends {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $::vd_stage_patterns {
      if {[regexp $pattern $name]} {
        lappend ends $cell
        break
      }
    }
  }
  if {![llength $ends]} {
    error "stage_targets: no register ends a feed-forward stage"
  }
  return $ends
}

proc vd_stage_targets_set {} {
  set ends [vd_stage_ends]
  set_max_delay $::vd_stage_target -ignore_clock_latency -from [all_registers -clock_pins] -to $ends
  puts "stage_targets: [llength $ends] stage registers at most $::vd_stage_target ns"
}

# Drops the targets again, and fails if the constraints still hold a maximum
# delay of the target's value afterwards.
proc vd_stage_targets_unset {} {
  set ends [vd_stage_ends]
  unset_path_exceptions -from [all_registers -clock_pins] -to $ends
  set probe [file join $::env(OBJECTS_DIR) stage_targets_probe.sdc]
  write_sdc -no_timestamp $probe
  set handle [open $probe]
  set text [read $handle]
  close $handle
  file delete $probe
  regsub -all {\\\n} $text " " text
  set left [regexp -all -line "^set_max_delay .* [format %.4f $::vd_stage_target]\\s*\$" $text]
  if {$left} {
    error "stage_targets: $left maximum delays of $::vd_stage_target ns are still set after the unset"
  }
  puts "stage_targets: dropped from [llength $ends] stage registers"
}
