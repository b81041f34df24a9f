ASAP7 grid at the parent's feed points
======================================

The integration notes give the parent's feed for ASAP7 as bumps in two rows,
at a quarter and three quarters of the block's height, every 25 um and
alternating VDD and VSS, each dropping onto the M9 straps of its rail under a
16 um pad. ``scripts/feed_points.py`` turns that into 8 VDD and 3 VSS feed
points on the routed database of asap7-final-3. With those points as
``power.sources``, the sign-off's IR check failed on ``VSS``::

   FAIL  ir           1 of 2 items passed, 389 s
        fail drop/VSS: 3.3337 % (at most 2), 23.3 mV at clkbuf_leaf_79_clk_regs (127.98, 22.14)

``VDD`` dropped 6.5 mV (0.93%). The worst ``VSS`` point is the east end of
the south arm, 38 um east of the nearest ``VSS`` bump at x = 89.5 um. The
current of that corner has to travel sideways from the bump's M9 strap, and
M9 runs north to south, so it crosses over on M8 (horizontal, 1.6 um straps
on a 10.8 um pitch) and comes down through the via stacks at the strap
crossings.

Two grids were tried on a copy of the routed database: ``pdngen -ripup``, the
grid of ``flow/asap7/pdn.tcl`` with one M8 line changed, and the sign-off's
IR check alone (``signoff run --only ir``) with the same feed points. Signal
routing stops at M7, so the change above it touches no signal wire, but the
M7 to M8 vias of the new straps were not checked by DRC.

.. list-table:: Static drop at the parent's feed points (sign-off IR check)
   :header-rows: 1

   * - Run
     - M8 straps
     - VDD
     - VSS
   * - asap7-final-3
     - 1.6 um wide, 10.8 um pitch
     - 6.5 mV (0.93%)
     - 23.3 mV (3.33%)
   * - asap7-grid-1
     - 2.0 um wide (the layer's maximum), 10.8 um pitch
     - 6.5 mV
     - 22.4 mV (3.20%)
   * - asap7-grid-2
     - 1.6 um wide, 5.4 um pitch
     - 6.1 mV
     - 11.4 mV (1.63%)

Wider straps barely help, so the sheet resistance of M8 is not what limits
the path. Twice as many M8 straps halve the drop, because each crossing with
an M9 strap adds a via stack (V8 at 6.3 ohm a cut in the sign-off's
resistances) and the stacks down to M7 are spread twice as densely. The fix
is therefore an M8 pitch of 5.4 um in ``pdn.tcl``, which needs the ASAP7
flow again from the floorplan and a new sign-off, and then the feed points in
``signoff/vd_asap7.toml``. Until that run, the configuration feeds the block
over every supply pin (1.03%) and the miss stands in ``signoff/pending``.

Not run: the re-gridded copies were not routed again, had no DRC and no LVS,
and were used for the IR check only.
