# Power breakdown inputs and priced what-ifs on a signed-off database (OpenROAD)
#
# Reads what sign-off's power check used for a level: its exported database, its
# typical-corner SPEF, its port loads and the activity that it annotated from the
# workload (build/signoff/LEVEL/{layout,parasitics,power,activity}). It computes
# nothing that sign-off judges; it writes the inputs of scripts/power_breakdown.py:
#
#   conn.tsv    instance, master, pin, direction, net (every cell but fill and taps)
#   nets.tsv    net, pin capacitance, wire capacitance (pF, typical)
#   regclk.tsv  register, internal, switching, leakage (W) with every register pin
#               but the clock held still: the clock pins' own power
#   whatif.tsv  what-if, cells changed, total power (W) after the change, undone after
#   masters.tsv master, area (um2)
#
# Each what-if swaps masters (or removes cells) on the routed wires, so it prices a
# lever before any implementation: the wires, the activity and the placement stay.
#
#   VD_PB_SIGNOFF=build/signoff/vd_ihp_eco1 VD_PB_OUT=DIR openroad -no_init -exit scripts/power_whatif.tcl

set signoff $::env(VD_PB_SIGNOFF)
set out $::env(VD_PB_OUT)
set lib [expr {[info exists ::env(VD_PB_LIB)] ? $::env(VD_PB_LIB) :
               "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"}]
set spef $signoff/parasitics/typ_1p20V_25C.spef
foreach file [list $lib $signoff/layout/final.odb $spef $signoff/power/ports.sdc \
                  $signoff/activity/activity.tcl $signoff/power/instances.tsv] {
  if {![file exists $file]} { error "power_whatif: missing $file" }
}
file mkdir $out

suppress_message STA 1212
read_liberty $lib
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
set scene [sta::cmd_scene]

proc total {} { return [lindex [sta::design_power $::scene] 3] }
set base [total]
puts [format "power_whatif: total %.4f mW" [expr {$base * 1e3}]]

# connectivity, from the database
set block [ord::get_db_block]
set channel [open $out/conn.tsv w]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} continue
  set master [[$inst getMaster] getName]
  if {[string match *fill* $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $channel [join [list [$inst getName] $master [[$iterm getMTerm] getName] \
                            [$iterm getIoType] [$net getName]] \t]
  }
}
close $channel

# master areas (um2)
set channel [open $out/masters.tsv w]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $channel [join [list [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \t]
  }
}
close $channel

# net capacitances, from the timer with the SPEF
set channel [open $out/nets.tsv w]
foreach net [get_nets -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $net]]
  puts $channel [join [list $name [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] \t]
}
close $channel

# what-ifs: each applies a change, reads the total, and undoes it
set channel [open $out/whatif.tsv w]
puts $channel "whatif\tcells\ttotal_w"
puts $channel "baseline\t0\t$base"
proc whatif {name swaps} {
  set undo {}
  foreach {inst master} $swaps {
    lappend undo $inst [get_property $inst ref_name]
    replace_cell $inst $master
  }
  set value [total]
  foreach {inst master} $undo { replace_cell $inst $master }
  puts $::channel "$name\t[expr {[llength $swaps] / 2}]\t$value"
  puts [format "power_whatif: %-40s %5d cells  %.4f mW (%+.4f)" $name [expr {[llength $swaps] / 2}] \
          [expr {$value * 1e3}] [expr {($value - $::base) * 1e3}]]
  flush $::channel
}

# Clock-tree cells: every cell that sign-off's power check put in its clock group
set clock_cells {}
set log [open $signoff/power/clocks.log]
while {[gets $log line] >= 0} {
  if {[lindex $line 0] eq "GROUP" && [lindex $line 1] eq "clock"} { lappend clock_cells [lindex $line 2] }
}
close $log
if {![llength $clock_cells]} { error "power_whatif: no clock group in $signoff/power/clocks.log" }

set leaves {}
set trunk {}
set loads {}
foreach name [lsort -unique $clock_cells] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {[string match clkload* $name]} { lappend loads $inst; continue }
  if {$master ne "sg13g2_buf_16"} continue
  if {[string match clkbuf_leaf_* $name]} { lappend leaves $inst } else { lappend trunk $inst }
}
proc swaps {insts master} { set list {}; foreach inst $insts { lappend list $inst $master }; return $list }

foreach size {8 4 2} {
  whatif "clock_leaves_buf_$size" [swaps $leaves sg13g2_buf_$size]
}
foreach size {8 4} {
  whatif "clock_trunk_buf_$size" [swaps $trunk sg13g2_buf_$size]
}
whatif "clock_leaves_buf_4_trunk_buf_8" [concat [swaps $leaves sg13g2_buf_4] [swaps $trunk sg13g2_buf_8]]
whatif "clock_leaves_buf_4_trunk_buf_4" [concat [swaps $leaves sg13g2_buf_4] [swaps $trunk sg13g2_buf_4]]

# dummy loads that the tree builder hung on its leaves, taken out
set undo {}
foreach inst $loads {
  set pin [get_pins -of_objects $inst -filter "direction == input"]
  set net [get_nets -of_objects $pin]
  lappend undo $inst $pin $net
  disconnect_pin $net $pin
}
set value [total]
puts $channel "clock_dummy_loads_removed\t[llength $loads]\t$value"
puts [format "power_whatif: %-40s %5d cells  %.4f mW (%+.4f)" clock_dummy_loads_removed [llength $loads] \
        [expr {$value * 1e3}] [expr {($value - $base) * 1e3}]]
foreach {inst pin net} $undo { connect_pin $net $pin }

# registers of drive 2 at drive 1
set twos {}
foreach inst [all_registers -cells] {
  if {[get_property $inst ref_name] eq "sg13g2_sdfrbpq_2"} { lappend twos $inst sg13g2_sdfrbpq_1 }
}
whatif "registers_drive_1" $twos

# Synthesized logic and repair buffers at drive 1 where the kit has one: upper bounds, since
# timing would not allow all of it
set logic {}
set repair {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {^(sg13g2_.*)_([248])$} $master -> stem size]} continue
  if {[llength [get_lib_cells -quiet ${stem}_1]] == 0} continue
  if {[lsearch -exact $clock_cells $name] >= 0} continue
  if {[regexp {^(place|rebuffer|fanout|split|wire|hold)\d} $name]} {
    lappend repair $inst ${stem}_1
  } elseif {[string index $name 0] eq "_"} {
    lappend logic $inst ${stem}_1
  }
}
whatif "logic_drive_1_bound" $logic
whatif "repair_buffers_drive_1_bound" $repair

# The clock pins' own power: every register pin but the clock still
foreach inst [all_registers -cells] {
  foreach pin [get_pins -of_objects $inst] {
    # The duty is the annotated one, read from the table: asking the timer for a pin's
    # activity after each change would propagate the whole design every time.
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[get_property $pin lib_pin_name] ne "CLK" && [info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
  }
}
# one pass over the design brings every activity up to date before the cells are read
puts [format "power_whatif: %-40s %5d cells  %.4f mW" registers_clock_only [llength [all_registers -cells]] [expr {[total] * 1e3}]]
set channel [open $out/regclk.tsv w]
foreach inst [all_registers -cells] {
  puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $channel
puts "power_whatif: done"
