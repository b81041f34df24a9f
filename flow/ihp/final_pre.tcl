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
