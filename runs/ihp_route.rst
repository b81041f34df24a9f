IHP first pass to a routed GDS
==============================

``ihp-final`` took RTL d877262 through the guided placement, the clock tree,
routing, fill, the final report and the GDS. Slack is the flow's own unless
sign-off is named.

Guides
------

Left to itself the placer put the ring and the shadow at the west edge and
spread the ACS over the north-west quadrant. The guides hold each unit's
registers in a box through global placement and free them before
legalization: the ring under its pins, the shadow in the north-west quadrant,
the ACS with its north-east corner on the notch corner and the finder and
shallow tap beside that corner. The ring needed a box of its own, because in a
box shared with the shadow it kept its west position. The placed slack went
from +0.243 ns (unguided, RTL 6f372ce) to +0.018 ns (guided, d877262), and the
legalized wire length from 921k to 1,165k um. The two runs differ in RTL too,
so the guides' own cost is not separated. Picture:
``pictures/vd_ihp_place.png``.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Latency slow / fast
     - Skew slow / fast
     - Port registers from the mean
     - Clock-pin slew
   * - after the tree
     - 1.83 / 0.88 ns
     - 184 / 111 ps
     - 115 / 59 ps
     - 109 ps (worst corner)
   * - sign-off
     - 1.713 ns
     - 159 ps
     - 112 ps (300 ps allowed)
     - 62.6 ps (typical)

First route, and why it missed
------------------------------

Global routing had no overflow (32.6% usage), and the detailed router ended at
zero markers (5788, 1710, 1418, 16, 0). ``signoff --only timing,layout`` on
that GDS failed two items::

   fail setup/func/slow_1p08V_125C: -0.43581 ns, u_acs.gen_state[3].u_state.acs_metric[6]
        to u_acs.gen_state[6].u_state.acs_metric_finder[0]; 52 of 6347 endpoints miss
   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[5], ...

The worst path ran through two minimum-size buffers that cost 1.2 ns. The
platform sets ``MATCH_CELL_FOOTPRINT`` and every drive strength of this kit
has its own footprint, so repair could never size a cell. The scan ports were
stitched after the flow had buffered the ports.

Second route
------------

``global_route_pre.tcl`` now allows sizing for the repairs at global route,
aims them 0.5 ns above zero, and buffers the scan ports. The route was run
again from the same clock tree, as a separate flow variant whose results were
copied into the base folder, so a plain ``make ihp-final`` reruns it from
synthesis rather than reproducing these files step for step.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Sign-off setup, slow
     - -0.436 ns (52 endpoints)
     - +0.156 ns
   * - Sign-off hold
     - +0.041 ns
     - +0.051 ns
   * - Scan port buffers
     - 11 missing
     - none missing
   * - Flow setup slow / fast
     - 
     - +0.381 / +2.206 ns
   * - Flow hold slow / fast
     - 
     - +0.259 / +0.057 ns
   * - Power (workload)
     - 63.1 mW
     - 63.2 mW
   * - Static drop
     - 
     - 0.30%

``signoff --only timing,layout`` passed all 14 checks on the second GDS, and
``--only decks`` passed DRC (main and extra rules) and LVS in 17.5 minutes.
The density rules were not run. ``--only size,structure,crossings`` passed
on this netlist (26,150 cells against the 60,000 that the limits plan), and
``--only gatesim`` passed all 22 items, and ``--only equiv,rtl`` passed (rtl
compared with scan_en at 0, the scan outputs left out as listed under
``[[inserted]]``).

.. list-table:: Run times on five threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 0:41, 0:30, 5:46
   * - clock tree
     - 1:45
   * - global route
     - 7:39
   * - detailed route
     - 36:53
   * - fill, final report, GDS
     - 0:04, 2:28, 0:10

``scripts/scan_shift.py`` on the routed netlist passes chains 2 to 7 and fails
chains 0 and 1 (34 and 25 mismatches in 510 shifts), with values at
``scan_out`` before the first bit could have arrived. The placed netlist
passed on every chain, and so does the routed ASAP7 netlist. Sign-off hold
passes in shift mode, which points at a race of the zero-delay cell models
behind the clock tree rather than a broken chain, but that is not yet shown,
and the item stands in the pending list.

Whole run
---------

``signoff run signoff/vd_ihp.toml --record`` on ihp-final-2 gave SIGNOFF PASS
for the level vd_ihp: 28 checks passed, among them slack (30 of 30 items, both
modes at every corner), gatesim, equiv, rtl, crossings, drc (main and extra
rules), lvs, ir (0.30%) and the goals (2 bits per clock, latencies 13, 19 and
41, deep latency minus depth 9). frozen, macros, rebuilt, levels, faults and
record had nothing to judge. The run's figures are in ``runs/signoff.csv``.
The project's own stage balance and the routed scan shift simulation still
miss, so the block is not signed off.
