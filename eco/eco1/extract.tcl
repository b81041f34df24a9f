# Corners slow and fast of a routed database, with parasitics extracted as
# sign-off extracts them. Sourced by timing.tcl and repair.tcl after read_db.
# Reads ECO_KIT, ECO_SLOW_LIBERTY, ECO_FAST_LIBERTY, ECO_RULES and ECO_SDC,
# and writes PREFIX.slow.spef and PREFIX.fast.spef, which stay only if
# ECO_KEEP_SPEF is set.

proc eco1_corners {prefix} {
  set kit $::env(ECO_KIT)
  define_corners slow fast
  foreach library $::env(ECO_SLOW_LIBERTY) {
    read_liberty -corner slow $library
  }
  foreach library $::env(ECO_FAST_LIBERTY) {
    read_liberty -corner fast $library
  }

  # Via resistances as sign-off sets them ahead of extraction, in ohms per cut
  if {$kit eq "asap7"} {
    set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set factors {slow 1.0 fast 1.0}
  } elseif {$kit eq "ihp"} {
    set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    set factors {slow 1.12 fast 0.88}
  } else {
    error "eco1: kit $kit is neither asap7 nor ihp"
  }
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # IHP's rules are nominal, so each corner scales every capacitance. The
  # second adjust_rc works on the first one's result.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set applied 1.0
  dict for {corner factor} $factors {
    set step [expr {$factor / $applied}]
    if {$step != 1.0} {
      adjust_rc -cc_factor $step -gndc_factor $step
    }
    set applied $factor
    write_spef $prefix.$corner.spef
  }
  dict for {corner factor} $factors {
    read_spef -corner $corner $prefix.$corner.spef
    if {![info exists ::env(ECO_KEEP_SPEF)]} {
      file delete $prefix.$corner.spef
    }
  }

  # constraints
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
