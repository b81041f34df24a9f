# M8 and M9 resistance, notch obstructions kept

# The platform gives the straps on M8 and M9 no resistance, which stops the
# drop analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped die leaves the notch as system obstructions on every layer.
# The final report deletes every obstruction before it writes the DEF, and odb
# refuses these (ODB-1111), so the delete now passes over them.
if {[info commands ::odb::dbObstruction_destroy_unchecked] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_unchecked
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_unchecked $obstruction
    }
  }
}
