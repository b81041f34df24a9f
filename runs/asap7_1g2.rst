1.2 GHz ASAP7 grade
===================

The grade ``vd_asap7_1g2`` is release 1.1's RTL hardened again on ASAP7 for a
core period of 828 ps, in release 1.1's outline and with its pins. The flow is
the release's, with the grade settings of ``flow/asap7/grade_1g2.mk``:
the period (``VD_CORE_PERIOD_PS``), the ACS loop in SLVT from synthesis on
(``flow/asap7/acs_slvt.tcl``) and the grade's grid
(``flow/asap7/grid_1g2.tcl``). Every stage runs on 6 threads, in the flow
variant ``1g2`` beside the release results.

Grid trial
----------

The grid was settled first, on copies of release 1.1's routed database. Each
trial rebuilt the grid on the copy (``pdngen -ripup``, then the grid file and
``pdngen``) and ran sign-off's power and IR checks on it with the parent's
feed points of ``signoff/vd_asap7.common.toml`` (``signoff run TRIAL --only
power,ir``, 14.64 mW). Trial 0, the released grid rebuilt, gave release 1.1's
own figures, so the method adds nothing of its own::

   pass drop/VSS: 1.6301 % (at most 2), 11.4 mV at clkbuf_0_clk (64.962, 38.34)

The 11.4 mV of that worst VSS pin splits along its current path as 4.71 mV in
the M1 and M2 rails, 0.85 mV in the stack up to M5, 1.04 mV in M5 and M6,
0.25 mV in V6, M7 and V7, 0.31 mV in V8, 3.87 mV in M8 and 0.39 mV in M9. We
read this from the IR check's own resistor network, dumped with
``write_pg_spice`` from a rerun of its OpenROAD script and solved against its
``VSS.voltage.csv`` (the currents agreed to 0.5 uA). The via stacks are not
what limits the drop, so more cuts, which the plan proposed, would gain
little. Three things set it:

- The upper arm's rows end at x = 65.88 um, but its last VSS strap on M5 is
  at 60.78 um, so the last 5.1 um of every rail is fed from one side. The
  clock root buffer (``clkbuf_0_clk``, a BUFx24) sits at that end. The lower
  arm's east end repeats this (10.13 mV at (127.98, 22.14)).
- A VDD strap on M8 (y = 15.48 to 17.08 um) lies under the two southern VSS
  bumps, so their 6.3 and 7.4 mA run along M9 first. The M8 beside them sits
  at 1.67 and 2.29 mV, against 0.19 mV at the northern bump.
- M9 reaches 7.13 mV east of the bump at (89.48, 16.74).

.. list-table:: Static drop at the parent's feed points, on copies of release 1.1 (14.64 mW)
   :header-rows: 1

   * - Run
     - Change from the released grid
     - VDD
     - VSS
   * - asap7-1g2-grid-0
     - none
     - 0.880% (6.16 mV)
     - 1.630% (11.4 mV)
   * - asap7-1g2-grid-1
     - M8 shifted so that a VSS strap covers each VSS bump, M7 at 5.4 um,
       an M5 pair inside both east edges
     - 1.037% (7.26 mV)
     - 1.052% (7.36 mV)
   * - asap7-1g2-grid-2
     - as grid-1, and an M6 pair inside both top edges
     - 1.034% (7.23 mV)
     - 1.046% (7.32 mV)

Grid-2 is the grade's grid. VSS is at 1.046% against the target of 1.54%,
which scales to 1.36% at 19 mW. VDD rose by 0.15 points, because its bumps now
fall between M8 straps, which its eight feed points can afford. No M8 pattern
serves both nets' bumps, since the two bump rows are 6.2 strap pitches apart.
The three changes of grid-1 were tried together and were not separated. The
M6 pair of grid-2 barely moved the worst pin but took the top rows of the
upper arm from 5.84 and 6.41 mV to 4.40 and 5.24 mV (VDD and VSS).

``pdn.tcl`` stays as it is, because releases 1.0 and 1.1 rebuild from it.
``grid_1g2.tcl`` sources it with its M8 line skipped and then draws M8 again
at the new offset. M9 and the supply pins do not move, so the LEF's supply
pins are release 1.0's, and ``scripts/feed_points.py`` prints the same 8 VDD
and 3 VSS points on the trial databases.

The deck and the short check failed on the grid-2 copy (98 markers in 9
rules, 137 shorts such as ``VSS to _09779_ on M3 at 65.243 7.020 um``), all
at the new M5 and M6 pairs, where release 1.1's signal wires already ran.
With the signal wires removed, the same copy passed the deck (0 judged
markers). The grade routes after its grid is built, so its own DRC and short
check judge the grid. The M5 pair at x = 130.1 um fell in none of the 36
windows that the deck ran.

Synthesis
---------

Synthesis at 828 ps (ABC with ``-D 828``) gave the netlist of release 1.1's
synthesis at 1,000 ps byte for byte: 26,809 cells, 20,786 RVT and 6,023 LVT,
3,240 flops. ABC's delay script maps this design the same way at either
period, so the grade's extra speed has to come from threshold voltages,
placement and repair. ``acs_slvt.tcl`` then found 6,668 gates in both the
fan-out and the fan-in of the 96 path-metric registers and swapped all of
them to SLVT in place::

   [INFO FLW-0952] ACS loop: 96 metric registers, 6668 gates, 6668 swapped to SLVT, 0 already SLVT or without a flavour.

That is 24.9% of the synthesized cells. At synthesis, with ideal clocks and
no wires, the loop's worst arrival went from 656 ps (release netlist, RVT and
LVT) off the list of the three worst endpoints, which became BMU 3 at 628 ps.

Floorplan and placement
-----------------------

The floorplan is release 1.1's outline, so the floorplan check on the grade's
own floorplan database reads the same start as the release::

   PASS  start          58.3% of the L core at the floorplan (26816 cells, 3673 um2), range 55% to 65%, outline sized for 58.3%

The plan expected 59 to 61% from a larger netlist, but synthesis did not grow
it. Placement took 7 minutes. After detailed placement, with ideal clocks and
placement parasitics, every stage had positive slack and the stages spread
106 ps against the limit of 124 ps (``scripts/stage_balance.py``):

.. list-table:: Worst path of each stage (slow corner, 828 ps)
   :header-rows: 1

   * - Stage
     - Placed, ideal clocks
     - After the tree and repair
   * - BMU 1
     - 673.7 ps, +71.1 ps
     - 683.1 ps, +2.9 ps
   * - BMU 2
     - 701.9 ps, +55.4 ps
     - 711.2 ps, +5.7 ps
   * - BMU 3
     - 714.4 ps, +38.7 ps
     - 712.4 ps, +1.2 ps
   * - finder 1
     - 719.2 ps, +31.9 ps
     - 716.5 ps, +10.0 ps
   * - finder 2
     - 667.8 ps, +97.0 ps
     - 671.0 ps, +54.4 ps
   * - select
     - 692.7 ps, +45.7 ps
     - 700.8 ps, +29.1 ps
   * - rebuild
     - 613.2 ps, +136.8 ps
     - 627.0 ps, +79.5 ps
   * - error
     - 644.4 ps, +91.7 ps
     - 670.0 ps, +37.8 ps
   * - ACS loop
     - 695.2 ps, +39.9 ps
     - 706.0 ps, +4.1 ps
   * - row load
     - 489.5 ps, +264.5 ps
     - 499.2 ps, +213.5 ps
   * - Spread of the stages
     - 106.0 ps
     - 89.5 ps

The placement by unit is ``runs/pictures/vd_asap7_1g2_placed.png``. The ACS,
its guide and the other units sit as in release 1.0.

Clock tree and global route
---------------------------

After the tree, the hook's repair found 6 endpoints below zero and mended
them with 4 threshold-voltage swaps, and it inserted 512 hold buffers for
505 hold endpoints below the 15 ps margin at FF. The flow then read +1.2 ps
of setup and +14.9 ps of hold with estimated parasitics. The skew that the tree adds eats
the margin that placement showed (the ACS loop lost 36 ps), and the repair
only aims at zero. Global routing had no overflow (M2 47%, M3 39%, M4 25% of
the tracks, 23.6% in all) and its repair mended 53 setup endpoints with 16
threshold-voltage swaps and 3 upsizings, and 22 hold endpoints with 22 hold
buffers, to +0.09 ps in the flow's estimate. Detailed routing closed to zero
markers in 25 minutes on 6 threads.

Attempt 1: the ECO round on the routed database
-----------------------------------------------

Extracted as the final report extracts it, the routed database of
asap7-1g2-1 read::

   eco: before  setup  -10.8377  hold   10.5468  slew   24  cap    0

The ECO round repaired it in the flow's timing with one buffer for slew and
nine threshold-voltage swaps, to +12.3 ps of setup and +10.5 ps of hold. The
grade's ECO round routes only the nets whose pins changed (35), where the
releases route every net again, and it met two things on the way:

- The router reads the tapered pin ends of the clock nets back as wires of
  their non-default rule, as on IHP (record *ECO 1*, router markers). The
  first router pass on the routed database with no edit reported 104
  markers at 90% of the die with the rule in place and none with the rule
  taken off the 29 clock nets that carry it. This is also the likely cause
  of most of ECO 1's 95 ASAP7 markers, which lay between clock nets and the
  rails. ``flow/common/eco.tcl`` now takes the rule off for an incremental
  route and puts it back after it, and the clock wires keep their geometry.
- Both runs then stopped at the end of the first pass with::

     [ERROR DRT-1231] Pin u_survivor.survivor_row\[154\]$_DFF_P_/SE does not have access point

  on ``net2295``, a scan-enable buffer net that the ECO did not touch. The
  round removes that net's wire and routes again, as ECO 1's layout step
  does.

Extraction drops the router's min-area patches from the wires in memory
(record *ECO 1*). The first incremental run extracted in the ECO session
itself and its router started the kept wires with 669,749 markers, so the
grade extracts the routed database in a session of its own.

The second round then closed to 148 markers in four passes and left them
alone through the 60 passes after (76 shorts, 52 end-of-line keep-outs and
spacing on M2 to M4, each between a rerouted net and a kept one). Routing
the 90 nets that they name again, kept nets included, gave the same 148
markers twice. Their cause was not found. The ECO round therefore fails on
any marker left by an incremental route, and the grade does not reroute
every net. Attempt 2 instead removes the cause of the ECO's repair: the
routed slack sat at zero because every repair before it aimed at zero.

Attempt 2: repairs with a setup margin
--------------------------------------

From the clock tree on, the repairs of asap7-1g2-2 aim at 25 ps of setup
(``SETUP_SLACK_MARGIN``, ``ASAP7_1G2_BACKEND`` in ``grade_1g2.mk``). Synthesis,
floorplan and placement are those of attempt 1. After the tree the hook's
repair swapped 40 cells to a faster threshold voltage for 49 endpoints and
inserted 516 hold buffers for 510 hold endpoints at FF, for +25.2 ps of setup
and +12.7 ps of hold in the flow. Global routing had no overflow (23.6% of
the tracks) and its repair made 45 threshold-voltage swaps and 2 upsizings
for 82 endpoints and added 30 hold buffers, to +25.0 ps. Detailed routing
closed to zero markers in 23 minutes, and the ECO round found nothing below
its margins::

   eco: before  setup   17.5936  hold   10.8415  slew    0  cap    0
   eco: nothing to repair, database copied unchanged

The whole flow took 29 minutes from the tree to GDS on 6 threads. The hold
buffers count 546 (516 after the tree, 30 at global route), against 534 in
attempt 1.

.. list-table:: Attempts
   :header-rows: 1

   * - Figure
     - asap7-1g2-1
     - asap7-1g2-2
   * - Setup target of the repairs
     - 0
     - 25 ps
   * - Setup after the tree, flow
     - +1.2 ps
     - +25.2 ps
   * - Setup at global route, flow
     - +0.1 ps
     - +25.0 ps
   * - Routed, extracted, flow's ECO round
     - -10.8 ps
     - +17.6 ps
   * - Hold buffers
     - 534
     - 546
   * - ECO round
     - 1 buffer, 9 swaps, incremental route left 148 markers
     - nothing to repair

Sign-off
--------

The whole ``signoff run signoff/vd_asap7_1g2.toml --record`` on the database
of asap7-1g2-2 gave **SIGNOFF PASS** (29 checks). A first whole run failed two
checks. ``sdc`` read the shift mode's crossing bound of 1 ns against the
specification's ``max_delay_ns`` of 0.833 ns::

   fail limits/shift: set_max_delay: 1 (at most 0.833)

``shift.sdc`` now bounds its crossings by the same grade setting as
``func.sdc``, and the grade's ``shift`` mode passes 828 ps. ``rebuilt`` had no
committed grade models yet.

.. list-table:: vd_asap7_1g2 at sign-off (asap7-1g2-2)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func
     - +17.6 ps
     - +123.6 ps
     - +171.8 ps
   * - Setup, shift
     - +454.8 ps
     - +566.5 ps
     - +626.1 ps
   * - Hold, func and shift
     - +25.1 ps
     - +15.8 ps
     - +7.3 ps
   * - Port registers from the mean, ``clk`` (limit 41.4 ps)
     - 22.8 ps
     - 13.9 ps
     - 9.3 ps

The worst setup path runs from a path metric to a decision register of the
same state, through the compare's SLVT XNOR chain and an RVT inverter and
NAND2 at the decision register, which lie outside the loop's cone::

   u_acs.gen_state[0].u_state.acs_metric[6]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)   0.4525
   place2186/Y (BUFx6f_ASAP7_75t_L)                                           0.5063
   _48779_/Y (AND4x1_ASAP7_75t_SL)                                            0.8974
   _36691_/Y (NAND2x1_ASAP7_75t_R)                                            1.0088
   u_acs.gen_state[0].u_state.acs_decision[3]$_DFF_P_/D                       1.0143
   slack (MET)                                                                0.0176

The worst hold path is a scan input at FF (``scan_in[6]`` to
``u_sample_line.sample_line[345]``, +7.3 ps), in both modes. The ACS loop
itself (metric to metric) has +21.2 ps by ``scripts/stage_balance.py`` on the
routed database with its SPEF, and the feed-forward stages spread 58.1 ps
(finder 1 697.6 ps, BMU 1 639.4 ps) against the limit of 124.2 ps.

Other figures of the run: power 18.39 mW at TT with the workload (limit
19 mW), of which leakage 0.080 mW, switching 6.65 mW, internal 11.66 mW and
the clock 3.89 mW; IR at the parent's feed points VDD 1.12% (7.87 mV) and
VSS 1.16% (8.14 mV), against 2%; clock-pin slew 27.6 ps at TT (60 ps);
frozen pins, pin order and outline against release 1.1's routed database, 0
changes each; equivalence with the synthesized patched RTL, 3,240 of 3,240
registers and 58 of 58 outputs; DRC clean on 258 rules (36 of 98 windows,
48,101 markers in the 18 rules that stock blocks break too, not judged); 0
opens and 0 shorts; mutants 30 of 30 and 20 of 20; coverage 245 of 245 lines
and 79 of 79 branches; gate-level simulation of every run on both netlists.
The feed points printed by ``scripts/feed_points.py`` from the grade's routed
database equal those of ``signoff/vd_asap7.common.toml``.

.. list-table:: Cell mix of the routed database (``scripts/vt_share.py``)
   :header-rows: 1

   * - Flavour
     - Share of 27,064 cells
   * - RVT
     - 65.5%
   * - LVT
     - 10.4%
   * - SLVT
     - 24.1% (limit 28%)

Against release 1.1 (asap7-release-1.1-r2), the grade keeps 9.5 ps less
setup slack at a 17% shorter period and 4.7 ps less hold at FF, and takes
26% more power:

.. list-table:: Release 1.1 and the grade
   :header-rows: 1

   * - Figure
     - vd_asap7_eco1
     - vd_asap7_1g2
   * - Core period
     - 1,000 ps
     - 828 ps
   * - Setup, SS
     - +27.1 ps
     - +17.6 ps
   * - Hold, FF
     - +12.0 ps
     - +7.3 ps
   * - Power at TT (leakage)
     - 14.64 mW (0.009 mW)
     - 18.39 mW (0.080 mW)
   * - IR, VDD and VSS
     - 0.88%, 1.63%
     - 1.12%, 1.16%
   * - Port-register skew, SS
     - 30.8 ps (limit 50)
     - 22.8 ps (limit 41.4)
   * - SLVT share
     - 0.2%
     - 24.1%
   * - Utilization of the L, routed
     - 60.2%
     - 60.4%

The project's checks on the routed database, with the commands of
``make signoff``: the floorplan and scan check passed every item (60.4% of
the L routed, start 58.3% on the grade's own floorplan, 8 chains of 456 x 6,
451 and 53 flops); the stage balance passed (58.1 ps, limit 124.2 ps); the
scan shift with SDF passed all 8 chains at SS and FF with 0 mismatches; the
SLVT share passed (24.1%); the four-state reset simulation of the grade's
RTL at its periods passed (1,205 core and 97 ring clocks). The scan shift
failed once, when it compared the chains with release 1.0's scan report
(``traced order differs from scan_chains.txt at position 0``), and passes
with the grade's own report (``--report``). The views were built by ``make
views-asap7-1g2``: the abstract equals release 1.0's LEF byte for byte, and
``make views-check-asap7-1g2`` passed, every model within 1.2 ps of the flat
block.

Pictures: ``pictures/vd_asap7_1g2_routed.png`` (M2 to M7 from the GDS),
``pictures/vd_asap7_1g2_final.png`` (final placement by unit) and
``pictures/vd_asap7_1g2_placed.png`` (placement by unit with the guides).

What failed or was not checked
------------------------------

- The incremental route of attempt 1's ECO round left 148 markers whose
  cause was not found. The grade closed without an ECO repair, so its ECO
  round copied the database, and the incremental route is untested on a
  database that closes.
- The three grid changes of grid-1 were not separated, and the grid trials
  used release 1.1's placement and workload.
- DRC ran on 36 of 98 windows, ASAP7 has no LVS deck, and the stock-block
  rule classes are not judged.
- The hold margin at FF (+7.3 ps, on a scan input) is below release 1.1's
  +12.0 ps. Block hold inside a parent read 4 to 6 ps worse in flat timing
  on another design, so the parent must keep that margin in view.
- The Liberty models are functional-mode only, without derate, as for the
  releases.

Release 1.2 in a clean clone
----------------------------

Run asap7-release-1.2: a fresh clone of 1371f04 with the locked limits beside
it and an empty build folder ran ``make -j4 signoff``. It built all five
levels in 94 minutes, the grade beside releases 1.0 and 1.1. Every database
came out sha1-identical to the working build's: release 1.0 and ECO 1 of
both kits, and the grade's equal to asap7-1g2-2. The GDS files differ from
the working build's only in the dates of their BGNLIB and BGNSTR records.
That run failed one of its 35 steps, the grade's scan shift, because 1371f04
did not yet give it the grade's own chain report. The clone was then pulled
to f871b27, whose changes since 1371f04 touch no stage input (the
Makefile's grade steps, the shift-mode crossing bound, the views' SDC copies,
the reset simulation's grade option, the grade's sign-off configuration and
documents), and ``make -j5 signoff`` rebuilt nothing and passed 36 of 36
steps in 22 minutes, with ``runs/signoff.csv``, rewritten by ``--record``,
unchanged. ``make views`` and ``make -j3 release`` followed, and
``signoff run --release`` gave SIGNOFF PASS on all five levels: vd_asap7
(29 checks), vd_ihp (30), vd_asap7_eco1 (30), vd_ihp_eco1 (31) and
vd_asap7_1g2 (30, the record check included).

Run asap7-release-1.2-r2: on a new machine, a checkout of f871b27 with an
empty build folder ran ``make -j4 signoff`` in 78 minutes, 36 of 36 steps
passed, and ``runs/signoff.csv`` came out unchanged, so every level's
whole sign-off figures equal those recorded. The sha1 sums of the first
clone's databases were not kept, so equality with them is shown by those
figures only; the routed databases of release 1.0 on both kits and of the
grade have the sums that an earlier rebuild on another machine gave, which
did not finish. This run's sums, for later rebuilds to compare with::

   cdee6ef48c9a7dd436dc4f502acb1336e3ede455  asap7/vd_asap7/base/6_final.odb
   6bfdc906dfe4b9b49f810d9753ff02261c897907  asap7/vd_asap7/eco1/6_final.odb
   106d1b65b58a560653039dc864d3efe616c9ba8b  asap7/vd_asap7/1g2/6_final.odb
   3a10bab00e4def9d0e66b3f0d4a8f4c71bddb094  ihp-sg13g2/vd_ihp/base/6_final.odb
   d4e97582913bb0e9c5566e251053970d978d5f72  ihp-sg13g2/vd_ihp/eco1/6_final.odb

``make views`` took 6 minutes
and left every committed model unchanged, and ``make -j3 release`` took 14
minutes and gave SIGNOFF PASS on the same five levels with the same check
counts. The grade's release run read the figures of asap7-1g2-2 (setup
+17.594 ps, hold +7.322 ps, 18.389 mW, 26,809 cells at synthesis) and
passed the record check, 21 of 21 items, with mutants 30 of 30 and 20 of
20. The IHP release 1.1 run named its known survivor, control mutant 105
(``u_ring.acknowledge_sync`` stuck at 1), and passed with 19 of 20.
