# Clock arrivals at the registers against their mean

# The arrival helpers come with the SDC, but a later stage reads the SDC that the flow wrote.
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Registers that launch to an output or capture from an input of the given ports. The clock
# ports, resets and scan_en are left out by the caller, because scan_en reaches every flop.
proc port_registers {inputs outputs} {
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

# One line a corner: mean, earliest and latest arrival over all registers of the clock, and the
# largest distance of a port register from the mean. The clock-pin slew is the worst corner's.
proc report_clock_arrivals {clock inputs outputs file} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 941 "Clock $clock has no propagated arrivals at its registers."
  }
  set ports [port_registers $inputs $outputs]

  set slew 0.0
  foreach pin [dict keys $pins] {
    set slew [expr {max($slew, [get_property [get_pins [sta::get_full_name $pin]] slew_max])}]
  }

  set channel [open $file a]
  puts $channel [format "%-9s %-6s %8s %8s %8s %8s %8s %6s" clock corner mean_ns min_ns max_ns spread_ns port_ns ports]
  dict for {corner mean} $means {
    set earliest 1e9
    set latest -1e9
    set port_offset 0.0
    set port_count 0
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
      set inst [sta::get_full_name [$pin instance]]
      if {[dict exists $ports $inst]} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
        incr port_count
      }
    }
    set line [format "%-9s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f %6d" $name $corner \
      [expr {$mean * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] \
      [expr {($latest - $earliest) * 1e9}] [expr {$port_offset * 1e9}] $port_count]
    puts $channel $line
    puts $line
  }
  puts $channel [format "worst clock-pin slew of %s over all corners: %.3f ns\n" $name $slew]
  close $channel
}

# Both clocks with their own ports
proc report_design_clocks {file} {
  file delete $file
  report_clock_arrivals clk \
    [get_ports {in_valid in_sample0[*] in_sample1[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] \
    [get_ports {shallow_* mid_* deep_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}] \
    $file
  report_clock_arrivals ring_clk \
    [get_ports {ring_shift ring_in ring_update scan_in[7]}] \
    [get_ports {ring_out scan_out[7]}] \
    $file
}
