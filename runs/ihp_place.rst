IHP placement
=============

``ihp-place-1`` took the first synthesis through the floorplan, scan swap,
global placement, stitching, detailed placement and the flow's timing repair.
The timing report showed about -16 ns on every ``SCE`` pin:

.. code-block:: text

   wns max -16.x   (every endpoint a scan flop's SCE pin)

The flow SDC had given ``scan_en`` a budget on ``ring_clk`` as well as on
``clk``, so the path from the port ran into the 5.952 ns bound of the
crossings. Repair spent itself on these false misses, and the real worst path
(the ACS loop, -0.003 ns) was left as it was. ``scan_en`` is now timed on
``clk`` only.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (slow)
     - TNS
     - Hold (fast)
     - Utilization of the L
   * - ihp-place-1
     - 24 steps
     - about -16 ns (false, scan_en)
     - 
     - 
     - 
   * - ihp-place-2
     - 24 steps
     - +0.160 ns
     - 0
     - +0.06 ns
     - 62.8%
   * - ihp-place-3
     - 32 steps, stage names
     - +0.20 ns
     - 0
     - 
     - 

Slacks are from the placed database with ideal clocks, 5% derate and 180 ps
uncertainty. In ``ihp-place-2`` the worst path classes were the ACS loop
(5.252 ns arrival, +0.160 ns), finder stage 1 (4.917 ns), the rebuild's table
choice from the epoch register (4.475 ns) and branch-metric stage 1 from the
level table (4.326 ns). The placer also reported 24% of its tiles over
capacity with the per-layer global-route adjustments of the tool notes, so it
now sees a flat 0.3 and the per-layer values apply at global routing only
(18.5% of tiles, peak 1.03). Global routing was not run.

The L outline was sized from ``ihp-synth-1`` without ABC's buffers: a core
box of 1316.16 x 657.72 um, an L of 649,249 um2, 57.7% at the start. Each IHP
flop needs a tie cell for its unused reset pin after the scan swap, which the
outline script does not count, so the floorplan starts at 60.6%.
