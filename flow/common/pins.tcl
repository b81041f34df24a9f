# Pin placement from the port table on the edges of the die outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# die edges by the way they face
# An edge is named by its outward direction, and the outermost edge of each
# direction keeps the plain name, so the L's inner edges become notch_north
# and notch_east.
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [list [$point x] [$point y]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set twice_area 0
set count [llength $points]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $points $index] x1 y1
  lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
  set twice_area [expr {$twice_area + $x1 * $y2 - $x2 * $y1}]
}
set turn [expr {$twice_area > 0 ? 1 : -1}]

set edges {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $points $index] x1 y1
  lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
  set normal_x [expr {$turn * ($y2 - $y1)}]
  set normal_y [expr {$turn * ($x1 - $x2)}]
  if {$normal_x == 0} {
    set facing [expr {$normal_y > 0 ? "north" : "south"}]
    set level $y1
    set from [expr {min($x1, $x2)}]
    set to [expr {max($x1, $x2)}]
  } elseif {$normal_y == 0} {
    set facing [expr {$normal_x > 0 ? "east" : "west"}]
    set level $x1
    set from [expr {min($y1, $y2)}]
    set to [expr {max($y1, $y2)}]
  } else {
    utl::error FLW 901 "Die outline has an edge that is not upright or level."
  }
  lappend edges [list $facing $level $from $to]
}

set sides [dict create]
foreach facing {north south east west} {
  set matching [lsearch -all -inline -index 0 $edges $facing]
  set outward [expr {$facing in {north east} ? "-decreasing" : "-increasing"}]
  set matching [lsort -integer -index 1 $outward $matching]
  dict set sides $facing [lindex $matching 0]
  foreach edge [lrange $matching 1 end] {
    dict set sides notch_$facing $edge
  }
}

# port table
set table [open $::env(VD_PORT_TABLE)]
set header [gets $table]
if {$header ne "port\tside\torder\tstart\tend"} {
  utl::error FLW 902 "Port table $::env(VD_PORT_TABLE) has an unexpected header: $header"
}
set groups [dict create]
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] port side order start end
  if {![dict exists $sides $side]} {
    utl::error FLW 903 "Port $port is on side $side, which the outline does not have."
  }
  dict lappend groups [list $side $start $end] [list $order $port]
}
close $table

# bus bits in index order
proc port_bits {block port} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend found [list -1 $bterm]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $port} {
      lappend found [list $bit $bterm]
    }
  }
  if {![llength $found]} {
    utl::error FLW 904 "Port $port in the port table matches no port of the design."
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Pins are spread evenly over their window, snapped to the layer's tracks,
# and drawn inside the die with their outer end on the edge.
set placed {}
dict for {group members} $groups {
  lassign $group side start end
  lassign [dict get $sides $side] facing level from to
  set upright [expr {$facing in {east west}}]
  set layer_name [lindex $::env(VD_PIN_LAYERS) [expr {$upright ? 0 : 1}]]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer [expr {$upright ? [$grid getGridY] : [$grid getGridX]}]]
  set width [$layer getWidth]
  set length [expr {max(2 * [$layer getPitch], int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
  set length [expr {$length + $length % 2}]
  set inward [expr {$facing in {west south} ? 1 : -1}]

  set bterms {}
  foreach member [lsort -integer -index 0 $members] {
    lappend bterms {*}[port_bits $block [lindex $member 1]]
  }
  set pins [llength $bterms]
  set span [expr {($to - $from) * ($end - $start)}]
  set first [expr {$from + ($to - $from) * $start}]
  set used {}
  set index 0
  foreach bterm $bterms {
    set target [expr {$first + $span * ($index + 0.5) / $pins}]
    set best ""
    foreach track $tracks {
      if {$track - $width < $from || $track + $width > $to} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    if {$best eq "" || $best in $used} {
      utl::error FLW 905 "No free $layer_name track for [$bterm getName] on side $side."
    }
    lappend used $best
    set depth [expr {$level + $inward * $length / 2.0}]
    if {$upright} {
      set location [list [expr {$depth / $dbu}] [expr {double($best) / $dbu}]]
      set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
    } else {
      set location [list [expr {double($best) / $dbu}] [expr {$depth / $dbu}]]
      set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    }
    place_pin -pin_name [$bterm getName] -layer $layer_name -location $location -pin_size $size
    lappend placed [$bterm getName]
    incr index
  }
}

# every signal port must be in the table
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 906 "Port [$bterm getName] is not in the port table."
  }
}
utl::info FLW 907 "Placed [llength $placed] pins from $::env(VD_PORT_TABLE)."
