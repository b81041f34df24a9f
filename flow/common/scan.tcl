# Full scan by odb edits: scan flops before placement, chains stitched by location

# Swap every edge-triggered flop for its scan twin. twins is a list of
# {pattern replacement} regular expressions from a flop master to its scan
# master, and every pin of the flop must exist on the scan master.
proc scan_replace {twins scan_enable_pin enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set replaced 0
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_master ""
    foreach {pattern replacement} $twins {
      if {[regexp "^$pattern\$" $master_name]} {
        set scan_master [$db findMaster [regsub "^$pattern\$" $master_name $replacement]]
        break
      }
    }
    if {$scan_master eq "" || $scan_master eq "NULL"} {
      utl::error FLW 911 "Flop $name ($master_name) has no scan twin."
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 912 "Scan master [$scan_master getName] has no pin $pin for $name."
      }
      $iterm connect $net
    }
    [$scan_inst findITerm $scan_enable_pin] connect $enable_net
    incr replaced
  }
  utl::info FLW 913 "Replaced $replaced flops by scan flops."
}

# Order one chain as a serpentine through its flops: down the west half of
# its strip and back up the east half, in bands of band_height um, so that
# both ends lie near the north edge where the scan ports are.
proc scan_order {flops band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {int($band_height * $dbu)}]
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {([llength $located] + 1) / 2}]
  set order {}
  foreach part [list [lrange $located 0 $half-1] [lrange $located $half end]] direction {down up} {
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Connect an output port to a flop's output net in place of the tie cell
# that drives it, through any buffers that the flow put in between.
proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set load [$block findBTerm $port_name]
  set driven [$load getNet]
  while 1 {
    set driver ""
    foreach iterm [$driven getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 914 "Scan output $port_name has no driver to replace."
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 915 "Scan output $port_name is driven by [[$driver getInst] getName], which is not a tie or buffer."
    }
    set load [lindex $inputs 0]
    set driven [$load getNet]
  }

  $load disconnect
  $load connect $net
  if {[llength [$driven getITerms]] == 1 && [llength [$driven getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $driven
  }
}

# Stitch chains by location. Chains 0 to core_chains-1 take the flops of
# core_clock in strips from west to east, and chain core_chains the flops of
# every other clock. A chain that ended on a synchronizer's first stage would
# put that flop straight on a scan output, which the crossing checks reject,
# so flops whose names match keep_off_end never end a chain.
proc scan_stitch {core_clock core_chains max_length scan_in_pin output_pin keep_off_end band_height report} {
  set block [ord::get_db_block]

  set core {}
  set other {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm $scan_in_pin] eq "NULL"} {
      utl::error FLW 916 "Flop [$inst getName] is not a scan flop."
    }
    set clocks {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 917 "Flop [$inst getName] is clocked by {$clocks}, not by exactly one clock."
    }
    if {$clocks eq $core_clock} {
      lappend core $inst
    } else {
      lappend other $inst
    }
  }

  # core flops in strips of equal count from west to east
  set by_x [lmap item [lsort -integer -index 1 [lmap inst $core {list $inst [lindex [$inst getLocation] 0]}]] {lindex $item 0}]
  set per_chain [expr {([llength $by_x] + $core_chains - 1) / $core_chains}]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [scan_order [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $band_height]
  }
  lappend chains [scan_order $other $band_height]

  set file [open $report w]
  puts $file "chain\tposition\tinstance"
  set chain 0
  foreach flops $chains {
    if {[llength $flops] == 0 || [llength $flops] > $max_length} {
      utl::error FLW 918 "Scan chain $chain has [llength $flops] flops."
    }
    # last flop that may end the chain
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [regexp $keep_off_end [[lindex $flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 919 "Scan chain $chain holds only flops that may not end it."
    }
    set moved [lindex $flops $end]
    set flops [lreplace $flops $end $end]
    lappend flops $moved

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $flops {
      [$inst findITerm $scan_in_pin] connect $previous
      set output [$inst findITerm $output_pin]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $output connect $previous
      }
      puts $file "$chain\t$position\t[$inst getName]"
      incr position
    }
    scan_drive_port "scan_out\[$chain\]" $previous
    utl::info FLW 920 "Scan chain $chain: [llength $flops] flops."
    incr chain
  }
  close $file
}
