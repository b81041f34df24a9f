# ORFS settings for the clock tree, routing and the final report on ASAP7

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VD_FLOW)/asap7/cts_post.tcl
export VD_FLOW_SDC = $(VD_FLOW)/asap7/flow.sdc

# routing
export PRE_GLOBAL_ROUTE_TCL = $(VD_FLOW)/asap7/global_route_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(VD_FLOW)/asap7/final_report_pre.tcl
