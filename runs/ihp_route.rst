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

Third pass (RTL a68bfc1)
------------------------

ihp-final-3 took RTL a68bfc1 (the finder's metric copy one clock behind the
loop, finder 3 folded into select) from synthesis to GDS with the flow of
ihp-final-2 and the common scan port buffers. The flow's own report gave
+0.253 ns of setup slack (slow) and +0.037 ns of hold (fast), detailed
routing ended at zero markers after 31 minutes, and the stage spread on its
SPEF was 1.111 ns (rebuild 4.463 ns against BMU 3 3.353 ns, limit 0.893). It
was not signed off, because the stage targets below replaced it.

The trials ihp-stage-1 to 3 (record *Stage balance*) ran from the same
synthesis with flow-only maximum delays of 4.0 ns into the stage registers
(``stage_targets.tcl``, sourced by ``cts_post.tcl``). ihp-stage-3 also
guides the finder's metric copy into the finder's box, and ihp-final-4 is
that run carried on to GDS: ``make ihp-final`` on the committed flow found
every stage up to routing current and ran only the final report and the GDS.

.. list-table:: ihp-final-4
   :header-rows: 1

   * - Figure
     - Value
   * - After the tree (flow, slow)
     - -0.571 ns against the 4.0 ns stage targets (TNS -2.97 ns); hold
       +0.053 ns (fast)
   * - Global route
     - no overflow (Metal2 64.6%, Metal3 57.0%, total 33.2%); repair at the
       0.5 ns target left the error stage 0.63 ns short of its 3.5 ns aim
       (397 endpoints), 3 hold endpoints repaired
   * - Detailed route markers after each pass
     - 6,228, 1,660, 1,462, 19, 0, then 28, 1, 4, 0 in the antenna rounds
   * - Flow report, slow corner
     - -0.318 ns setup (TNS -1.64 ns): the 4.0 ns stage targets, which the
       final SDC still holds; against the period alone the worst path is the
       ACS loop at +0.334 ns
   * - Sign-off setup, slow at maximum RC
     - +0.057 ns (ACS loop, ``acs_metric[9]`` to ``acs_metric[1]`` of state 0)
   * - Sign-off hold, fast
     - +0.064 ns (``out_error1[5]`` of the mid tap to a survivor scan input)
   * - Port registers from the mean, slow
     - 100 ps (at most 300); clock-pin slew 69 ps at typical (at most 150)
   * - Static drop, VDD / VSS
     - 0.31% / 0.27%
   * - Power, workload at typical
     - 64.2 mW
   * - Cells placed, cell area
     - 33,332, 500,972 um2 (57.9% of the core box, 77.1% of the L core)
   * - Stage balance (flow SPEF)
     - 0.701 ns (error 3.822 ns against BMU 3 3.121 ns, limit 0.893)
   * - Run time
     - placement 6 min, tree 2.5 min, global route 12 min, detailed route
       35 min, final report and GDS 2 min

``signoff run signoff/vd_ihp.toml -j 6 --record`` gave SIGNOFF PASS for
vd_ihp in 16.5 minutes: 28 checks passed, among them slack (both modes at the
slow, typical and fast corners), gatesim, equiv, rtl, crossings, antenna, drc
(862 rules, density not checked), lvs (78,789 instances, 33,329 nets),
ir and the goals; frozen, macros, rebuilt, levels, faults and record had
nothing to judge. The routed scan shift simulation passes on all eight chains
with the flop models' 0.1 ns clock-to-output delay. Sign-off's setup slack is
0.28 ns below the flow's on the same path, as in ihp-final-2, because it
extracts at maximum RC.

Sign-off setup is +0.057 ns here against +0.156 ns in ihp-final-2 (RTL
d877262). The two runs differ in RTL, placement and repair targets, and what
took the 0.1 ns from the loop is not separated; ihp-final-3 was not signed
off. The cell area grew from 491,637 um2 in ihp-final-3 to 500,787 um2 in
ihp-final-4 (both counted by the floorplan check), with the stage targets and
the guide of the metric copy. Picture: ``pictures/vd_ihp_routed.png``, Metal2
to Metal5, drawn by ``scripts/layout_picture.py`` from the GDS.
