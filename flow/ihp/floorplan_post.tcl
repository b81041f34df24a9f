# Scan flops in place of the plain flops

source $::env(VD_ROOT)/flow/common/scan.tcl

# Every flop keeps its RESET_B, which synthesis tied high because the design has no
# asynchronous reset. This must run before the power grid, where the swap crashes on this kit.
scan_replace {{sg13g2_dfrbpq_([12])} {sg13g2_sdfrbpq_\1} {sg13g2_dfrbp_([12])} {sg13g2_sdfrbp_\1}} SCE scan_en
