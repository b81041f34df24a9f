# Clock latency, skew, port-register spread and clock-pin slew of a built tree

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

define_corners slow typical fast
foreach vt {RVT LVT SLVT} {
  foreach {corner tag} {slow SS typical TT fast FF} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $libraries/asap7sc7p5t_$file
    }
  }
}
read_db $::env(VD_CLOCK_ODB)
source $platform/setRC.tcl

# Ports and registers are judged in functional mode, with the tree built.
set ::clock_tree_built 1
source $::env(VD_ROOT)/constraints/asap7/func.sdc
if {[info exists ::env(VD_CLOCK_SPEF)]} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(VD_CLOCK_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set out [open $::env(VD_CLOCK_REPORT) w]
set clock clk
set latencies [dict get [::clock_arrival::latencies] $clock]

# registers on port paths
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] == 0} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 10000] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port] == 0} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_cells [lsort -unique $port_cells]

puts $out [format "%-8s %9s %9s %9s %9s %7s %15s" corner "min ps" "mean ps" "max ps" "skew ps" "port" "port spread ps"]
foreach corner {slow typical fast} {
  set times {}
  set port_times {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners $corner]} {
      continue
    }
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend times $time
    if {[get_full_name [$pin instance]] in $port_cells} {
      lappend port_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread [expr {max([tcl::mathfunc::max {*}$port_times] - $mean, $mean - [tcl::mathfunc::min {*}$port_times])}]
  puts $out [format "%-8s %9.1f %9.1f %9.1f %9.1f %7d %15.1f" $corner $low $mean $high \
    [expr {$high - $low}] [llength $port_times] $spread]
}

# clock-pin slew at the typical corner
sta::set_cmd_scene [sta::find_scene typical]
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "worst clock-pin slew at typical: %.1f ps (%s)" $worst $worst_pin]
puts $out "registers on $clock: [dict size $latencies], on port paths of any clock: [llength $port_cells]"

# Port registers by group (bus index dropped), each with its offset from
# the mean at the slow corner, latest first.
set means {}
dict for {pin corners} $latencies {
  lappend means [dict get $corners slow]
}
set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
set groups [dict create]
dict for {pin corners} $latencies {
  set name [get_full_name [$pin instance]]
  if {$name in $port_cells} {
    regsub -all {\[[0-9]+\]} $name {} group
    dict lappend groups $group [expr {([dict get $corners slow] - $mean) * 1e12}]
  }
}
set rows {}
dict for {group offsets} $groups {
  lappend rows [list [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::min {*}$offsets] [llength $offsets] $group]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row latest earliest count group
  puts $out [format "  slow %+7.1f to %+7.1f ps  %3d  %s" $earliest $latest $count $group]
}
close $out
