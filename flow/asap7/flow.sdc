# Constraints that the flow runs with on ASAP7, in ps and fF

source $::env(VD_ROOT)/constraints/asap7/func.sdc

# Scan enable is left free in the flow so that the shift paths (QN to SI)
# get hold repair in the same run as the functional paths. It is timed as a
# core input with the whole period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
