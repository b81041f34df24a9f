# Scan chains stitched after global placement

source $::env(VD_ROOT)/flow/common/scan.tcl

# SDFH has only QN, so every chain inverts at each flop.
scan_stitch clk 7 500 SI QN {sync} 2.0 $::env(REPORTS_DIR)/scan_chains.txt
