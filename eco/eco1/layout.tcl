# ECO 1 on the release 1.0 routed database: new cells in free sites,
# incremental routing, fill. The routed database is ECO1_ROUTED.odb in the
# results folder; repair.tcl takes it from there to 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
read_sdc $::env(ECO1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists ECO1_PRE_TCL
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set summary [open $::env(ECO1_REPORT).part w]
proc note {line} {
  puts "eco1: $line"
  puts $::summary $line
}

# start snapshot
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
note "start: [dict size $start_cells] cells other than filler"

# edits
# Each edit script appends the nets whose pins it changed to ::eco_changed_nets
# and its new cells to ::eco_new_insts.
set ::eco_changed_nets {}
set ::eco_new_insts {}
set ::acs_split_spef $::env(ECO1_SPEF)
remove_fillers
global_route -start_incremental
foreach script $::env(ECO1_EDITS) {
  source $script
}
set new_count [llength $::eco_new_insts]
note "cells added: $new_count"

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# No start cell may move, change or disappear.
set moved 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    note "removed: $name"
    incr moved
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {$now ne $record} {
    note "changed: $name from $record to $now"
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved start cells moved, changed or were removed"
}

# The new cells' neighbours keep their pins, so only the nets that the edits
# touched lose their wires.
foreach inst $::eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_changed_nets [$net getName]
    }
  }
}
# Nets that the router named with DRT-1231 in an earlier run of the same
# database lose their wires from the start, which saves a router round.
set reroute [open $::env(ECO1_REROUTE)]
foreach line [split [read $reroute] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend ::eco_changed_nets $line
  }
}
close $reroute

# With ECO1_ROUTE = all, every signal net loses its wire and is routed again
# on its kept guide, for a kit where the incremental route does not close.
if {$::env(ECO1_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend ::eco_changed_nets [$net getName]
    }
  }
} elseif {$::env(ECO1_ROUTE) ne "touched"} {
  error "eco1: ECO1_ROUTE is $::env(ECO1_ROUTE), not touched or all"
}
set ::eco_changed_nets [lsort -unique $::eco_changed_nets]
global_connect
write_db $results/5_1_eco1_place.odb

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco1: net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set destroyed [destroy_wires $::eco_changed_nets]
note "nets touched: [llength $::eco_changed_nets], wires removed: $destroyed"
global_route -end_incremental

# detailed routing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco1_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A routed block can stop the router with DRT-1231 on a pin that has no
# access point, on a net that the ECO did not touch. That net loses its wire
# too and the router runs again. The pin is only named in the log.
proc route_round {route_args} {
  for {set round 1} {$round <= 4} {incr round} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$round == 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open $::env(ECO1_LOG)]
    set text [read $log]
    close $log
    set names {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco1: instance of pin $pin not found"
      }
      lappend names [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "eco1: DRT-1231 without a pin in $::env(ECO1_LOG)"
    }
    note "router round $round: DRT-1231, wires removed from [llength $names] more nets: $names"
    lappend ::eco_changed_nets {*}$names
    destroy_wires $names
  }
}

route_round $route_args
if {[repair_antennas]} {
  route_round $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco1_antennas.log
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/$::env(ECO1_ROUTED).odb
file copy -force $::env(ECO1_START_SDC) $results/$::env(ECO1_ROUTED).sdc
close $summary
file rename -force $::env(ECO1_REPORT).part $::env(ECO1_REPORT)
puts "eco1: routed database written"
