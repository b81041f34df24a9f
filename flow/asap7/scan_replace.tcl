# Scan flops in place of the plain flops

source $::env(VD_ROOT)/flow/common/scan.tcl

# DFFHQN and SDFH both drive only QN with the same polarity, so the swap
# keeps the function while scan enable is low.
scan_replace {{DFFHQNx([123])_ASAP7_75t_(R|L|SL)} {SDFHx\1_ASAP7_75t_\2}} SE scan_en
