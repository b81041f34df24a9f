# Guided registers freed, then scan chains stitched by location

source $::env(VD_ROOT)/flow/common/guides.tcl
guide_release

source $::env(VD_ROOT)/flow/asap7/scan_stitch.tcl
