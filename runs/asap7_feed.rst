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
``signoff/vd_asap7.toml``.

Not run: the re-gridded copies were not routed again, had no DRC and no LVS,
and were used for the IR check only. The routed layout with the new grid
follows.

The layout with the new grid
----------------------------

Run asap7-final-4 took ``flow/asap7/pdn.tcl`` with M8 straps at a 5.4 um
pitch through the whole ASAP7 flow again, from the floorplan to GDS (79
minutes on 6 threads, ECO stage included), and ``signoff/vd_asap7.toml`` now
lists the parent's bump points of the integration notes as
``power.sources`` (8 VDD and 3 VSS points, printed by
``scripts/feed_points.py --kit asap7`` from the new database; the M9 straps
did not move, so the points are those of asap7-final-3). The whole
``signoff run --record`` passed (SIGNOFF PASS, 28 checks) with::

   PASS  ir           2 of 2 items passed, 365 s
         note: static, with ideal supplies: VDD at the 8 points of power.sources; VSS at the 3 points of power.sources

.. list-table:: Static drop at the parent's feed points, routed layouts
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - asap7-final-3 (M8 at 10.8 um)
     - 6.5 mV (0.93%)
     - 23.3 mV (3.33%)
   * - asap7-final-4 (M8 at 5.4 um)
     - 6.08 mV (0.87%) at place1321 (65.637, 62.37)
     - 11.4 mV (1.63%) at clkbuf_0_clk (64.962, 38.34)

The routed figure equals that of the re-gridded copy asap7-grid-2. The
grid change touched no signal: placement and the clock tree came out with the
same cells and slack as asap7-final-3 (26,995 cells, 3,791 um2; +43.5 ps
setup and +14.6 ps hold after the tree), global routing had no overflow and
inserted 23 hold buffers (M2 47%, M3 39%), detailed routing ended with 0
markers after 4 passes, and the ECO stage found nothing below its margins
(setup +23.3 ps, hold +7.1 ps in the flow). Sign-off reads setup +23.3 ps
at SS and hold +12.0 ps at FF (asap7-final-3: +25.5 and +11.8 ps), and the
DRC check passed with the new M7 to M8 vias (36 of 98 windows; 30,543
markers in the 17 rules that stock blocks break too, 22,918 on
asap7-final-3, not judged).

The project's scripts on the routed database of asap7-final-4, run one by one
with the commands of ``make signoff``: the floorplan and scan check passed
all 18 items (60.2% of the L core routed, 8 chains of 456 x 6, 451 and 53
flops), the stage balance passed with a spread of 83.9 ps (limit 150; BMU 3
761.2 ps, error 677.3 ps; ACS loop +23.3 ps), the scan shift with SDF passed
all 8 chains at the slow and the fast corner with 0 mismatches, and the SLVT
share was 0.2%.
