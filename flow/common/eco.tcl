# ECO round on the routed database: repair, then incremental routing

file delete $::env(VD_ECO_REPORT)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VD_ECO_IN)
read_sdc $::env(VD_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists VD_ECO_PRE_TCL
set_propagated_clock [all_clocks]

set setup_margin $::env(VD_ECO_SETUP_MARGIN)
set hold_margin $::env(VD_ECO_HOLD_MARGIN)
set summary [open $::env(VD_ECO_REPORT).part w]

# Extracted parasitics, as the final report reads them
# Extraction drops the router's patches, so nothing is written from the
# database after it.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) eco.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc eco_slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc eco_figures {label} {
  set line [format "%-7s setup %9.4f  hold %9.4f  slew %4d  cap %4d" $label \
    [eco_slack max] [eco_slack min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts "eco: $line"
  puts $::summary $line
}

eco_extract
eco_figures before
set repair_setup [expr {[eco_slack max] < $setup_margin}]
set repair_hold [expr {[eco_slack min] < $hold_margin}]
# The fanout count crashes OpenSTA 3.1 here (CheckFanouts), so fanout is left
# to repair_design and to sign-off's electrical check.
set repair_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

if {!$repair_setup && !$repair_hold && !$repair_electrical} {
  puts $summary "nothing to repair at setup margin $setup_margin and hold margin $hold_margin"
  close $summary
  file copy -force $::env(VD_ECO_IN) $::env(VD_ECO_OUT)
  file rename -force $::env(VD_ECO_REPORT).part $::env(VD_ECO_REPORT)
  puts "eco: nothing to repair, database copied unchanged"
  exit
}

# Cell and pin snapshot of every net, to find the nets that the repair touches
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set before [eco_net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

if {$repair_electrical} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
if {$repair_hold || $repair_setup} {
  repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells move in legalization.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal net is routed again from fresh guides. Rerouting only the nets
# whose pins changed left the router with guides that no longer matched the
# kept wires ("pin not visited", then a crash in its connectivity check).
set after [eco_net_pins]
set changed 0
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed nets changed, $rerouted nets to route again"
puts $summary "nets changed: $changed, nets routed again: $rerouted"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of extraction, which drops the router's
# min-area patches.
write_db $::env(VD_ECO_OUT)
eco_extract
eco_figures after
close $summary
file rename -force $::env(VD_ECO_REPORT).part $::env(VD_ECO_REPORT)
puts "eco: repaired database written"
