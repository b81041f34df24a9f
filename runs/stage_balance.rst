Stage balance
=============

``scripts/stage_balance.py`` reports the worst setup path into each
feed-forward stage at the slow corner on a placed database, measured from the
registers before the stage. The core reset's fan-out reaches the valid bits and
output registers of every stage from one synchronizer, so it is reported as a
group of its own and kept out of the balance. The limit is 15% of the period:
150 ps on ASAP7 and 0.893 ns on IHP.

The first placements (``asap7-place-3`` and ``ihp-place-3``, RTL 6f372ce)
spread 666 ps and 3.03 ns, with finder stage 1 the longest on both kits and
branch-metric stage 2 the shortest. Finder 1 waited on the ACS metric
registers, which drove the loop and the finder together, and BMU 1 waited on
the level table, whose bits drove 46 loads. Commit d877262 moved the cuts (see
the plan, Pipeline and latency) and gave the finder and the BMU their own
copies of the metrics and of the level table.

.. list-table:: Path delay into each stage after the move (RTL d877262)
   :header-rows: 1

   * - Stage
     - asap7-place-4 (ps)
     - ihp-place-4 (ns)
   * - BMU 1
     - 758
     - 4.205
   * - BMU 2
     - 745
     - 3.815
   * - BMU 3
     - 736
     - 3.903
   * - finder 1
     - 708
     - 4.055
   * - finder 2
     - 693
     - 3.619
   * - finder 3
     - 581
     - 2.255
   * - select
     - 573
     - 3.519
   * - rebuild
     - 649
     - 4.152
   * - error
     - 653
     - 4.110
   * - spread (limit)
     - 185 (150)
     - 1.950 (0.893)
   * - ACS loop, not balanced
     - 851 (+55.8 slack)
     - 5.374 (+0.004 slack)
   * - row load, not balanced
     - 523
     - 3.781
   * - core reset, not balanced
     - 580
     - 5.080

Both kits still miss the limit, and the item stands in the pending list. On
ASAP7 the move took the spread from 666 to 185 ps, and finder 3 and select are
now the short stages against BMU 1. On IHP every stage but finder 3 lies
within 0.69 ns, and finder 3, a single 12-bit comparison, is the one outlier.
The next move was to give finder 3 more of the selection (the choice among the
pairs of the two remaining states).

The script was seen to fail on a database whose register names did not match
its groups (``no register matches``) and on the spread itself.

On the routed databases (asap7-final-1 and ihp-final-2, with the flow's
extracted parasitics and the built clock trees) the spread is 191 ps on ASAP7
(BMU 1 762 ps against select 571 ps) and 1.974 ns on IHP (error 4.226 ns
against finder 3 2.252 ns), so routing moved neither figure much.

Finder 3 folded into select (RTL a68bfc1)
-----------------------------------------

The routed databases showed finder 3, a bare 12-bit compare, as the shortest
stage on both kits, and the finder's metric copy as the worst path of the ACS
loop on ASAP7, because it loaded from the loop's select like the loop register.
Commit a68bfc1 loads the copy from the loop register, one clock later, drops
finder 3 and runs the last compare in each tap's select stage (the plan,
Pipeline and latency). The copy is now a delay-only register, reported as
"metric copy" outside the balance.

.. list-table:: Spread of the feed-forward stages, RTL a68bfc1
   :header-rows: 1

   * - Run
     - Database
     - ASAP7 (limit 150 ps)
     - IHP (limit 0.893 ns)
   * - asap7-place-5, ihp-place-5
     - placed
     - 83 ps (finder 2 736, rebuild 653)
     - 1.253 ns (BMU 2 4.539, BMU 3 3.286)
   * - asap7-final-2, ihp-final-3
     - routed, flow SPEF
     - 89 ps (finder 2 762, error 673)
     - 1.111 ns (rebuild 4.463, BMU 3 3.353)

ASAP7 now meets the limit. On IHP, repair leaves any stage with 0.6 to 0.8 ns
of slack as synthesis made it, so the long stages stayed long. The IHP flow
therefore gives the repairs after the tree flow-only maximum delays of 4.0 ns
into the registers that end each stage (``flow/ihp/stage_targets.tcl``; the
IHP flow notes, Stage targets).

.. list-table:: IHP stage targets, RTL a68bfc1 (placement parasitics)
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - After global route
   * - ihp-stage-1
     - targets of 4.0 ns
     - 
     - 1.183 ns: finder 1 4.313 behind 14 rebuffer cells in series
   * - ihp-stage-2
     - as 1, repair without buffering at global route
     - 
     - stopped: finder 1 stayed 0.78 ns short of its target after 2,000
       sizing moves
   * - ihp-stage-3
     - as 1, the metric copy guided into the finder's box
     - 0.717 ns (error 4.055, rebuild 3.338)
     - 0.792 ns (error 3.981, BMU 3 3.189)

In ihp-stage-1 finder 1 was the only stage that the targets did not shorten.
Its path ran from the metric copy in the ACS box to the finder's box, and
repair strung buffers along that wire. In ihp-stage-3 the copy sits with the
finder, the wire lies on the copy's own path (3.5 ns of slack), and finder 1
drops to 3.50 ns. The error stage, a ripple subtract and its saturation, is
now the longest, and sizing did not take it below 3.98 ns.
