# Notch obstructions kept for the final DEF

# The polygonal die leaves the notch as system obstructions on every layer. The final report
# deletes every obstruction before it writes the DEF, and odb refuses these (ODB-1111), so the
# delete passes over them.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_any $obstruction
    }
  }
}

# Sign-off constraints for the report and the final SDC
# The stage targets were for the repairs only. Without them the final slack is
# the sign-off slack, and 6_final.sdc, which the flow copied from the route
# stage, is written again.
source $::env(VD_ROOT)/flow/ihp/stage_targets.tcl
vd_stage_targets_unset
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
