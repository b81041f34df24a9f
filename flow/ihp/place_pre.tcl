# Unit guides for global placement

source $::env(VD_ROOT)/flow/common/guides.tcl

guide_start
lassign [core_box] core_west core_south core_east core_north
lassign [notch_corner] corner_x corner_y

# West end of the ring pins on the north edge
set ring_west [pins_west ring_*]

# Ring in a flat box right under its pins, shadow below it
# A shared box put the ring at its west end, because the registers keep the order of the
# initial pass there, so the ring has its own box, and the shadow starts 7.6% of the core's
# height below the north edge (50 um on the first outline).
unit_guide ring {u_ring.*} $ring_west $core_north nw 3.0 0.6
unit_guide shadow {u_shadow.*} $core_west [expr {$core_north - 0.076 * ($core_north - $core_south)}] nw 2.0 0.6

# ACS south-west of the notch corner, finder and shallow tap at the corner
# The finder's copy of the metrics only delays the loop register by a clock, so it goes with
# the finder: the wire from the ACS box then lies on the copy's path, which has over 3 ns of
# slack, and not on finder 1, which was the longest feed-forward stage with the copy in the
# ACS box. The second guide moves these registers out of the first one's box, which holds
# them FIRM until then.
unit_guide acs {u_acs.*} $corner_x $corner_y ne 1.6 0.7
foreach inst [guide_registers {u_acs.*.acs_metric_finder*}] {
  $inst setPlacementStatus PLACED
}
unit_guide finder_shallow {u_finder.* u_shallow.* u_acs.*.acs_metric_finder*} $corner_x $corner_y se 1.0 0.6
