# Guided registers freed, then scan chains stitched by location

source $::env(VD_ROOT)/flow/common/guides.tcl
guide_release

source $::env(VD_ROOT)/flow/common/scan.tcl

# Bands of five rows keep each serpentine leg short on this die.
scan_stitch clk 7 500 SCD Q {sync} 18.9 $::env(REPORTS_DIR)/scan_chains.txt
