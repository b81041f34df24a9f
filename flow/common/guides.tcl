# Unit guides: a unit's registers held in a box during global placement
#
# The global placer treats every region as a fence, and on the L-shaped core
# it counts the notch into each region's fixed area and diverges (GPL-0305).
# A guide therefore spreads the unit's registers over its box and holds them
# there (FIRM) through global placement only. The unit's logic is free and
# settles around its registers, and legalization may move the registers again.

# Registers whose instance names match one of the glob patterns.
proc guide_registers {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The unit's logic is the fan-in cone of its registers, stopping at other
# registers and ports, less every gate that also drives something outside
# the unit. Flat synthesis names only the registers, so this is how the
# adders and muxes of a unit count into its area.
proc guide_cone {registers} {
  foreach inst [all_registers -cells] {
    set stop([[sta::sta_to_db_inst $inst] getName]) 1
  }
  foreach inst $registers {
    set member([$inst getName]) $inst
  }

  set queue $registers
  set cone {}
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[info exists stop($name)] || [info exists member($name)]} {
          continue
        }
        set member($name) $source
        lappend cone $source
        lappend queue $source
      }
    }
  }

  # drop shared gates until the rest drive only the unit
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $cone {
      set own 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set own 0
          break
        }
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![info exists member([[$sink getInst] getName])]} {
            set own 0
            break
          }
        }
        if {!$own} {
          break
        }
      }
      if {$own} {
        lappend kept $inst
      } else {
        unset member([$inst getName])
        set changed 1
      }
    }
    set cone $kept
  }
  return $cone
}

# Inner corner of an L-shaped core, in um, from the rows: the east end of the
# shorter rows and the foot of the lowest of them.
proc notch_corner {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_east [[$block getCoreArea] xMax]
  set corner_x ""
  set corner_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $core_east} {
      if {$corner_x eq "" || [$box yMin] < $corner_y} {
        set corner_x [$box xMax]
        set corner_y [$box yMin]
      }
    }
  }
  if {$corner_x eq ""} {
    utl::error FLW 930 "The core has no notch."
  }
  return [list [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}]]
}

# Core bounding box in um.
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
}

# Run the placer's initial pass once, so that each unit's registers keep
# their relative order when they are spread over their box.
# West end of the pins of the ports whose names match the glob pattern, in um
proc pins_west {pattern} {
  set block [ord::get_db_block]
  set west ""
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set x [expr {double([[$bterm getBBox] xMin]) / [$block getDbUnitsPerMicron]}]
      if {$west eq "" || $x < $west} {
        set west $x
      }
    }
  }
  if {$west eq ""} {
    utl::error FLW 931 "No placed pin matches $pattern."
  }
  return $west
}

proc guide_start {} {
  global guide_pinned
  set guide_pinned {}
  global_placement -skip_nesterov_place -density [place_density_with_lb_addon]
}

# One guide. The box holds the unit's registers and its own logic at the
# given density, with the given width over height, and the corner named by
# anchor (ne, nw, se or sw) on the point x y in um. It is clipped to the core.
proc unit_guide {name patterns x y anchor aspect density} {
  global guide_pinned
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set registers [guide_registers $patterns]
  if {![llength $registers]} {
    utl::error FLW 931 "Guide $name: no register matches $patterns."
  }
  set cone [guide_cone $registers]
  set area 0.0
  foreach inst [concat $registers $cone] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }

  # box
  set height [expr {sqrt($area / $density / $aspect) * $dbu}]
  set width [expr {$height * $aspect}]
  set x [expr {$x * $dbu}]
  set y [expr {$y * $dbu}]
  if {[string index $anchor 1] eq "e"} {
    lassign [list [expr {$x - $width}] $x] x_min x_max
  } else {
    lassign [list $x [expr {$x + $width}]] x_min x_max
  }
  if {[string index $anchor 0] eq "n"} {
    lassign [list [expr {$y - $height}] $y] y_min y_max
  } else {
    lassign [list $y [expr {$y + $height}]] y_min y_max
  }
  set core [$block getCoreArea]
  set x_min [expr {max(int($x_min), [$core xMin])}]
  set y_min [expr {max(int($y_min), [$core yMin])}]
  set x_max [expr {min(int($x_max), [$core xMax])}]
  set y_max [expr {min(int($y_max), [$core yMax])}]

  # Registers are spread on an even grid over the box, in rows by their
  # height after the initial pass and along each row by their x, so the
  # unit keeps its shape and order.
  set count [llength $registers]
  set columns [expr {max(1, int(ceil(sqrt($count * $aspect))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set located [lsort -integer -index 2 [lmap inst $registers {list $inst {*}[$inst getLocation]}]]
  for {set row 0} {$row < $rows} {incr row} {
    set members [lsort -integer -index 1 [lrange $located [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
    set row_y [expr {$y_min + ($y_max - $y_min) * ($row + 0.5) / $rows}]
    set column 0
    foreach item $members {
      set inst [lindex $item 0]
      set master [$inst getMaster]
      set column_x [expr {$x_min + ($x_max - $x_min) * ($column + 0.5) / [llength $members]}]
      $inst setLocation [expr {int($column_x - [$master getWidth] / 2)}] \
        [expr {int($row_y - [$master getHeight] / 2)}]
      $inst setPlacementStatus FIRM
      lappend guide_pinned $inst
      incr column
    }
  }

  # The boxes stay in the database for the pictures.
  set record [odb::dbStringProperty_find $block unit_guides]
  if {$record eq "NULL"} {
    set record [odb::dbStringProperty_create $block unit_guides ""]
  }
  $record setValue [concat [$record getValue] [list [list $name $x_min $y_min $x_max $y_max]]]
  utl::info FLW 932 [format "Guide %s: %d registers, %d gates, %.1f um2, box %.2f %.2f %.2f %.2f" \
    $name $count [llength $cone] $area \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
    [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
}

# Free the guided registers once global placement is done, so that
# legalization and timing repair may move them like any other cell.
proc guide_release {} {
  global guide_pinned
  if {![info exists guide_pinned]} {
    return
  }
  foreach inst $guide_pinned {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 933 "Released [llength $guide_pinned] guided registers."
  set guide_pinned {}
}
