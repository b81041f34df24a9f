# Timing repair on the built tree

# The port budgets count from the mean clock arrival, which exists only once the tree is built.
# SDC_FILE is unset in this stage, so config.mk passes the path again as VD_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(VD_SDC_FILE)
source $::env(VD_ROOT)/flow/ihp/stage_targets.tcl
vd_stage_targets_set
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree figures
source $::env(VD_ROOT)/flow/ihp/clock_report.tcl
report_design_clocks $::env(REPORTS_DIR)/4_clock_arrivals.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
