# Nets with a non-default rule, and the rules' spacing
read_db $::env(MARKER_ODB)
set tech [ord::get_db_tech]
set names [open $::env(MARKER_LIST) w]
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  puts $names [$net getName]
  set spacing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    lappend spacing "$layer [$layer_rule getWidth]/[$layer_rule getSpacing]"
  }
  puts "[$net getName] [$rule getName] width/spacing: [join $spacing {, }]"
}
close $names
