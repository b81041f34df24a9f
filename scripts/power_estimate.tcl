# Power of an IHP database before routing, with a signed-off level's workload activity (OpenROAD)
#
# For judging a stage before detailed routing: the database's parasitics are
# estimated from placement (or from global routing with VD_PE_GRT=1), at the
# typical corner, and the activity is the one that sign-off annotated for the
# given level from its workload run. Pins of the database that the level's
# netlist does not have (new buffers) get the timer's propagated activity, so
# the figure is an estimate, not sign-off's. It prints the total and the clock
# tree's share by master.
#
#   VD_PE_ODB=DB VD_PE_ACTIVITY=build/signoff/vd_ihp_eco1 openroad -no_init -exit scripts/power_estimate.tcl

set odb $::env(VD_PE_ODB)
set level $::env(VD_PE_ACTIVITY)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [list $odb $level/activity/activity.tcl $level/power/ports.sdc] {
  if {![file exists $file]} { error "power_estimate: missing $file" }
}
suppress_message STA 1212
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $odb
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $platform/setRC.tcl
read_sdc $::env(VD_PE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VD_PE_GRT)] && $::env(VD_PE_GRT)} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source $level/power/ports.sdc
namespace eval ::so {}
source $level/activity/activity.tcl

set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set clock 0.0
array set by_master {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} continue
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  set value [lindex [sta::instance_power $inst $scene] 3]
  set master [get_property $inst ref_name]
  set clock [expr {$clock + $value}]
  if {![info exists by_master($master)]} { set by_master($master) {0 0.0} }
  lassign $by_master($master) count sum
  set by_master($master) [list [incr count] [expr {$sum + $value}]]
}
set registers 0.0
foreach inst [all_registers -cells] {
  set registers [expr {$registers + [lindex [sta::instance_power $inst $scene] 3]}]
}
puts [format "power_estimate: total %.3f mW, clock tree %.3f mW, registers %.3f mW, rest %.3f mW" \
        [expr {$total * 1e3}] [expr {$clock * 1e3}] [expr {$registers * 1e3}] [expr {($total - $clock - $registers) * 1e3}]]
foreach master [lsort [array names by_master]] {
  lassign $by_master($master) count sum
  puts [format "power_estimate:   %-20s %5d cells %8.3f mW" $master $count [expr {$sum * 1e3}]]
}
