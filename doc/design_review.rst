Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second reading of the plan
against the requirements added cases 12 and 13. Each row gives the failing
case, its severity, the fix, and the bench run or layout run that covers it.
Bench runs are named as in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one idle clock among the three pairs after pair n, pair n left the
       shallow tap after 14 clocks instead of 13, and a stream that stopped
       kept its last pairs inside until the next burst.
     - high
     - Rows, sample line and taps move on every clock. An idle clock holds the
       metrics, shifts each row onto itself and marks the slot empty on a
       shared slot-valid line. Every pair takes d + 9 clocks.
     - bench run ``gaps`` (latency of every pair checked, last pair leaves on
       time) and the latency checks of every run
   * - 2
     - A core reset zeroed the target, so an update near a core reset had two
       outcomes depending on the order.
     - high
     - The configuration is reset by ``ring_rst_n`` alone. A core reset clears
       the datapath only, and a transfer completes during it.
     - bench runs ``core_reset`` (target kept), ``update_in_reset`` (applied
       once) and ``ring_reset`` (target returns to zero, traffic goes on)
   * - 3
     - The decision fan-out to the survivor rows sat inside the one-clock ACS
       loop: on IHP at the slow corner about 0.37 ns of row selects on top of
       a 5.7 to 5.9 ns metric loop.
     - high
     - Decisions are registered and cloned, rows load one clock later, tap bits
       are delayed two clocks, latency unchanged. Carry-save compare, reset and
       hold folded into the select, fast cells for the ASAP7 loop.
     - placed timing at the slow corner on both kits, with the ACS loop and
       the row load reported as their own groups by the stage-balance script
   * - 4
     - After a core reset the rebuild used zero context, so the first pairs
       carried false errors (off by 6.0, 3.0 and 1.0 for the target
       (1.0, 1.5, 1.0, 0.5)).
     - medium
     - Each tap keeps its valid low for the first two valid slots after a core
       reset.
     - bench run ``core_reset``: the first output is the third pair accepted,
       with the model's errors
   * - 5
     - For 33 clocks after an update the deep tap rebuilt old-target decisions
       with new levels, and nothing at the ports marked it.
     - medium
     - A one-bit epoch travels with each pair, the core keeps the current and
       previous level tables, and each pair is rebuilt with its own table. The
       next switch waits until the older epoch has drained.
     - bench run ``update_traffic``: every error checked against the pair's
       own target
   * - 6
     - An update could be dropped without a sign, and no spacing held while the
       core was in reset.
     - medium
     - Transfers complete during a core reset and take under 10 ring clocks
       while the clock ratio is at least four. The specification sets the
       spacing at 16 ring clocks, which a controller meets because a new target
       takes 24 shifts.
     - bench run ``update_spacing``: updates at the minimum spacing all
       applied, one inside a transfer ignored
   * - 7
     - ``SURVIVOR_STEPS`` moves the size by under 2% over 16 to 32 and cannot
       differ between the kits.
     - medium
     - One value for both kits, set after both first syntheses, and the planned
       size corrected if the counts stay off.
     - first synthesis of both kits, recorded in the run records
   * - 8
     - The first IHP outline guess was about 10% small for 2,300 scan flops.
     - medium
     - The outline is computed from the first scan-inserted synthesis.
     - outline script output and the floorplan check at the first placement
   * - 9
     - The first BMU cut put the square and the branch sum 273 ps apart on
       ASAP7, against 150 ps allowed.
     - medium
     - Re-cut: difference and flag, then small squares and products, then one
       final adder fused with the branch sum.
     - stage-balance script on the placed database of both kits
   * - 10
     - Survivor position 1, the sign of the error and the ring bit order were
       not fixed.
     - low
     - Position 1 holds the row's own pair, the error is the sample minus the
       level, and the ring order is specified.
     - every bench run (exact compare with the model)
   * - 11
     - Clock-gated registers with a synchronous reset never cleared, and
       power-up left X at the outputs.
     - medium
     - Every gate's enable includes its domain's synchronous reset.
     - four-state reset simulation and the mid-traffic reset runs
   * - 12
     - A ring reset of one ring period during a transfer released the core
       half of the handshake while the request was still high, so the core
       reloaded the old target after the reset.
     - medium
     - Each reset must be held for at least four clocks of its domain, so the
       request is cleared before the core half leaves reset.
     - bench run ``ring_reset_min``: minimum-width ring resets at each phase of
       a transfer
   * - 13
     - The context registers loaded only on a valid output, so after a core
       reset the third pair was rebuilt with zero context (error0 of 2.0 for
       g0 = g1 = 1.0, all bits 1, samples 2.0).
     - medium
     - The context loads on every valid slot, including the two suppressed
       ones.
     - bench run ``core_reset`` (the case above, error 0)

Smaller points now stated in the plan and the interface: the exact clock on
which each reset ends, both resets applied after a scan test, the sample line
length of ``SURVIVOR_STEPS`` + 8 stages, and the ASAP7 strap pitch.

Review of ECO 1
---------------

The plan for ECO 1 (the symmetric error clamp and the IHP ACS-loop repair on
the release 1.0 databases) was reviewed in the same way, twice, by reviewers
who had no part in it. Rows E1 to E5 come from the first reading and F1 to F6
from the second, which worked cases through the released netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Two or three gate levels chained after the saturation mux add 0.4 to
       0.9 ns to the IHP error stage, which reached 3.98 to 4.23 ns in early
       runs against a bound of 4.116 ns (ihp-final-5 spreads 3.223 to
       3.696 ns), while its 2 ns of setup slack leaves repair idle.
     - high
     - The forced bit is formed beside the saturation, from the difference
       nets and the propagate terms of the level and sample bits, and only
       one gate follows the old bit-0 logic.
     - stage balance on the routed ECO databases of both kits
   * - E2
     - Rebuffering the net of the IHP ACS-loop XNOR repeats the stop of the
       release ECO round (RSZ-0075, then RSZ-0074).
     - high
     - The ECO script clones the XNOR on its own inputs and moves the two
       far loads to the clone before routing, and repair is not run on the
       loop.
     - ACS-loop slack at sign-off on vd_ihp_eco1, before and after
   * - E3
     - Rerouting only the touched nets crashed the release ECO stage, and a
       full reroute re-rolls every margin (ASAP7 hold +12.0 ps, IHP ACS
       +0.020 ns).
     - medium
     - Incremental routing: only the touched nets lose their wires, and the
       nets that the router changes on its own are counted. Every endpoint
       is timed in both modes at both corners with sign-off's extraction.
     - whole sign-off runs of both ECO levels, nets_rerouted recorded
   * - E4
     - The bench holds twelve runs, and the release cases give -128 only at
       the shallow tap and only through saturation, so a patch that changes
       only the saturation constant passes.
     - medium
     - The stimulus joins ``extremes``: on each of the six outputs a pair at
       exactly -128 and pairs below it.
     - ECO bench of both kits, and the same cases failing on release 1.0
   * - E5
     - Repair that resizes or removes start cells fails the frozen check.
     - medium
     - New cells go into free sites, and legalization runs with every start
       cell locked and checks that none moved. A start cell changes its
       master only to another threshold voltage of the same footprint, in
       its place, with no wire changed (the ECO's repair step).
     - frozen check of both ECO levels: cells_moved and cells_removed at 0,
       cells_resized at the repair step's count
   * - F1
     - The forced bit must be low under the core reset. The output registers
       have the reset folded into their D logic, and the d[8] net is not
       gated by it, so a difference of -128 on a reset edge would give
       ``0000_0001``. On ASAP7 no net equals d[7], and the mid and deep cones
       keep no d[6].
     - high
     - The zero test of d[6:0] includes the reset, and it is built from the
       kept difference nets and, where a bit is missing, from the XOR of the
       sample and level bits (the propagate term). The negative overflow is
       taken gated by the reset.
     - equivalence of both ECO levels with the resynthesized patched RTL,
       which compares the next state of every register, and the four-state
       reset simulation of the patched RTL
   * - F2
     - A frozen exception for filler matches nothing, because the check
       leaves physical cells out, and an exception that matches nothing
       fails.
     - medium
     - No exception.
     - frozen check of both ECO levels
   * - F3
     - The ECO levels were neither in CI nor in ``make signoff``.
     - medium
     - CI runs the patched model test and ``lock,design,bench`` of both ECO
       levels. ``make signoff`` builds and signs off all four levels.
     - CI rehearsal and the release 1.1 run
   * - F4
     - A clone of the ACS XNOR loads its critical input net with its input
       pin and wire.
     - low
     - The clone is placed beside the loads it takes, and the split is kept
       only where the estimated gain, net of the cost on the input drivers,
       exceeds 150 ps. Only the one XNOR qualifies.
     - ACS-loop slack at sign-off on vd_ihp_eco1
   * - F5
     - Every tap can reach -128 and below in gapped traffic, so no tap may
       be left out as unreachable.
     - low
     - The probes reach all six outputs.
     - ECO bench ``extremes``
   * - F6
     - Nothing compared the ECO abstract with release 1.0's.
     - low
     - The ECO levels' rebuilt check compares the LEF built from the ECO
       database with the committed release 1.0 LEF.
     - rebuilt check of both ECO levels

Review of the 1.2 GHz grade plan
--------------------------------

The plan for the 1.2 GHz ASAP7 grade and its draft limits were read against
the requirements and the released project by a reviewer with no part in the
plan, who worked cases through them. The plan's grade section and the
specification's grade limits carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench and the model cannot run at 0.833 ns. The model needs a
       core period that is a multiple of 4 ps, and with that relaxed, core
       edge 624 meets ring line 52's input change inside every case. 832 ps
       meets ring line 13. The ratio-4 cases hold 1,000 ps, which the bench
       refuses at another period.
     - high
     - SDC, design file and bench at 828 ps (even core edges, odd ring
       edges), with two case sets at 828/10,000 ps and 828/3,312 ps. The
       limit stays at 0.833 ns.
     - bench of vd_asap7_1g2, all twelve runs, with its time measured
   * - G2
     - The VSS drop misses 2% at the grade's power: 11.4 mV (1.63%) at
       14.63 mW scales to 2.00% at 18 mW and 2.11% at 19 mW, and wider M8
       (asap7-grid-1) gained only 4%.
     - high
     - The grid is settled first, on a copy of release 1.1's database with
       sign-off's IR check, to at most 1.54% VSS at 14.63 mW. M9 changes
       would be listed LEF differences.
     - sign-off IR of the grid trials and of vd_asap7_1g2 at the parent's
       feed points
   * - G3
     - ``outline.py`` sizes the L from the grade's netlist, which moves every
       pin and the notch, and the 58% start check then fails or reads the
       release's comment line.
     - high
     - The die and core are release 1.1's, a ``[frozen]`` table keeps pins,
       pin order and outline against release 1.1's database, and the start
       utilization is measured on the grade's own floorplan. The placed
       range of 55 to 70% holds, and above 65% at the start the job stops.
     - frozen check of vd_asap7_1g2 and the floorplan check with
       ``--start-odb``
   * - G4
     - The draft limits held neither a power budget nor the feed points, and
       the 2% IR limit depends on where the parent feeds the block (1.03%
       fed at every supply pin, 3.33% at the parent's points on
       asap7-final-3).
     - high
     - A power goal of at most 19 mW in the grade's limits. The feed points
       stay in the project's configuration, printed from the routed database
       by ``scripts/feed_points.py``.
     - whole sign-off of vd_asap7_1g2
   * - G5
     - The loop's budget was overstated, and the feed-forward stages were
       said not to fit.
     - low
     - 1000 - 30 - 23.3 = 946.7 ps against 798 ps of room is a loss of
       149 ps (16%). The routed stages took 677 to 761 ps, which fit, so
       they stay in RVT and LVT.
     - placed and routed timing of the grade, with the ACS loop and each
       stage reported
   * - G6
     - Release 1.2 had no definition if the period is missed.
     - low
     - After three different attempts that miss, release 1.2 is not made,
       and the README says that the grade is not signed off, with its best
       period and limiting path.
     - README and run table
   * - G7
     - The bench may not keep to its time guideline at the new ratio, since
       ring-driven cases take up to 20% more core clocks.
     - low
     - The grade's bench time is measured and the design file's figure set
       from it.
     - bench of vd_asap7_1g2 in CI

Review of the IHP power recovery plan
------------------------------------

The plan for the IHP power-recovery level and its draft limits were read
against the requirements, the plan's section and the released project, and
cases were worked through them. The limits
add only the power goal to ``vd_ihp``'s; IR, area, feed points, the LEF
promise, the frozen keep list and the comparability of the workload figure
gave no failing case. The plan's section *IHP power recovery* carries each
fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The levers that the plan named account for well under the 6.68 mW
       needed. The tree already clusters eight sinks, the kit's fanout
       limit, and only its 41 trunk nets carry the non-default rule, so
       neither saves anything; the draft's "73 sg13g2_buf_16" counted router
       markers, not buffers, and about 2.7 mW was priced in all.
     - high
     - A breakdown of release 1.1's database comes first (tree by master,
       register clock pins, logic by unit, hold and repair buffers, each by
       internal, switching and leakage), and each lever is priced from it.
       If the priced levers fall short of 6.68 mW, the job stops before any
       implementation attempt and reports.
     - breakdown of release 1.1 in the run record *IHP power recovery*,
       adding up to sign-off's 65.68 mW
   * - P2
     - A fresh flow cannot hold the ACS loop at release 1.1's +0.141 ns,
       which came from ECO 1's XNOR clone; the same flow reached +0.020 and
       +0.057 ns at sign-off, and rebuffering the XNOR stopped
       repair_timing (RSZ-0075, RSZ-0074).
     - high
     - The ACS-loop split runs in the level's flow before routing, found by
       query as in ECO 1. The loop keeps at least +0.020 ns and aims at
       +0.141 ns, and the levers leave its cells alone.
     - sign-off ACS-loop slack of vd_ihp_lp, before and after the split,
       with the path
   * - P3
     - Clock latency was named as a lever although nothing bounds it, and
       the parent times against it: the port budgets count from the mean
       register arrival, so a tree 0.5 ns later moves every arc at all
       sixteen instances while every block check passes.
     - medium
     - Latency is not a lever. The mean arrival at slow and fast is
       reported against release 1.1's, and a change of more than 0.1 ns is
       listed for the parent with the rebuilt Liberty models.
     - clock report of vd_ihp_lp against release 1.1's, in the integration
       notes
   * - P4
     - The draft withheld release 1.3 after three misses, against the
       requirements, which let the release go on from the best routed
       database with the miss listed.
     - medium
     - After three well-founded misses the power goal stays pending with
       its best figure and cause, release 1.3 is made from the best routed
       database, and the README says that it is not signed off.
     - README and run table of release 1.3

Status of the covering runs
---------------------------

For ECO 1: the stimulus of E4 and F5 fails on release 1.0 and passes on the
patched RTL on both kits (test plan, *Error clamp of ECO 1*). E1 holds on
both ECO databases. On IHP the error stage became the longest at 3.874 ns,
a spread of 0.651 ns against 0.893; the first try, with the new cells on the
registers, measured 4.622 ns. On ASAP7 the spread is 66 ps against 150. E2
and F4: one clone on IHP, which took the ACS loop from +0.0196 to +0.141 ns
at sign-off. E3: IHP routed incrementally (209 nets rerouted at sign-off's
count). ASAP7 did not close incrementally and routes every signal net again,
and its ACS loop came out at +20.7 ps against release 1.0's +23.3 ps; the
repair step's one threshold-voltage swap brought it to +27.1 ps (record
*ECO 1*). E5 and F2: the frozen check passed on both ECO levels, with 0 cells
moved or removed, and 1 cell resized on ASAP7 (the swap) and none on IHP. F1 rests on the equivalence of each ECO level
with its resynthesized patched RTL, which passed on both (every register and
output), and on the reset simulation of the patched RTL. F3 and F6 are
covered by the CI rehearsal and the ``rebuilt`` check of both ECO levels.


For the IHP power level (runs ihp-lp-breakdown, ihp-lp-1 and ihp-lp-2,
record *IHP power recovery*): P1, the breakdown of release 1.1 adds up to
sign-off's 65.68 mW and prices the tree's masters at 10.78 mW, since the
tree held 693 ``sg13g2_buf_16`` and not 73; the level reads 53.60 mW at
sign-off. P2, the split ran before global routing on both attempts and
found no loaded compare gate; the ACS loop reads -0.065 ns on attempt 1,
whose ECO round timed with nominal parasitics, and +0.167 ns on attempt 2,
whose round times with sign-off's extraction, so before and after the
split are the same. P3, the mean ``clk`` arrival moved +0.102 ns at slow
and -0.005 ns at fast, and ``ring_clk`` -0.137 and -0.064 ns; both are in
the integration notes with the level's models. P4 did not arise for power,
which was met on the first attempt; the stage balance, which the level
misses, is stated in the README and the run table in the same way.

For the grade (run asap7-1g2-2, record *1.2 GHz ASAP7 grade*): G1, the
grade's bench passes all twelve runs at 828 ps with both case sets. G2, the
grid trials took VSS from 1.63% to 1.05% at 14.64 mW on release 1.1's
database, and the grade reads VDD 1.12% and VSS 1.16% at 18.39 mW at its
own sign-off. G3, the frozen check passes with 0 changes to pins, pin order
and outline, and the floorplan check reads 58.3% at the start on the grade's
own floorplan, the same as the release, because synthesis at 828 ps gave the
release's netlist. G4, the power goal passes at 18.39 mW. G5, the ACS loop
has +21.2 ps and the stages spread 58.1 ps on the routed database. G6 did not
arise, since the second attempt met the period. G7, the bench's runs took
0.49 s and the bench check 19.8 s with its build.

Every bench run named above passes on both kits at 32 survivor steps, with
every output compared on every clock and the latency of every pair checked.
The four-state reset simulation finds no unknown output after reset on either
kit. Finding 3 holds on the routed layouts of RTL a68bfc1 on the outlines of
the frozen RTL (ACS loop setup +23.3 ps on ASAP7 and +0.020 ns on IHP at
sign-off, runs asap7-final-4 and ihp-final-5). Finding 9 holds there too: the
feed-forward stages spread 84 ps on ASAP7 and 0.473 ns on IHP against 150 ps
and 0.893 ns (run records resizing and asap7_feed), after finder 3 was folded into select and,
on IHP, the repairs were given stage targets. At RTL d877262 they spread 185 ps and
1.950 ns at placement. Findings 7 and 8 are recorded in the first-synthesis record
and checked by the floorplan script at every placement.
