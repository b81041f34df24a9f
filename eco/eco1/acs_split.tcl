# Load split of the critical compare gates in the ACS loop

# The gates are picked by the loads, slews and slacks that the timer holds at
# the slow corner, so the liberty and the SDC must be in when this is sourced,
# and the parasitics too unless acs_split_spef names a SPEF to read. Loads are
# in fF, slews, slacks and gains in ps.
foreach {name value} {
  acs_split_registers {u_acs.*.acs_decision\[*}
  acs_split_gates {(?i)xn?or}
  acs_split_min_load 50.0
  acs_split_min_slew 600.0
  acs_split_max_slack 300.0
  acs_split_min_gain 150.0
  acs_split_corner slow
  acs_split_spef {}
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
foreach name {eco_changed_nets eco_new_insts acs_split_clones} {
  if {![info exists ::$name]} {
    set ::$name {}
  }
}

# Nearest origin for a cell of the given width over free sites of one row, as
# {x y orient covered}, where covered lists the free items under the cell
proc acs_split_site {x y width} {
  set best {}
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set distance_y [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $y)}]
    if {$distance_y >= $best_distance || ![dict exists $::acs_split_free $row_y]} {
      continue
    }
    set step [[$row getSite] getWidth]
    set runs {}
    foreach item [dict get $::acs_split_free $row_y] {
      if {[llength $runs] && [lindex $item 1] == [lindex $runs end end 2]} {
        lset runs end end+1 $item
      } else {
        lappend runs [list $item]
      }
    }
    foreach run $runs {
      set start [lindex $run 0 1]
      set end [lindex $run end 2]
      set origin [expr {$row_x + $step * round(($x - $width / 2.0 - $row_x) / double($step))}]
      set origin [expr {max($origin, $row_x + $step * int(ceil(($start - $row_x) / double($step))))}]
      set origin [expr {min($origin, $end - $width)}]
      set distance [expr {abs($origin + $width / 2.0 - $x) + $distance_y}]
      if {$origin >= $start && ($origin - $row_x) % $step == 0 && $distance < $best_distance} {
        set covered {}
        foreach item $run {
          if {[lindex $item 2] > $origin && [lindex $item 1] < $origin + $width} {
            lappend covered $item
          }
        }
        set best_distance $distance
        set best [list $origin $row_y [$row getOrient] $covered]
      }
    }
  }
  return $best
}

# Half perimeter around {slack iterm x y capacitance} items
proc acs_split_span {items} {
  set xs [lmap item $items { lindex $item 2 }]
  set ys [lmap item $items { lindex $item 3 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set block [ord::get_db_block]
set scene [expr {[sta::find_scene $::acs_split_corner] eq "NULL" ? [sta::cmd_scene] : $::acs_split_corner}]
if {[llength [all_clocks]] == 0} {
  error "acs_split: no clock is defined, read the SDC first"
}
if {$::acs_split_spef ne ""} {
  read_spef -corner $scene $::acs_split_spef
}

# Free sites by row, as {filler left right} items
# Fillers give way to new cells. Where they have been removed already, every
# empty site outside the placement blockages is free, and the item has no
# filler.
set ::acs_split_free [dict create]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_SPACER"} {
    set box [$instance getBBox]
    dict lappend ::acs_split_free [$box yMin] [list $instance [$box xMin] [$box xMax]]
  }
}
if {[dict size $::acs_split_free] == 0} {
  set taken [dict create]
  set boxes [lmap instance [$block getInsts] { $instance getBBox }]
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach box $boxes {
    set first [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]
    for {set row_y $first} {$row_y < [$box yMax]} {incr row_y $height} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {row_y row} $rows {
    set left [lindex [$row getOrigin] 0]
    set right [expr {$left + [$row getSiteCount] * [[$row getSite] getWidth]}]
    set intervals [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    foreach interval [concat $intervals [list [list $right $right]]] {
      lassign $interval from to
      if {$from > $left} {
        dict lappend ::acs_split_free $row_y [list {} $left [expr {min($from, $right)}]]
      }
      set left [expr {max($left, $to)}]
    }
  }
}
dict for {row_y items} $::acs_split_free {
  dict set ::acs_split_free $row_y [lsort -integer -index 1 $items]
}

# Compare gates
# A compare gate is an XOR or XNOR that reaches a decision register through
# other gates only. The synthesized compares mostly end in carry logic, so
# this takes in the last sum gates of every compare.
set queue {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isSequential] &&
      [string match $::acs_split_registers [string map {\\ {}} [$instance getName]]]} {
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
if {[llength $queue] == 0} {
  error "acs_split: no register matches $::acs_split_registers"
}
set visited [dict create]
set compare_gates {}
for {set next 0} {$next < [llength $queue]} {incr next} {
  foreach iterm [[lindex $queue $next] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[dict exists $visited $driver] || [[$driver getMaster] isSequential]} {
      continue
    }
    dict set visited $driver 1
    if {[regexp $::acs_split_gates [[$driver getMaster] getName]]} {
      lappend compare_gates $driver
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {[llength $compare_gates] == 0} {
  error "acs_split: no compare gate drives the registers $::acs_split_registers"
}

# Loaded and critical ones, worst first
set wire_total 0.0
set loaded {}
foreach gate $compare_gates {
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set timing_net [get_nets -of_objects $pin]
    set wire_total [expr {$wire_total + [$timing_net wire_capacitance $scene max]}]
    set load [expr {[$timing_net capacitance $scene max] * 1e15}]
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
    if {($load > $::acs_split_min_load || $slew > $::acs_split_min_slew) && $slack < $::acs_split_max_slack} {
      lappend loaded [list $gate $iterm $slack $load $slew]
    }
  }
}
if {$wire_total == 0.0} {
  error "acs_split: the compare nets have no wire capacitance, read or extract the parasitics first"
}
puts [format "acs_split: %d compare gates, %d above %.0f fF or %.0f ps with less than %.0f ps of slack" \
  [llength $compare_gates] [llength $loaded] $::acs_split_min_load $::acs_split_min_slew $::acs_split_max_slack]

foreach entry [lsort -real -index 2 $loaded] {
  lassign $entry gate output slack load slew
  set gate_name [$gate getName]
  set net [$output getNet]
  set timing_net [get_nets -of_objects [get_pins [$output getName]]]
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  set gate_item [list 0 {} $gate_x $gate_y 0.0]

  # Loads as {slack iterm x y capacitance}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set pin [get_pins [$iterm getName]]
    set pin_slack [get_property $pin slack_max]
    set pin_slack [expr {[string is double -strict $pin_slack] ? [sta::time_ui_sta $pin_slack] * 1e12 : inf}]
    lappend loads [list $pin_slack $iterm \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$pin liberty_port] capacitance $scene max]]
  }
  if {[llength $loads] < 2} {
    puts "acs_split: $gate_name has a single load, left as it is"
    continue
  }
  set loads [lsort -real -index 0 $loads]

  # Split of the loads
  # The clone takes the worst load and every load nearer to it than to the
  # gate. Loads with the most slack go back to the gate until the clone has
  # the smaller estimated load and the gate keeps at least one.
  lassign [lindex $loads 0] - - seed_x seed_y
  set moved [lrange $loads 0 0]
  set kept {}
  foreach item [lrange $loads 1 end] {
    lassign $item - - x y
    if {abs($x - $seed_x) + abs($y - $seed_y) < abs($x - $gate_x) + abs($y - $gate_y)} {
      lappend moved $item
    } else {
      lappend kept $item
    }
  }
  set per_dbu [expr {[$timing_net wire_capacitance $scene max] / max([acs_split_span [concat $loads [list $gate_item]]], 1)}]
  while {[llength $moved] > 1} {
    set estimates {}
    foreach group [list $moved [concat $kept [list $gate_item]]] {
      set estimate [expr {$per_dbu * [acs_split_span $group]}]
      foreach item $group {
        set estimate [expr {$estimate + [lindex $item 4]}]
      }
      lappend estimates $estimate
    }
    if {[llength $kept] && [lindex $estimates 0] <= [lindex $estimates 1]} {
      break
    }
    lappend kept [lindex $moved end]
    set moved [lrange $moved 0 end-1]
  }

  # Inputs as {drive x y capacitance slack}
  # The slack is the worst one among the other loads of the input net.
  set inputs {}
  set critical -1
  set critical_slack inf
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set drive 0.0
    set input_x $gate_x
    set input_y $gate_y
    set others inf
    foreach other [[$iterm getNet] getITerms] {
      set other_pin [get_pins [$other getName]]
      if {[$other isOutputSignal]} {
        set box [[$other getInst] getBBox]
        set input_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set input_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set drive [sta::resistance_ui_sta [get_property [$other_pin liberty_port] drive_resistance]]
      } elseif {$other ne $iterm && [string is double -strict [set other_slack [get_property $other_pin slack_max]]]} {
        set others [expr {min($others, [sta::time_ui_sta $other_slack] * 1e12)}]
      }
    }
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $critical_slack} {
      set critical_slack $pin_slack
      set critical [llength $inputs]
    }
    lappend inputs [list $drive $input_x $input_y [[$pin liberty_port] capacitance $scene max] $others]
  }

  # Place and gain
  # The clone goes beside its loads or beside the gate. Either way each input
  # driver takes the clone's pin and the wire to it, and every delay change
  # is taken as drive resistance times load. The place with the better worst
  # slack is used if that is acs_split_min_gain above the gate's slack.
  set gate_drive [sta::resistance_ui_sta [get_property [[get_pins [$output getName]] liberty_port] drive_resistance]]
  set gate_cost [expr {$gate_drive * [$timing_net capacitance $scene max]}]
  set kept_slack inf
  set kept_load [expr {$per_dbu * [acs_split_span [concat $kept [list $gate_item]]]}]
  foreach item $kept {
    set kept_slack [expr {min($kept_slack, [lindex $item 0])}]
    set kept_load [expr {$kept_load + [lindex $item 4]}]
  }
  set kept_slack [expr {$kept_slack + ($gate_cost - $gate_drive * $kept_load) * 1e12}]
  set centre_x 0
  set centre_y 0
  foreach item $moved {
    incr centre_x [lindex $item 2]
    incr centre_y [lindex $item 3]
  }
  set best_slack -inf
  foreach {x y} [list [expr {$centre_x / [llength $moved]}] [expr {$centre_y / [llength $moved]}] $gate_x $gate_y] {
    set clone_load [expr {$per_dbu * [acs_split_span [concat $moved [list [list 0 {} $x $y 0.0]]]]}]
    foreach item $moved {
      set clone_load [expr {$clone_load + [lindex $item 4]}]
    }
    set through_clone [expr {$slack + ($gate_cost - $gate_drive * $clone_load) * 1e12}]
    set worst $kept_slack
    set index 0
    foreach input $inputs {
      lassign $input drive input_x input_y capacitance others
      set reach [expr {min(abs($x - $input_x) + abs($y - $input_y), abs($x - $gate_x) + abs($y - $gate_y))}]
      set penalty [expr {$drive * ($capacitance + $per_dbu * $reach) * 1e12}]
      if {$index == $critical} {
        set through_clone [expr {$through_clone - $penalty}]
      }
      set worst [expr {min($worst, $others - $penalty)}]
      incr index
    }
    set worst [expr {min($worst, $through_clone)}]
    if {$worst > $best_slack} {
      set best_slack $worst
      set place_x $x
      set place_y $y
    }
  }
  set gain [expr {$best_slack - $slack}]
  if {$gain < $::acs_split_min_gain} {
    puts [format "acs_split: %s (%.1f fF, %.0f ps, slack %.0f ps) left as it is, a clone would gain %.0f ps" \
      $gate_name $load $slew $slack $gain]
    continue
  }

  # Clone on the same inputs and supplies
  set base [string trim [regsub -all {[^A-Za-z0-9]+} $gate_name _] _]
  if {[$block findInst acs_clone_$base] ne "NULL"} {
    error "acs_split: acs_clone_$base exists already"
  }
  set master [$gate getMaster]
  set clone [odb::dbInst_create $block $master acs_clone_$base]
  set clone_net [odb::dbNet_create $block acs_clone_${base}_out]
  set changed [list [$net getName] [$clone_net getName]]
  foreach iterm [$gate getITerms] {
    set clone_iterm [$clone findITerm [[$iterm getMTerm] getName]]
    if {$iterm eq $output} {
      $clone_iterm connect $clone_net
    } elseif {[$iterm getNet] ne "NULL"} {
      $clone_iterm connect [$iterm getNet]
      if {[$iterm isSpecial]} {
        $clone_iterm setSpecial
      } else {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
  foreach item $moved {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $clone_net
  }

  # Free sites nearest the chosen place
  set site [acs_split_site $place_x $place_y [$master getWidth]]
  if {![llength $site]} {
    error "acs_split: no free sites left for the clone of $gate_name"
  }
  lassign $site site_x site_y orient covered
  set items [dict get $::acs_split_free $site_y]
  foreach item $covered {
    lassign $item filler left right
    set items [lsearch -all -inline -not -exact $items $item]
    if {$filler ne ""} {
      odb::dbInst_destroy $filler
    } else {
      if {$left < $site_x} {
        lappend items [list {} $left $site_x]
      }
      if {$right > $site_x + [$master getWidth]} {
        lappend items [list {} [expr {$site_x + [$master getWidth]}] $right]
      }
    }
  }
  dict set ::acs_split_free $site_y [lsort -integer -index 1 $items]
  $clone setOrient $orient
  $clone setLocation $site_x $site_y
  $clone setPlacementStatus PLACED

  # Repair stays off both halves
  set_dont_touch [get_nets [list [$net getName] [$clone_net getName]]]
  foreach name $changed {
    if {$name ni $::eco_changed_nets} {
      lappend ::eco_changed_nets $name
    }
  }
  lappend ::eco_new_insts $clone
  lappend ::acs_split_clones [list $gate_name [$clone getName] [lmap item $moved { [lindex $item 1] getName }]]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "acs_split: %s (%s, %.1f fF, %.0f ps, slack %.0f ps) keeps %s, clone %s at (%.2f, %.2f) takes %s and gains about %.0f ps" \
    $gate_name [$master getName] $load $slew $slack \
    [join [lmap item $kept { [lindex $item 1] getName }]] [$clone getName] \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] \
    [join [lmap item $moved { [lindex $item 1] getName }]] $gain]
}
puts "acs_split: [llength $::acs_split_clones] clones, [llength $::eco_changed_nets] nets to route again"
