# Gated branches trimmed, port budgets against the built tree, timing repair

# The tree builder balances each clock gate's CLK pin against the register
# leaves with delay buffers (delaybuf_*), as if the gate were a sink, so the
# gated registers come late by the gate and its own subtree (53 ps at SS for
# the mid tap's output registers, against 30 ps allowed for port registers).
# We remove delay buffers ahead of each gate, nearest first, while that brings
# its registers closer to the mean.

# Register clock pins below a gate, through the buffers of its subtree.
proc gated_registers {gate output} {
  set found {}
  set queue [list [[$gate findITerm $output] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
          }
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc pin_arrival {name} {
  return [expr {[get_property [get_pins $name] arrival_max_rise]}]
}

# Bypass one buffer: its loads move to its input net.
proc bypass_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc trim_gate_delays {corner gate_pattern input output} {
  set block [ord::get_db_block]
  sta::set_cmd_scene [sta::find_scene $corner]
  set_propagated_clock [all_clocks]

  set removed 0
  foreach gate [$block getInsts] {
    if {![string match $gate_pattern [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [gated_registers $gate $output]
    if {![llength $sinks]} {
      continue
    }

    # mean of the gated registers against the mean of their clock's registers
    set clock [get_name [lindex [get_property [get_pins [lindex $sinks 0]] clocks] 0]]
    set all [dict get [::clock_arrival::latencies] $clock]
    # Database names escape the brackets of bus bits, and the timer's don't.
    set names [lmap sink $sinks {string map {\\ {}} $sink}]
    set times {}
    set gated {}
    dict for {pin corners} $all {
      set time [dict get $corners $corner]
      lappend times $time
      if {[sta::get_full_name $pin] in $names} {
        lappend gated $time
      }
    }
    if {![llength $gated]} {
      continue
    }
    set offset [expr {([tcl::mathop::+ {*}$gated] / [llength $gated] \
      - [tcl::mathop::+ {*}$times] / [llength $times]) * 1e12}]

    # delay buffers that feed only this gate, nearest first
    set chain {}
    set net [[$gate findITerm $input] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match "delaybuf_*" [$driver getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }

    set start $offset
    foreach buffer $chain {
      set name [$buffer getName]
      set step [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
      if {$offset < $step / 2} {
        break
      }
      bypass_buffer $buffer
      set offset [expr {$offset - $step}]
      incr removed
    }
    utl::info FLW 941 [format "Gate %s: %d registers %+.1f ps from the mean at %s, %+.1f ps after trimming." \
      [$gate getName] [llength $gated] $start $corner $offset]
  }
  utl::info FLW 942 "Removed $removed delay buffers ahead of clock gates."
}

# gated branches
source /opt/signoff/sdc.tcl
trim_gate_delays slow ICG* CLK GCLK
estimate_parasitics -placement

# The SDC counts port delays from the mean clock arrival, which it can only
# measure once the tree exists, so it is read again here. SDC_FILE is unset
# in this stage.
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
