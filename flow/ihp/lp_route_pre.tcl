# Before global routing of vd_ihp_lp: the release's settings, then the ACS-loop split

source $::env(VD_ROOT)/flow/ihp/global_route_pre.tcl

# ACS-loop split
# ECO 1 cloned the loop's most loaded compare XNOR on release 1.0's routed
# database, which took the loop from +0.020 to +0.141 ns at sign-off; repair
# cannot do it, because the XNOR has one size and rebuffering it stopped
# repair_timing (RSZ-0075, RSZ-0074). The same query runs here on the placed
# tree, with the timer at the slow corner on placement parasitics. Those read
# the loop about 0.27 ns more optimistic than sign-off's extraction, so a gate
# counts as critical below 300 + 270 ps of slack here; load, slew and gain bars
# are ECO 1's. The split marks both halves dont_touch, so the repairs at global
# route leave them.
estimate_parasitics -placement
set ::acs_split_max_slack 570.0
source $::env(VD_ROOT)/eco/eco1/acs_split.tcl
if {[llength $::acs_split_clones]} {
  detailed_placement
  check_placement
}
set channel [open $::env(REPORTS_DIR)/5_0_acs_split.txt w]
puts $channel "clones [llength $::acs_split_clones]"
foreach clone $::acs_split_clones {
  puts $channel $clone
}
close $channel
