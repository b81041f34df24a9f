ASAP7 placement
===============

``asap7-place-1`` and ``-2`` took the first synthesis (24 steps) through the
floorplan, scan swap, placement and stitching, and ``asap7-place-3`` did the
same at 32 steps. Slacks are at the SS corner with ideal clocks, 5% derate and
30 ps uncertainty.

The first synthesis let ABC choose among RVT, LVT and SLVT, and it made 26.4%
of the cells SLVT. That would leave no room under the 28% limit for the
repairs that follow, so synthesis now maps to RVT and LVT only and repair may
add SLVT where a path needs it. After placement the mix was RVT 82%, LVT 18%
and SLVT 0%.

.. list-table:: Worst setup slack by path class, asap7-place-2 (24 steps)
   :header-rows: 1

   * - Class
     - Slack
     - Worst path
   * - BMU 1 from the level table
     - +33.7 ps
     - ``u_shadow.level_current`` to ``bmu1_saturated``
   * - ACS loop
     - +76.6 ps
     - metric to metric
   * - BMU 1 from the samples
     - +104.9 ps
     - ``sample0_copy`` to ``bmu1_magnitude``
   * - finder 1, 2, 3
     - +109, +200, +296 ps
     - 
   * - BMU 3
     - +163.6 ps
     - ``square_high`` to ``branch``
   * - rebuild
     - +179.3 ps
     - ``u_shadow.epoch`` to ``rebuild_level0``
   * - error
     - +193.2 ps
     - 
   * - decision to row
     - +440.3 ps
     - 
   * - select
     - +515.2 ps
     - 
   * - BMU 2
     - +539.9 ps
     - 

Each ``level_current`` bit drives about 46 loads, the two branch-metric units
of its level and the rebuild multiplexers of three taps, through an inverter
and a buffer of 30 loads with 138 ps of slew. Each metric flop drives 12 loads,
the first finder stage among them. Global routing of this placement gave no
overflow and 19% usage, and the worst slack with its parasitics was +3.1 ps.

At 32 steps (``asap7-place-3``) the worst slack was +82.9 ps and the ACS loop
was the worst class. The level-table path moved to +121 ps, so it depends on
where the placer puts the table.

The feed-forward stages spread 506 ps against the 150 ps that the
requirements allow (BMU 1 at +34 ps against BMU 2 at +540 ps and select at
+515 ps). The stage cuts were moved in the RTL after this run (see the stage
balance record).

Fast-corner hold was clean except four scan-in paths at -10 ps, which come
before the clock tree and its hold repair.
