# Setup repair of a routed ECO database by threshold-voltage swaps
#
# Every setup endpoint of the function mode at the slow corner is brought to
# at least ECO_SETUP_TARGET (the kit's time unit) by swapping combinational
# cells of its worst path to a faster flavour of the same footprint. The
# flavours share the cell's LEF but for the implant layers, so no cell
# moves, no wire changes and the database keeps its routing. Each step takes
# the one swap that raises the worst slack most, and a swap that lowers the
# worst hold slack at the fast corner is refused. The script fails if the
# target is not reached. A kit without flavours (ECO_FLAVOURS empty) only
# checks the target.
#
#   ECO_ODB in, ECO_OUT out, ECO_REPORT summary, ECO_SETUP_TARGET,
#   ECO_FLAVOURS ordered suffixes, slowest first (ASAP7: _R _L _SL),
#   ECO_MAX_SWAPS, and the corner settings of extract.tcl

# Extraction drops the wires' patches (the router's minimum-area fills) from
# the database in memory, so this session only finds the swaps and writes
# them to PREFIX.swaps. A second session of this script (ECO_APPLY set to
# that file) reads the routed database afresh, makes the swaps and writes it.
if {[info exists ::env(ECO_APPLY)]} {
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]
  set file [open $::env(ECO_APPLY)]
  set count 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1 repair: instance $name of the swap list is not in the database"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "eco1 repair: $name is [[$inst getMaster] getName], not $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
      error "eco1 repair: master $to not found"
    }
    $inst swapMaster $master
    incr count
  }
  close $file
  check_placement
  write_db $::env(ECO_OUT)
  puts "eco1 repair: $count swaps made, [file tail $::env(ECO_OUT)] written"
  exit
}

read_db $::env(ECO_ODB)
set out $::env(ECO_OUT)
set target $::env(ECO_SETUP_TARGET)
set flavours $::env(ECO_FLAVOURS)
set max_swaps $::env(ECO_MAX_SWAPS)
set prefix [file rootname $::env(ECO_REPORT)]
set block [ord::get_db_block]

source [file join [file dirname [info script]] extract.tcl]
eco1_corners $prefix

set summary [open $::env(ECO_REPORT).part w]
proc note {line} {
  puts "eco1 repair: $line"
  puts $::summary $line
}

proc setup_wns {} {
  return [sta::worst_slack -corner slow -max]
}
proc hold_wns {} {
  return [sta::worst_slack -corner fast -min]
}

# The next faster flavour of a master, or "" if there is none
proc faster {master} {
  set count [llength $::flavours]
  for {set index 0} {$index < $count - 1} {incr index} {
    set suffix [lindex $::flavours $index]
    if {[string match *$suffix $master]} {
      set name [string range $master 0 end-[string length $suffix]][lindex $::flavours [expr {$index + 1}]]
      if {[$::db findMaster $name] ne "NULL" && [get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc swap {inst master} {
  $inst swapMaster [$::db findMaster $master]
}

# Combinational cells of the worst path to an endpoint, endpoint first
proc path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set start_inst [string range $start 0 [expr {[string last / $start] - 1}]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {$name eq $start_inst} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1 repair: instance $name of a path is not in the database"
    }
    lappend cells $inst
  }
  return $cells
}

set ::db [ord::get_db]
set setup_start [setup_wns]
set hold_start [hold_wns]
note [format "start: setup WNS slow %.4f, hold WNS fast %.4f, target %s" $setup_start $hold_start $target]
set below [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $target]
note "endpoints below the target: [llength $below]"
foreach path_end $below {
  note [format "  %.4f %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end vertex] pin]]]
}

set swaps {}
set swap_lines {}
while {[setup_wns] < $target} {
  if {[llength $swaps] >= $max_swaps} {
    error "eco1 repair: $max_swaps swaps made and the worst setup slack is [setup_wns], under $target"
  }
  # one path for each path group: take the worst
  set worst ""
  foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set hold_now [hold_wns]
  set best ""
  set best_wns [setup_wns]
  foreach inst [path_cells $worst] {
    set from [[$inst getMaster] getName]
    set to [faster $from]
    if {$to eq ""} {
      continue
    }
    swap $inst $to
    set wns [setup_wns]
    set hold [hold_wns]
    swap $inst $from
    if {$hold < $hold_now} {
      continue
    }
    if {$wns > $best_wns} {
      set best [list $inst $from $to]
      set best_wns $wns
    }
  }
  if {$best eq ""} {
    error "eco1 repair: no swap on the worst path raises the worst setup slack [setup_wns] toward $target"
  }
  lassign $best inst from to
  swap $inst $to
  lappend swaps [$inst getName]
  lappend swap_lines [list [$inst getName] $from $to]
  note [format "swap %s %s -> %s: setup WNS slow %.4f, hold WNS fast %.4f" \
    [$inst getName] $from $to [setup_wns] [hold_wns]]
}

set resized [llength [lsort -unique $swaps]]
note [format "end: setup WNS slow %.4f, hold WNS fast %.4f" [setup_wns] [hold_wns]]
note "cells resized: $resized"
set file [open $prefix.swaps w]
foreach line $swap_lines {
  puts $file $line
}
close $file
exec env ECO_APPLY=$prefix.swaps openroad -no_init -threads 1 -exit [info script] >@ stdout 2>@ stderr
close $summary
file rename -force $::env(ECO_REPORT).part $::env(ECO_REPORT)
