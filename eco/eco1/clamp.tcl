# Symmetric clamp: the gates that force bit 0 of each error, as
# eco/eco1/find_nets.py proposed them from the difference nets it found
#
# Each gate row gives the master, the new net that it drives and its input
# pins with their nets. The row whose role is d_pin_new drives the new D net
# of the bit-0 register.
#
# A new cell is placed at the mean of the cells that it connects to, so that
# the early difference and propagate nets, which start the long compare and
# subtract chains, get short stubs, and the long wires fall on the new nets,
# whose values are ready early. The legalization that follows puts each cell
# in the nearest free site.

set block [ord::get_db_block]

proc eco1_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco1 clamp: instance $name not found"
  }
  return $inst
}

proc eco1_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" && [string match eco1_* $name]} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    error "eco1 clamp: net $name not found"
  }
  return $net
}

proc eco1_read_rows {path} {
  set handle [open $path]
  gets $handle header
  set columns [split $header "\t"]
  set rows {}
  while {[gets $handle line] >= 0} {
    if {$line ne ""} {
      set row [dict create]
      foreach column $columns value [split $line "\t"] {
        dict set row $column $value
      }
      lappend rows $row
    }
  }
  close $handle
  return $rows
}

# bit-0 registers
set registers [dict create]
foreach row [eco1_read_rows $::env(ECO1_NETS)] {
  if {[dict get $row term] eq "register"} {
    dict set registers "[dict get $row tap] [dict get $row error]" [eco1_find_inst [dict get $row net]]
  }
}
if {[dict size $registers] != 6} {
  error "eco1 clamp: [dict size $registers] bit-0 registers in $::env(ECO1_NETS), 6 expected"
}

# gates
set rewired 0
set clamp_insts {}
foreach row [eco1_read_rows $::env(ECO1_GATES)] {
  set register [dict get $registers "[dict get $row tap] [dict get $row error]"]
  set output [dict get $row output]
  set master [[ord::get_db] findMaster [dict get $row master]]
  if {$master eq "NULL"} {
    error "eco1 clamp: master [dict get $row master] not found"
  }

  # A Verilog netlist keeps cells and nets in one name space.
  set inst [odb::dbInst_create $block $master ${output}_cell]
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_insts $inst
  lappend clamp_insts $inst

  foreach pair [dict get $row inputs] {
    lassign [split $pair =] pin net
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1 clamp: [dict get $row master] has no pin $pin"
    }
    $iterm connect [eco1_find_net $net]
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    error "eco1 clamp: [dict get $row master] has [llength $outputs] outputs"
  }
  [lindex $outputs 0] connect [eco1_find_net $output]

  # The new D net takes the register's D pin from the old one.
  if {[dict get $row role] eq "d_pin_new"} {
    set d [$register findITerm D]
    lappend ::eco_changed_nets [[$d getNet] getName]
    $d disconnect
    $d connect [eco1_find_net $output]
    incr rewired
  }
}
if {$rewired != 6} {
  error "eco1 clamp: $rewired registers rewired, 6 expected"
}

# Fanout
# An existing net that the new cells load past the kit's fanout limit (the
# IHP reset copies, for one) keeps its own loads, and the new ones move to
# buffers fed from the nearest net up its buffer chain that has room.
proc eco1_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set limit [expr {[info exists ::env(ECO1_MAX_FANOUT)] ? $::env(ECO1_MAX_FANOUT) : ""}]
set buffered 0
if {$limit ne ""} {
  set nets {}
  foreach inst $clamp_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && ![string match eco1_* [$net getName]]} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set loads [eco1_loads $net]
    if {[llength $loads] <= $limit} {
      continue
    }
    set moved [lmap iterm $loads {expr {[$iterm getInst] in $clamp_insts ? $iterm : [continue]}}]
    set needed [expr {int(ceil([llength $moved] / double($limit)))}]
    set root $net
    set room [expr {$limit - [llength $loads] + [llength $moved]}]
    while {$room < $needed} {
      set driver [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $driver] != 1 || ![regexp $::env(ECO1_BUFFER_MASTERS) [[[lindex $driver 0] getMaster] getName]]} {
        error "eco1 clamp: [$net getName] has [llength $loads] loads and no buffer chain with room above it"
      }
      set inputs [lmap iterm [[lindex $driver 0] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set root [[lindex $inputs 0] getNet]
      set room [expr {$limit - [llength [eco1_loads $root]]}]
    }
    lappend ::eco_changed_nets [$net getName] [$root getName]
    for {set group 0} {$group < $needed} {incr group} {
      set name eco1_fanout$buffered
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO1_FANOUT_BUFFER)] ${name}_cell]
      $buffer setLocation {*}[[[lindex $moved 0] getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend ::eco_new_insts $buffer
      lappend clamp_insts $buffer
      set output [odb::dbNet_create $block $name]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $root
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
      foreach iterm [lrange $moved [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]] {
        $iterm disconnect
        $iterm connect $output
      }
      incr buffered
    }
    puts "eco1 clamp: [llength $moved] new loads of [$net getName] moved to $needed buffers on [$root getName]"
  }
}

# Places: each new cell at the mean of its neighbours, the old cells fixed,
# a few sweeps until the new cells settle
proc eco1_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set neighbours [dict create]
foreach inst $clamp_insts {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # An input net counts its driver, an output net its loads.
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $inst $others
}
for {set sweep 0} {$sweep < 20} {incr sweep} {
  foreach inst $clamp_insts {
    set xs {}
    set ys {}
    foreach other [dict get $neighbours $inst] {
      lassign [eco1_centre $other] x y
      lappend xs $x
      lappend ys $y
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $width / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - $height / 2.0)}]
    $inst setLocation $x $y
  }
}
puts "eco1 clamp: [llength $::eco_new_insts] cells added, $rewired registers rewired, $buffered fanout buffers"
