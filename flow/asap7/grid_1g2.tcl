# Power grid of the 1.2 GHz grade on ASAP7

# released grid without its M8
# pdn.tcl has to stay as it is, because releases 1.0 and 1.1 rebuild from it.
# So its M8 straps are skipped while it is sourced, and M8 is drawn again below.
rename add_pdn_stripe add_pdn_stripe_released
proc add_pdn_stripe {args} {
    set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
    if {$layer ne "M8"} {
        add_pdn_stripe_released {*}$args
    }
}
try {
    source [file join [file dirname [info script]] pdn.tcl]
} finally {
    rename add_pdn_stripe {}
    rename add_pdn_stripe_released add_pdn_stripe
}

# M8 under the VSS bumps
# The parent's bump rows lie at a quarter and three quarters of the die's
# height. With VDD first at an offset of 3.0 um, a VSS strap runs 1.06 um into
# every 1.6 um VSS bump, so the bump current goes straight down the V8 arrays
# instead of along M9 to the next crossing. The VDD bumps then fall between
# M8 straps, which VDD, fed at eight points and not three, can afford.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 3.0 -starts_with POWER

# M7 at half the pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 7.4

# M5 and M6 at the core's east and top edges
# The arms of the L core end 64.8 um apart in x and 32.4 um apart in y, and
# the regular M5 and M6 patterns stop up to 5 um short of those edges, so the
# rails and M5 straps there were fed from one side only. One more pair of
# each goes just inside every such edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 64.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 32.4 -offset 31.82 -starts_with POWER
