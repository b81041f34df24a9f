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
The next move is to give finder 3 more of the selection (the choice among the
pairs of the two remaining states) and to take the saturation flag of BMU 1
off its subtractor's carry chain.

The script was seen to fail on a database whose register names did not match
its groups (``no register matches``) and on the spread itself.

On the routed databases (asap7-final-1 and ihp-final-2, with the flow's
extracted parasitics and the built clock trees) the spread is 191 ps on ASAP7
(BMU 1 762 ps against select 571 ps) and 1.974 ns on IHP (error 4.226 ns
against finder 3 2.252 ns), so routing moved neither figure much.
