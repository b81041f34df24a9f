# Cell, pin and guide boxes of a placed database, for unit_picture.py

read_db $::env(VD_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(VD_PICTURE_DUMP) w]

proc microns {values} {
  global dbu
  return [lmap value $values {format %.3f [expr {double($value) / $dbu}]}]
}

# outline
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points {*}[microns [list [$point x] [$point y]]]
}
puts $out "die $points"

# guides
set record [odb::dbStringProperty_find $block unit_guides]
if {$record ne "NULL"} {
  foreach guide [$record getValue] {
    puts $out "guide [lindex $guide 0] [microns [lrange $guide 1 end]]"
  }
}

# cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  puts $out "cell [$inst getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$bterm getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
close $out
