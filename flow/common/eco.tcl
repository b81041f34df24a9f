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

# The releases route every signal net again from fresh guides. Rerouting only
# the nets whose pins changed left the release router with guides that no
# longer matched the kept wires ("pin not visited", then a crash in its
# connectivity check). The 1.2 GHz grade routes only those nets
# (VD_ECO_ROUTE = touched).
set route_mode [expr {[info exists ::env(VD_ECO_ROUTE)] ? $::env(VD_ECO_ROUTE) : "all"}]
if {$route_mode ni {all touched}} {
  error "eco: VD_ECO_ROUTE is $route_mode, not all or touched"
}

# Extracted parasitics, as the final report reads them
# Extraction drops the router's min-area patches from the wires in memory, so
# nothing is written from the database after it. An incremental route keeps
# most wires, so there the routed database is extracted in a session of its
# own (separate = 1).
#
# By default the flow's extraction: one SPEF for every corner. With
# VD_ECO_CORNER_FACTORS ("slow 1.12 fast 0.88") the extraction is sign-off's
# for IHP, whose rules are nominal: the via resistances of
# VD_ECO_CUT_RESISTANCE (layer and ohms per cut) are set first, and each
# corner gets its own SPEF with every capacitance scaled by its factor (the
# second adjust_rc works on the first one's result), as eco/eco1/extract.tcl
# does.
proc eco_extract_commands {spef} {
  set commands {}
  if {[info exists ::env(VD_ECO_CUT_RESISTANCE)]} {
    foreach {layer ohms} $::env(VD_ECO_CUT_RESISTANCE) {
      lappend commands "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
  }
  lappend commands "define_process_corner -ext_model_index 0 X"
  lappend commands "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  if {[info exists ::env(VD_ECO_CORNER_FACTORS)]} {
    set applied 1.0
    foreach {corner factor} $::env(VD_ECO_CORNER_FACTORS) {
      set step [expr {$factor / $applied}]
      if {$step != 1.0} {
        lappend commands "adjust_rc -cc_factor $step -gndc_factor $step"
      }
      set applied $factor
      lappend commands "write_spef $spef.$corner"
    }
  } else {
    lappend commands "write_spef $spef"
  }
  return $commands
}

proc eco_extract {{separate 0}} {
  set spef [file join $::env(OBJECTS_DIR) eco.spef]
  set commands [eco_extract_commands $spef]
  if {$separate} {
    set script [file join $::env(OBJECTS_DIR) eco_extract.tcl]
    set channel [open $script w]
    puts $channel "read_db $::env(VD_ECO_IN)"
    foreach command $commands {
      puts $channel $command
    }
    close $channel
    exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
    file delete $script
  } else {
    foreach command $commands {
      uplevel #0 $command
    }
  }
  if {[info exists ::env(VD_ECO_CORNER_FACTORS)]} {
    foreach {corner factor} $::env(VD_ECO_CORNER_FACTORS) {
      read_spef -corner $corner $spef.$corner
      file delete $spef.$corner
    }
  } else {
    read_spef $spef
    file delete $spef
  }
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

eco_extract [expr {$route_mode eq "touched"}]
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

# nets to route again
set after [eco_net_pins]
set changed 0
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
  if {$touched} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ($touched || $route_mode eq "all")} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $changed nets changed, $rerouted nets to route again"
puts $summary "nets changed: $changed, nets routed again: $rerouted"

global_route -end_incremental

# The router reads the tapered pin ends of the clock nets back as wires of
# their non-default rule, and reports them against the rails and their
# neighbours although they keep the kit's spacing (record eco1, router
# markers). For an incremental route the rule is taken off and put back
# afterwards, so the clock wires keep their geometry.
set lifted {}
if {$route_mode eq "touched"} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend lifted $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: non-default rule lifted from [expr {[llength $lifted] / 2}] nets"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# On a routed database the router can stop with DRT-1231, a pin without an
# access point on a net that the ECO did not touch. In an incremental route
# that net loses its wire too and the router runs again. The pin is named
# only in the log.
proc eco_route {route_args} {
  for {set round 1} {$round <= 4} {incr round} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$::route_mode ne "touched" || $round == 4 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open [file join $::env(LOG_DIR) 5_4_eco.log]]
    set text [read $log]
    close $log
    set names {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: instance of pin $pin not found"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend names [$net getName]
      }
    }
    if {![llength $names]} {
      error "eco: DRT-1231 with no new net to route again"
    }
    puts "eco: router round $round stopped with DRT-1231, wires removed from [llength $names] more nets: $names"
    puts $::summary "router round $round: DRT-1231, nets routed again: $names"
  }
}

# Markers left by an incremental route
proc eco_markers {} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set text [read $report]
  close $report
  return [regexp -all {violation type:} $text]
}

eco_route $route_args

# The router leaves some markers of an incremental route alone through every
# later pass (148 on asap7-1g2-1, none of them cleared by routing the nets
# that they name again), so the stage fails on any marker left.
if {$route_mode eq "touched"} {
  set count [eco_markers]
  if {$count > 0} {
    error "eco: $count router markers left by the incremental route"
  }
}
if {[repair_antennas]} {
  eco_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
foreach {net rule} $lifted {
  $net setNonDefaultRule $rule
}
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
