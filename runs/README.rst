Runs
====

Every run that decided something, in order. Slack is setup at the slow corner
(SS on ASAP7, slow_1p08V_125C on IHP) with 5% derate and the specification's
uncertainty; before the clock tree it is taken with ideal clocks and
placement parasitics. ASAP7 figures are in ps, IHP figures in ns. RTL names
the commit of ``rtl/``; "24" and "32" are the survivor steps. Area is the
synthesized cell area. A dash means that the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - asap7-synth-1
     - d4bc9b3 (24)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,218 um2
     - first_synthesis
   * - ihp-synth-1
     - d4bc9b3 (24)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 413,841 um2
     - first_synthesis
   * - ihp-place-1
     - d4bc9b3 (24)
     - placement
     - about -16 (false, scan_en)
     - 
     - 
     - 
     - 
     - 413,841 um2
     - ihp_place
   * - ihp-place-2
     - d4bc9b3 (24)
     - placement
     - +0.160
     - 0
     - +0.06 (fast, ideal)
     - 
     - 
     - 413,841 um2
     - ihp_place
   * - asap7-place-2
     - d4bc9b3 (24)
     - placement, trial global route
     - +33.7 (+3.1 at global route)
     - 0
     - 
     - 0
     - 
     - 3,218 um2
     - asap7_place
   * - asap7-place-3
     - 6f372ce (32)
     - placement
     - +82.9
     - 0
     - 
     - 
     - 
     - 
     - asap7_place
   * - ihp-place-3
     - 6f372ce (32)
     - placement
     - +0.20
     - 0
     - 
     - 
     - 
     - 
     - ihp_place
   * - asap7-place-4
     - d877262 (32)
     - placement
     - +55.8
     - 0
     - 
     - 
     - 
     - 3,447 um2
     - stage_balance
   * - ihp-place-4
     - d877262 (32)
     - placement
     - 0.00
     - 0
     - 
     - 
     - 
     - 434,085 um2
     - stage_balance
   * - asap7-final-1
     - d877262 (32)
     - GDS, sign-off timing, layout, DRC and LVS
     - +5.2 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,788 um2 placed
     - asap7_route
   * - ihp-final-1
     - d877262 (32)
     - GDS, sign-off timing and layout
     - -0.436 (sign-off)
     - -5.908
     - +0.041 (sign-off)
     - 0
     - 0 router markers
     - 
     - ihp_route
   * - ihp-final-2
     - d877262 (32)
     - GDS, sign-off timing, layout, DRC and LVS
     - +0.156 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 488,019 um2 placed
     - ihp_route
   * - asap7-place-5
     - a68bfc1 (32)
     - placement
     - +66 (ACS loop, stage balance script)
     - 
     - 
     - 
     - 
     - 
     - stage_balance
   * - ihp-place-5
     - a68bfc1 (32)
     - placement
     - +0.186 (ACS loop, stage balance script)
     - 
     - 
     - 
     - 
     - 
     - stage_balance
   * - asap7-final-2
     - a68bfc1 (32)
     - GDS, whole sign-off: SIGNOFF PASS
     - +5.6 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,779 um2 placed
     - asap7_route
   * - ihp-final-3
     - a68bfc1 (32)
     - GDS, flow only (superseded by ihp-final-4)
     - +0.253 (flow)
     - 0
     - +0.037 (flow)
     - 0
     - 0 router markers
     - 
     - ihp_route
   * - ihp-stage-1
     - a68bfc1 (32)
     - global route, stage targets
     - 
     - 
     - 
     - 
     - 
     - 
     - stage_balance
   * - ihp-stage-2
     - a68bfc1 (32)
     - global route repair, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - stage_balance
   * - ihp-stage-3
     - a68bfc1 (32)
     - global route, stage targets and finder copy guide
     - +0.329 (ACS loop, placement parasitics)
     - 
     - 
     - 0
     - 
     - 
     - stage_balance
   * - ihp-final-4
     - a68bfc1 (32)
     - GDS from ihp-stage-3, whole sign-off: SIGNOFF PASS
     - +0.057 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 500,972 um2 placed
     - ihp_route
   * - asap7-final-3
     - a68bfc1 (32)
     - GDS on the outline of the frozen RTL, whole sign-off: SIGNOFF PASS
     - +25.5 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,791 um2 routed
     - resizing
   * - asap7-eco-1
     - a68bfc1 (32)
     - ECO round at a 10 ps hold margin, stopped in detailed routing
     - +25.5 (flow)
     - 0
     - +8.8 to +11.2 (flow, one hold buffer)
     - 
     - 
     - 
     - resizing
   * - ihp-final-5
     - a68bfc1 (32)
     - GDS on the outline of the frozen RTL, whole sign-off: SIGNOFF PASS
     - +0.020 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 502,511 um2 routed
     - resizing
   * - ihp-eco-1
     - a68bfc1 (32)
     - ECO round at a 0.4 ns setup margin, stopped (RSZ-0074)
     - +0.285 (flow)
     - 0
     - +0.074 (flow)
     - 
     - 
     - 
     - resizing
   * - ihp-eco-2
     - a68bfc1 (32)
     - ECO round, nothing to repair, database written after extraction
     - +0.285 (flow)
     - 0
     - +0.074 (flow)
     - 0
     - 9,766 Min_Area and 7 spacing markers at sign-off
     - 
     - resizing
   * - asap7-grid-1
     - a68bfc1 (32)
     - IR at the parent's feed points only, M8 straps 2.0 um wide (copy of asap7-final-3)
     - 
     - 
     - 
     - 
     - 
     - 
     - asap7_feed
   * - asap7-grid-2
     - a68bfc1 (32)
     - IR at the parent's feed points only, M8 straps at 5.4 um pitch (copy of asap7-final-3)
     - 
     - 
     - 
     - 
     - 
     - 
     - asap7_feed
   * - asap7-final-4
     - a68bfc1 (32)
     - GDS with M8 straps at 5.4 um pitch, whole sign-off with the parent's bump feed: SIGNOFF PASS
     - +23.3 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,791 um2 routed
     - asap7_feed
   * - asap7-release-1.0
     - a68bfc1 (32)
     - clean clone of ab451ac: make signoff, make views, signoff run --release: SIGNOFF PASS; databases bit-identical to asap7-final-4
     - +23.3 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,791 um2 routed
     - project_checks, release notes
   * - ihp-release-1.0
     - a68bfc1 (32)
     - clean clone of ab451ac: make signoff, make views, signoff run --release: SIGNOFF PASS; databases bit-identical to ihp-final-5
     - +0.020 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 502,511 um2 routed
     - project_checks, release notes

   * - ihp-eco1-1
     - a68bfc1 + ECO 1
     - ECO on ihp-final-5, new cells on the registers' origins, incremental route: routed clean, stage balance failed (error stage 4.622 ns)
     - +0.121 (ECO timing)
     - 0
     - +0.068 (ECO timing)
     - 
     - 0 router markers
     - 
     - eco1
   * - ihp-eco1-2
     - a68bfc1 + ECO 1
     - new cells at the mean of their neighbours: error stage 3.843 ns; sign-off stopped in the netlist step (cell and net of one name)
     - +0.147 (ECO timing)
     - 0
     - +0.068 (ECO timing)
     - 
     - 0 router markers
     - 
     - eco1
   * - ihp-eco1-3
     - a68bfc1 + ECO 1
     - new cells named NET_cell: whole sign-off SIGNOFF FAIL on fanout (reset copies at 16 and 11 against 8) and on views not yet committed; 28 checks passed
     - +0.147 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 
     - 0 router markers, DRC clean
     - 503,139 um2 routed
     - eco1
   * - ihp-eco1-4
     - a68bfc1 + ECO 1
     - new loads past the fanout limit moved to two buffers: whole sign-off SIGNOFF PASS (30 checks), stage balance 0.651 ns, scan shift and floorplan check pass
     - +0.141 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 
     - 0 router markers, DRC clean
     - 503,157 um2 routed
     - eco1
   * - asap7-eco1-1
     - a68bfc1 + ECO 1
     - ECO on asap7-final-4, clamp only, incremental route: router stopped with DRT-1231 in its third pass
     - 
     - 
     - 
     - 
     - stopped
     - 
     - eco1
   * - asap7-eco1-2
     - a68bfc1 + ECO 1
     - new cells at the mean of their neighbours, second router round after DRT-1231: 95 markers left, 4 of them shorts
     - 
     - 
     - 
     - 
     - 95 router markers
     - 
     - eco1
   * - asap7-eco1-3
     - a68bfc1 + ECO 1
     - every signal net routed again on its kept guide: whole sign-off 28 checks passed, rebuilt failed until the models were committed; stage balance 66 ps; ACS loop +20.7 ps against the release +23.3 ps
     - +20.7 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 
     - 0 router markers, DRC clean
     - 3,795 um2 routed
     - eco1
   * - asap7-release-1.1
     - a68bfc1 + ECO 1
     - superseded by asap7-release-1.1-r2; clean clone: release 1.0 rebuilt bit-identical, asap7-eco1-3 made on it, whole sign-off SIGNOFF PASS (29 checks, run again after the models were committed), project checks pass, signoff run --release: SIGNOFF PASS (30 checks)
     - +20.7 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,795 um2 routed
     - eco1, release notes
   * - ihp-release-1.1
     - a68bfc1 + ECO 1
     - superseded by ihp-release-1.1-r2; clean clone: release 1.0 rebuilt bit-identical, ECO as ihp-eco1-4, whole sign-off SIGNOFF PASS (30 checks), project checks pass, signoff run --release: SIGNOFF PASS (31 checks)
     - +0.141 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 503,157 um2 routed
     - eco1, release notes
   * - asap7-eco1-4
     - a68bfc1 + ECO 1
     - repair step (threshold-voltage swaps) on the routed database of asap7-eco1-3 from the clean clone: one swap, ``_46086_`` OR3x1 LVT to SLVT; ACS loop +20.7 to +27.1 ps; DEF differs only in that master
     - +27.1 (ECO timing)
     - 0
     - +12.0 (ECO timing)
     - 
     - 
     - 
     - eco1
   * - ihp-eco1-5
     - a68bfc1 + ECO 1
     - clean clone at ded9035: layout rebuilt (same nets rerouted as ihp-eco1-4), repair step found nothing to do but wrote its database after extraction, which dropped the wires' patches: whole sign-off SIGNOFF FAIL on routing and DRC (minimum area on Metal2 to Metal4) and nets_rerouted 20,718; the ASAP7 chain was stopped before its sign-off
     - +0.141 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 
     - 25,080 M2.d markers
     - 
     - eco1
   * - asap7-release-1.1-r2
     - a68bfc1 + ECO 1
     - the clean clone of the release 1.1 run at 6cfde0f, steps rerun where their inputs changed (ECO layout, repair, final, views): repair as asap7-eco1-4, whole sign-off SIGNOFF PASS (29 checks), project checks pass, signoff run --release: SIGNOFF PASS (30 checks, record 21 of 21)
     - +27.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,795 um2 routed
     - eco1, release notes
   * - ihp-release-1.1-r2
     - a68bfc1 + ECO 1
     - the same clone at 6cfde0f: ECO as ihp-eco1-4 (166 untouched nets rerouted, as before), repair step: every endpoint above its target, no swap; whole sign-off SIGNOFF PASS (30 checks), project checks pass, signoff run --release: SIGNOFF PASS (31 checks, record 21 of 21)
     - +0.141 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 503,157 um2 routed
     - eco1, release notes
   * - asap7-release-1.1-r3
     - a68bfc1 + ECO 1
     - new machine, checkout of 7a1b339 with an empty build folder: make -j4 signoff rebuilt release 1.0 and ECO 1 (repair as asap7-eco1-4), all 28 steps pass, runs/signoff.csv rewritten unchanged; signoff run --release: SIGNOFF PASS (30 checks, record 21 of 21)
     - +27.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,795 um2 routed
     - project_checks, eco1
   * - ihp-release-1.1-r3
     - a68bfc1 + ECO 1
     - the same run: ECO as ihp-eco1-4 (209 nets rerouted), whole sign-off SIGNOFF PASS (30 checks), signoff run --release: SIGNOFF PASS (31 checks, record 21 of 21)
     - +0.141 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 503,157 um2 routed
     - project_checks, eco1
   * - asap7-1g2-grid-0
     - a68bfc1 + ECO 1
     - grade grid trial on a copy of release 1.1's routed database: the released grid rebuilt, sign-off power and IR only: VSS 1.630%, VDD 0.880% (release 1.1 figures)
     - 
     - 
     - 
     - 
     - 
     - 
     - asap7_1g2
   * - asap7-1g2-grid-1
     - a68bfc1 + ECO 1
     - the same copy, M8 shifted under the VSS bumps, M7 at 5.4 um, M5 pairs at the east edges: VSS 1.052%, VDD 1.037%
     - 
     - 
     - 
     - 
     - 
     - 
     - asap7_1g2
   * - asap7-1g2-grid-2
     - a68bfc1 + ECO 1
     - as grid-1 with M6 pairs at the top edges, the grade's grid: VSS 1.046%, VDD 1.034% (14.64 mW); DRC passed with the signal wires removed
     - 
     - 
     - 
     - 
     - 
     - 
     - asap7_1g2
   * - asap7-1g2-1
     - a68bfc1 + ECO 1
     - grade at 828 ps, repairs aiming at zero: routed to 0 markers; ECO round read -10.8 ps, repaired to +12.3 ps, and its incremental route ended with 148 markers
     - -10.8 (flow, extracted)
     - 
     - +10.5 (flow)
     - 0
     - 148 router markers after the ECO route
     - 3,436 um2
     - asap7_1g2
   * - asap7-1g2-2
     - a68bfc1 + ECO 1
     - grade at 828 ps, repairs aiming at 25 ps of setup from the tree on: routed to 0 markers, ECO round found nothing to repair; whole sign-off SIGNOFF PASS (29 checks), project checks pass
     - +17.6 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,804 um2 routed
     - asap7_1g2
   * - asap7-release-1.2
     - a68bfc1 + ECO 1
     - clean clone of 1371f04, empty build folder: make -j4 signoff built all five levels in 94 minutes, databases equal to the working build's, 34 of 35 steps (grade scan shift lacked its chain report at 1371f04); pulled to f871b27, make -j5 signoff 36 of 36 with nothing rebuilt and runs/signoff.csv unchanged; make views, then signoff run --release: SIGNOFF PASS on vd_asap7 (29 checks), vd_ihp (30), vd_asap7_eco1 (30), vd_ihp_eco1 (31), vd_asap7_1g2 (30)
     - +17.6 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,804 um2 routed
     - asap7_1g2
   * - asap7-release-1.2-r2
     - a68bfc1 + ECO 1
     - new machine, checkout of f871b27 with an empty build folder: make -j4 signoff 36 of 36 steps in 78 minutes, runs/signoff.csv unchanged; make views (models unchanged); make -j3 release: SIGNOFF PASS on the same five levels with the same check counts, record 21 of 21
     - +17.6 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 3,804 um2 routed
     - asap7_1g2
   * - ihp-lp-breakdown
     - a68bfc1 + ECO 1
     - power of release 1.1's routed IHP database split from sign-off's per-cell table, with priced what-ifs: parts add up to 65.68 mW; tree of 693 buf_16 20.3 mW; tree masters priced at 10.78 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - ihp_lp
   * - ihp-lp-1
     - a68bfc1 + ECO 1
     - power level, tree of buf_4 and buf_8 with a buf_16 root, no dummy loads; ECO round on nominal extraction repaired nothing; whole sign-off 55.03 mW but setup missed on the ACS loop
     - -0.065 (sign-off)
     - -0.158
     - +0.075 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 487,021 um2 routed
     - ihp_lp
   * - ihp-lp-2
     - a68bfc1 + ECO 1
     - buf_8 root buffer (no buf_16 in the tree); ECO round at sign-off's extraction with scan enable held low, 4 cells sized up; whole sign-off SIGNOFF PASS (30 checks), 53.60 mW; stage balance missed (1.056 ns against 0.893)
     - +0.167 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 480,841 um2 routed
     - ihp_lp
   * - ihp-release-1.3
     - a68bfc1 + ECO 1
     - clean clone of f3c2193, empty build folder, pulled to 236e047 and b856c6a (no build input changed): make signoff 42 of 43 steps (stage balance of vd_ihp_lp failed), runs/signoff.csv unchanged, databases equal to the working build's (vd_ihp_lp sha1 11ef63d4); make views; make -j3 release: SIGNOFF PASS on vd_asap7 (29), vd_ihp (30), vd_asap7_eco1 (30), vd_ihp_eco1 (31), vd_asap7_1g2 (30), vd_ihp_lp (31)
     - +0.167 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 480,841 um2 routed
     - ihp_lp
   * - release-1.3-r2
     - a68bfc1 + ECO 1
     - checkout of 97a01cf on a new machine, empty build folder, with the ring_reset and ring_reset_phases cases' first update after a ring reset at ring edge k + 10: make -j4 signoff SIGNOFF_RECORD= 42 of 43 steps in 93 minutes (stage balance of vd_ihp_lp failed, listed as stage_balance_ihp_lp); every whole run SIGNOFF PASS with gatesim 24 of 24 on the new cases and record 21 of 21 against runs/signoff.csv; databases equal to those above (vd_asap7 cdee6ef4, vd_ihp 3a10bab0, vd_ihp_eco1 d4e97582, vd_ihp_lp 11ef63d4); make -j3 release in 15 minutes: SIGNOFF PASS on vd_asap7 (29), vd_ihp (30), vd_asap7_eco1 (30), vd_ihp_eco1 (31), vd_asap7_1g2 (30), vd_ihp_lp (31)
     - +0.167 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 router markers, DRC clean
     - 480,841 um2 routed
     - ihp_lp

The project's own checks on asap7-final-2 and ihp-final-4 (floorplan, stage
balance, scan shift, SLVT share, reset simulation) are in the record
``project_checks``. Those on asap7-final-3 and ihp-final-5, the layouts on the
outline of the frozen RTL, are in the record ``resizing``. asap7-final-4
replaced asap7-final-3 as the signed-off ASAP7 layout (record
``asap7_feed``); the whole sign-off figures of asap7-final-4 and ihp-final-5
are in ``signoff.csv``, with those of the release 1.1 levels from the
clean-clone runs asap7-release-1.1-r2 and ihp-release-1.1-r2 (record ``eco1``).
The whole sign-off figures of the 1.2 GHz grade in ``signoff.csv`` are those
of asap7-1g2-2 (record ``asap7_1g2``), which the release runs
asap7-release-1.2 and asap7-release-1.2-r2 gave again.
The whole sign-off figures of the IHP power level in ``signoff.csv`` are
those of ihp-lp-2 (record ``ihp_lp``), which the release run ihp-release-1.3
gave again.
