# Port budgets against the built tree, then timing repair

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
