# The ECO repairs against the sign-off constraints, without the stage targets.
source $::env(VD_ROOT)/flow/ihp/stage_targets.tcl
vd_stage_targets_unset
