# ECO round of vd_ihp_lp: the release's settings, then scan enable held low

source $::env(VD_ROOT)/flow/ihp/eco_pre.tcl

# The flow leaves scan_en free so that placement and the tree's repairs see the
# shift paths at the functional period. Sign-off holds scan_en at 0 in its
# functional mode and times the shift paths at 40 ns, where they keep more
# than 4 ns. Left free here, the scan-enable fanout buffers headed the
# repair's list on attempt 1 (ihp-lp-1: u_ring.ring_holding[19]/SCE at
# +0.179 ns, RSZ-0075 on place9426 to place9429) and the round repaired
# nothing, while the ACS loop missed at sign-off. Held low, the round sees
# the functional paths as sign-off does. The shift paths' hold is left as
# the route stage made it; the round adds no cell on them.
set_case_analysis 0 [get_ports scan_en]
