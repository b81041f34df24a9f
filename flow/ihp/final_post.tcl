# Routed timing for each corner, and the tree on extracted wires

set report [open $::env(REPORTS_DIR)/6_corner_slack.txt w]
puts $report [format "%-6s %12s %12s %12s %12s" corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
  }
  set line [format "%-6s %12.3f %12.3f %12.3f %12.3f" $corner {*}$figures]
  puts $report $line
  puts $line
}
close $report

source $::env(VD_ROOT)/flow/ihp/clock_report.tcl
report_design_clocks $::env(REPORTS_DIR)/6_clock_arrivals.txt
