# Unit guides for the first placement pass

source $::env(VD_ROOT)/flow/common/guides.tcl

guide_start
lassign [core_box] core_west core_south core_east core_north
lassign [notch_corner] corner_x corner_y

# ring and shadow under the ring pins, from the west end of those pins
unit_guide ring_shadow {u_ring.* u_shadow.*} [pins_west ring_*] $core_north nw 2.0 0.6

# ACS south-west of the notch corner, finder and shallow tap at the corner
unit_guide acs {u_acs.*} $corner_x $corner_y ne 1.6 0.7
unit_guide finder_shallow {u_finder.* u_shallow.*} $corner_x $corner_y se 1.0 0.6
