# Indigobird-VD

Indigobird-VD is the radix-4 early-decision Viterbi detector of a disk and tape
read channel. It takes two equalized 6-bit samples on every core clock, runs an
8-state trellis against a programmable four-tap target loaded over a serial
ring, and gives hard decisions at survivor depths 4, 10 and 32, each with the
two sample errors, clamped to -127 to 127 eighths, that the timing, gain and
equalizer loops need. One SystemVerilog RTL is hardened flat, without macros,
on ASAP7 at 1.0 GHz and on IHP SG13G2 at 168 MHz.

![vd_asap7 routed, M2 to M7, run asap7-final-4](runs/pictures/vd_asap7_routed.png)

## Releases

| Release | Levels | What it is | Built from |
|---|---|---|---|
| 1.3 | `vd_ihp_lp` | IHP power recovery: release 1.1's function, latency in clocks, clocks, port budgets, outline, pins and feed points, implemented afresh with a clock tree of smaller buffers; 53.60 mW against 65.68 mW; **misses the stage balance** | this commit; build inputs of b856c6a |
| 1.2 | `vd_asap7_1g2` | the 1.2 GHz ASAP7 grade: release 1.1's function, latency in clocks, outline, pins and feed points, implemented afresh for a core period of 828 ps | this commit; build inputs of f871b27 |
| 1.1 | `vd_asap7_eco1`, `vd_ihp_eco1` | ECO 1 on the release 1.0 databases: the errors clamp at -127 instead of -128, the IHP ACS-loop XNOR is cloned, and one ASAP7 ACS-loop gate takes a faster threshold voltage | this commit; build inputs of 6cfde0f |
| 1.0 | `vd_asap7`, `vd_ihp` | the frozen RTL (a68bfc1) hardened on both kits | ab451ac, still rebuilt bit for bit by `make signoff` |

Release 1.3 adds `vd_ihp_lp`, the IHP build for the tape ASIC's sixteen
tracks at lower power, beside releases 1.0 to 1.2, which stay as they are.
It is release 1.1's RTL through the release's IHP flow with the settings
of `flow/ihp/lp.mk`: the clock tree built from `sg13g2_buf_4` and
`sg13g2_buf_8` without dummy loads (release 1.1's tree was 693
`sg13g2_buf_16`, 20.3 of its 65.68 mW), the ACS-loop split of ECO 1 run by
query before global routing (it found no gate to clone), and an ECO round
on the routed database that times with sign-off's extraction. A breakdown
of release 1.1's power came first and priced the tree at 10.78 mW against
the 6.68 mW needed (record *IHP power recovery*). The whole `signoff run
--record` of vd_ihp_lp gives **SIGNOFF PASS** (30 checks, run ihp-lp-2):
53.60 mW at typical with the workload (limit 59.0 mW; 0.858 W for sixteen
instances against release 1.1's 1.051 W), leakage 6.3 uW, setup +0.167 ns,
hold +0.080 ns, the frozen check against release 1.1's routed database and
equivalence with the patched RTL. Its LEF is release 1.0's byte for byte.

Release 1.3 was made in a clean clone of f3c2193 with an empty build
folder, pulled to 236e047 (the level's models; no build input changed) and
to b856c6a before the release runs (run ihp-release-1.3): `make signoff`
built all six levels and passed 42 of its 43 steps with `runs/signoff.csv`
unchanged, the one failure being vd_ihp_lp's stage balance; the routed
databases equal the working build's (sha1: vd_ihp_lp 11ef63d4, vd_ihp_eco1
d4e97582, vd_ihp 3a10bab0, vd_asap7 cdee6ef4). After `make views`, `make
release` gave SIGNOFF PASS on all six levels: vd_asap7 (29 checks), vd_ihp
(30), vd_asap7_eco1 (30), vd_ihp_eco1 (31), vd_asap7_1g2 (30) and vd_ihp_lp
(31, with the record check, the frozen check, the power goal and the
rebuilt models). Release 1.3 is built from the build inputs of b856c6a.

**vd_ihp_lp misses the stage balance**, which the requirements ask for and
which sign-off does not check: `scripts/stage_balance.py` reads a spread of
1.056 ns (error stage 3.973 ns, select stage 2.917 ns) against 0.893 ns on
its database. Release 1.3 is therefore not signed off against the
requirements, although the sign-off command passes it; the cause and what
was tried are in the record, and the item is the first of the open items.

Release 1.2 adds the 1.2 GHz ASAP7 grade for the 2.4 Gb/s channel,
`vd_asap7_1g2`, beside releases 1.0 and 1.1, which stay as they are. It is
release 1.1's RTL (the frozen RTL with ECO 1's clamp patch) through the same
flow with grade settings (`flow/asap7/grade_1g2.mk`): the core period of
828 ps, the ACS loop's add-compare-select in SLVT from synthesis on, a grid
that brings the VSS drop at the parent's feed points from 1.63% to 1.05% at
release 1.1's power, and repairs that aim at 25 ps of setup from the clock
tree on. The SDC, the design file and the bench run at 828 ps, the longest
period under the specification's 0.833 ns at which the bench's and model's
edges stay on whole picoseconds and apart from the ring's. The grade keeps
release 1.1's outline and pins (the frozen check against release 1.1's
routed database passes) and its LEF is release 1.0's byte for byte. The
whole `signoff run --record` gave SIGNOFF PASS (29 checks) on run
asap7-1g2-2, with +17.6 ps of setup at SS, +7.3 ps of hold at FF and
18.39 mW at TT (record *1.2 GHz ASAP7 grade*).

Release 1.2 is signed off. In a clean clone of 1371f04 pulled to f871b27
(run asap7-release-1.2), `make signoff` built all five levels from an empty
build folder and passed 36 of 36 steps with `runs/signoff.csv` unchanged,
and after `make views`, `make release` gave SIGNOFF PASS on vd_asap7 (29
checks), vd_ihp (30), vd_asap7_eco1 (30), vd_ihp_eco1 (31) and
vd_asap7_1g2 (30, with the frozen check against release 1.1's routed
database, the power goal, equivalence with the patched RTL and the record
check). On a new machine, a checkout of f871b27 with an empty build folder
did the same again (run asap7-release-1.2-r2): `make -j4 signoff` 36 of 36
steps in 78 minutes, `runs/signoff.csv` unchanged, the committed models
unchanged by `make views`, and SIGNOFF PASS on all five levels from `make
release` in 14 minutes. The commits after f871b27 change only records and
documents.

Release 1.1 is signed off on both kits. It was made in the clone of the first release 1.1 run, where release 1.0 had
been rebuilt from an empty build folder bit-identical to asap7-final-4 and
ihp-final-5, after a pull to commit 6cfde0f: make ran again only the steps
whose inputs' content had changed (ECO 1's timing, layout, repair and final
steps, the views and the whole sign-off of both ECO levels, with the
project's checks on both ECO databases). Both ECO layouts came out as
before (ASAP7 bit-identical), and the new repair step swapped one ASAP7
OR3x1 from LVT to SLVT in its place, which takes the ACS loop from +20.7 ps
back to +27.1 ps, above release 1.0's +23.3 ps. The whole runs gave SIGNOFF
PASS on vd_asap7_eco1 (29 checks) and vd_ihp_eco1 (30 checks), and `signoff run
--release` gave **SIGNOFF PASS** on vd_asap7_eco1 (30 checks) and
vd_ihp_eco1 (31 checks), with the frozen check against the release
1.0 database, equivalence with the resynthesized patched RTL, the release
1.0 LEF and the record check.

On a new machine, a checkout of 7a1b339 with an empty build folder rebuilt
all four levels with `make -j4 signoff` in 85 minutes (28 of 28 steps, the
rewritten `runs/signoff.csv` unchanged), and `make release` gave SIGNOFF
PASS on all four (runs asap7-release-1.1-r3 and ihp-release-1.1-r3, record
*Project checks on the routed databases*).

Release 1.0 stays in the build: `make signoff` rebuilds its databases bit for
bit (runs asap7-final-4 and ihp-final-5), signs them off and then makes ECO 1
on them. In the clean clone of ab451ac, `make signoff` passed all fourteen of
its steps and `make release` gave SIGNOFF PASS on vd_asap7 (29 checks) and
vd_ihp (30 checks). The release notes (`doc/release.rst`) list the views of
both releases, the constraints, the run records and the known limitations,
and the integration notes (`doc/integration.rst`) give the pins, clocks,
resets, ring chain, scan, keep-out, power feed and the release of each view.
The IHP layout is in `runs/pictures/vd_ihp_routed.png`, and the final
placement of every level, with the ECO's cells ringed, in
`runs/pictures/vd_*_final.png` and `vd_*_eco1.png`.

## RTL freeze

The RTL is frozen at commit a68bfc1 (the contents of `rtl/` at that commit).
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. ECO 1 leaves `rtl/` as it is: its change
is `eco/eco1/rtl.patch`, which make applies to a copy in `build/eco1/src`.

## Targets and results

### Release 1.3

Figures of `vd_ihp_lp` come from run ihp-lp-2 (whole sign-off and the
project's checks on its routed database; record *IHP power recovery*),
against release 1.1 (`vd_ihp_eco1`).

| Target | Requirement | Release 1.1 | vd_ihp_lp | Run |
|---|---|---|---|---|
| Power, workload at typical | at most 59.0 mW | 65.68 mW | **53.60 mW** (leakage 6.3 uW) | ihp-lp-2 |
| Power, sixteen instances | | 1.051 W | 0.858 W | ihp-lp-2 |
| Core clock, setup at slow | 168 MHz (5.952 ns) | +0.141 ns | +0.167 ns (ACS loop); shift +4.201 ns | ihp-lp-2 |
| Hold at fast | 0 or better | +0.071 ns | +0.080 ns, func and shift | ihp-lp-2 |
| ACS loop at sign-off | at least +0.020 ns, aim +0.141 ns | +0.141 ns | +0.167 ns (no gate to split) | ihp-lp-2 |
| Stage balance | within 15% of the period (0.893 ns) | 0.651 ns | **1.056 ns, missed** | `stage_balance`, routed |
| Port registers from the mean clock arrival | 300 ps | 120 ps | 156 ps | ihp-lp-2 |
| Mean `clk` arrival, slow / fast | listed past 0.1 ns | 1.962 / 0.839 ns | 2.064 / 0.834 ns (listed in the integration notes) | ihp-lp-2 |
| Static IR drop per rail, parent's feed points | 3% | VDD 0.84%, VSS 0.78% | VDD 0.69%, VSS 0.65% | ihp-lp-2 |
| Outline, pins, pin order | release 1.1's | | 0 changes each (frozen check); LEF equal to release 1.0's | ihp-lp-2 |
| Cells, cell area | | 33,389, 503,157 um2 | 33,192, 480,841 um2 | ihp-lp-2 |
| DRC and LVS | clean | clean | clean (862 rules; 0 opens, 0 shorts) | ihp-lp-2 |
| Equivalence with the patched RTL | proved | proved | 3,210 of 3,210 registers, 58 of 58 outputs | ihp-lp-2 |
| Scan shift with SDF | every chain at slow and fast | pass | 8 chains, 0 mismatches | `scan_shift`, routed |
| Mutants, coverage | 85% / 70%; 90% | 30 of 30, 19 of 20; 100% | 30 of 30, 19 of 20; 100% / 100% | ihp-lp-2 |

### Release 1.2

Figures of `vd_asap7_1g2` come from run asap7-1g2-2 (whole sign-off and the
project's checks on its routed database; record *1.2 GHz ASAP7 grade*); the
release runs asap7-release-1.2 and asap7-release-1.2-r2 gave them again.

| Target | Requirement | vd_asap7_1g2 | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.2 GHz, at most 0.833 ns; signed off at 0.828 ns | met, +17.6 ps (ACS metric to decision register); shift mode +454.8 ps | asap7-1g2-2 |
| Hold at FF | 0 or better | +7.3 ps (scan input), func and shift | asap7-1g2-2 |
| ACS loop, SS | one clock | +21.2 ps | `stage_balance`, routed |
| Stage balance | within 15% of the period (124 ps) | met, 58.1 ps | `stage_balance`, routed |
| Port registers from the mean clock arrival | 5% of the period (41.4 ps) | 22.8 ps | asap7-1g2-2 |
| Static IR drop per rail, at the parent's feed points | 2% | VDD 1.12%, VSS 1.16% | asap7-1g2-2 |
| Power, workload at typical | at most 19 mW | 18.39 mW, leakage 0.080 mW | asap7-1g2-2 |
| SLVT share | at most 28% | 24.1% (RVT 65.5%, LVT 10.4%) | `vt_share`, routed |
| Outline, pins, pin order | release 1.1's | 0 changes each (frozen check); LEF equal to release 1.0's | asap7-1g2-2 |
| Utilization of the L | start measured, placed 55% to 70% | 58.3% at the floorplan, 60.4% routed | floorplan check |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean (258 rules; no LVS deck, metal traced) | asap7-1g2-2 |
| Equivalence with the patched RTL | proved | 3,240 of 3,240 registers, 58 of 58 outputs | asap7-1g2-2 |
| Throughput, latency | 2 bits per clock; 13 / 19 / 41 clocks | 2.0; 13 / 19 / 41 (10.8 / 15.7 / 33.9 ns) | bench `workload` |
| Scan shift with SDF | every chain at SS and FF | 8 chains, 0 mismatches | `scan_shift`, routed |
| Mutants, coverage | 85% / 70%; 90% | 30 of 30, 20 of 20; 100% / 100% | asap7-1g2-2 |
| Bench time | all runs under 40 s | 0.49 s of runs, 19.8 s with the build | bench of vd_asap7_1g2 |

### Release 1.1

Figures of the ECO levels come from the clean-clone runs asap7-release-1.1-r2 and ihp-release-1.1-r2 (the ECO chains of `make signoff` and `signoff run --release`; record *ECO 1: symmetric error clamp*). Rows that the ECO cannot move
(outline, utilization of the L, scan chains, size at synthesis) are those of
release 1.0 below, and the frozen check shows that pins, pin order, outline
and every start cell's place are unchanged.

| Target | Requirement | vd_asap7_eco1 | vd_ihp_eco1 | Run |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 1.0 ns / 5.952 ns | met, +27.1 ps (ACS loop; release 1.0 +23.3 ps) | met, +0.141 ns (ACS loop) | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Hold at the fast corner | 0 or better | +12.0 ps | +0.071 ns | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| ACS loop, slow corner | met; ASAP7 keeps +23.3 ps | +23.3 ps before, +27.1 ps after (+20.7 ps routed, before the repair step) | +0.0196 ns before, +0.141 ns after | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Static IR drop per rail, at the parent's feed points | 2% / 3% | VDD 0.88%, VSS 1.63% (bumps) | VDD 0.84%, VSS 0.78% (TopMetal2 strap ends) | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Port registers from the mean clock arrival | 50 ps / 300 ps | 30.8 ps | 120 ps | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean (258 rules; no LVS deck, metal traced) | clean (862 rules; density not checked) | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Power, workload at typical | | 14.6 mW | 65.7 mW | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Stage balance | within 15% of the period | met, 66 ps (150) | met, 0.651 ns (0.893), error stage now the longest | `stage_balance`, routed |
| Error clamp | -127 to 127 | every output, exact -128 and below | every output, exact -128 and below | bench `extremes` |
| Equivalence with the patched RTL, resynthesized | proved | 3,240 of 3,240 registers, 58 of 58 outputs | 3,210 of 3,210 registers, 58 of 58 outputs | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Frozen start (release 1.0 database) | no cell moved or removed | 0 moved, 0 removed, 1 resized (threshold voltage, same footprint) | 0 moved, 0 removed, 0 resized | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Cells added, nets rerouted | recorded, bounded by the ECO's own count | 36 cells, 12,702 nets (every signal net routed again; goal 26,900) | 45 cells (42 clamp, 1 clone, 2 fanout buffers), 209 nets (goal 213) | asap7-release-1.1-r2, ihp-release-1.1-r2 |
| Throughput, latency | 2 bits per clock; 13 / 19 / 41 | 2.0; 13 / 19 / 41 | 2.0; 13 / 19 / 41 | bench `workload` |
| Mutants caught | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | whole sign-off |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | whole sign-off |

### Release 1.0

The figures below are those of the release runs asap7-release-1.0 and
ihp-release-1.0 (`make release` in the clean clone of ab451ac), which read
databases bit-identical to asap7-final-4 and ihp-final-5 and gave the same
figures as those runs' whole sign-off (`runs/signoff.csv`).

| Target | Requirement | vd_asap7 | vd_ihp | Run |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 1.0 ns / 5.952 ns | met, +23.3 ps | met, +0.020 ns | asap7-final-4, ihp-final-5 (whole sign-off, routed) |
| Hold at the fast corner | 0 or better | +12.0 ps | +0.072 ns | asap7-final-4, ihp-final-5 |
| Static IR drop per rail, fed at the parent's feed points | 2% / 3% | VDD 0.87%, VSS 1.63% (bumps) | 0.84% (TopMetal2 strap ends) | asap7-final-4, ihp-final-5 |
| Port registers from the mean clock arrival | 30 ps or 5% / 300 ps | 30.4 ps (limit 50 ps, 5% of the period) | 115 ps (limit 300 ps) | asap7-final-4, ihp-final-5 |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean | clean (density not checked) | asap7-final-4, ihp-final-5 |
| Power, workload at typical | | 14.6 mW | 65.6 mW | asap7-final-4, ihp-final-5 |
| Throughput | 2 bits per clock | 2.0 | 2.0 | bench `workload` |
| Latency shallow / mid / deep | 13 / 19 / D + 9 | 13 / 19 / 41 | 13 / 19 / 41 | bench `workload` |
| Survivor steps | 16 to 32 | 32 | 32 | `first_synthesis` |
| Size | about 45,000 / 30,000 cells | 26,802 cells at synthesis, 24,996 without buffers and ties | 32,460 at synthesis, 26,294 without buffers and ties | asap7-final-4, ihp-final-5 |
| Stage balance | within 15% of the period | met, 84 ps (150) | met, 0.473 ns (0.893) | `stage_balance`, routed |
| Starting utilization of the L | 58% | 58.3% at the floorplan | 58.0% at the floorplan | outline script, floorplan check |
| Utilization of the L core | 55% to 70% | 58.3% floorplan, 57.4% placed, 60.2% routed | 58.0% floorplan, 60.4% placed, 66.3% routed | floorplan check |
| Outline | L, box about 2:1, north-east quarter notched; die area 8,600 to 9,150 / 1,110,000 to 1,180,000 um2 | 131.76 x 66.96 um box, die 8,823 um2 | 1,482.24 x 771.12 um box, die 1,142,985 um2 | floorplan check, sign-off |
| Scan chains | 8, at most 500 flops | 6 x 456, 451, 53 | 7 x 451, 53 | floorplan check and scan shift simulation, routed |
| SLVT share | at most 28% | 0.2% (RVT 81.8%, LVT 18.0%) | n/a | asap7-final-4 |
| Mutants caught | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | whole sign-off, test plan |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | CI, `make coverage` |

The requirements estimated about 45,000 cells for ASAP7. The whole design at
the top of the survivor range (32 steps) synthesizes to 26,802 cells, and
nothing was added to reach a size. The locked limits plan 27,000 cells for
ASAP7 and 30,000 for IHP.

Figures come from the runs listed in [runs/README.rst](runs/README.rst).

## Open items

These stand open or weak, each also in the release notes:

- vd_ihp_lp misses the stage balance, listed in `signoff/pending` as
  `stage_balance_ihp_lp`: 1.056 ns between the error stage
  (3.973 ns) and the select stage (2.917 ns) against 0.893 ns. The error
  stage's worst path crosses 24 buffers in series that setup repair strung
  along a long wire between the deep tap and the sample line, which lies in
  two pieces across the die; release 1.1 passes with the select stage at
  3.459 ns. Bounding the error stage in the ECO round, removing or thinning
  the chains did not shorten it (record *IHP power recovery*); a placement
  guide for the sample line against the taps, which needs a new attempt, was
  not tried.
- vd_ihp_lp's clock arrives 0.102 ns later at slow than release 1.1's
  (2.064 against 1.962 ns), and `ring_clk` 0.137 ns earlier; the parent
  times the block with the level's own models (integration notes).

- Release 1.0's IHP ACS loop has +0.020 ns of setup at sign-off, which ECO 1
  raises to +0.141 ns in release 1.1 by cloning the loaded XNOR. The flow's own
  ECO stage of release 1.0 still times at nominal extraction.
- ASAP7's incremental ECO route of release 1.1 ended with 95 router markers,
  so ASAP7 routes every signal net again and release 1.1's ASAP7 margins come
  from a new route of the release placement. That route lost 2.6 ps on the
  ACS loop, which the repair step won back with one threshold-voltage swap.
  Most of those markers come from the router reading the clock nets' tapered
  pin ends back under their non-default rule (shown on the grade: 104
  markers in the first pass with the rule, none without). The grade's ECO
  round lifts the rule for its incremental route, but in its first attempt
  that route still left 148 markers between rerouted and kept nets, whose
  cause was not found. The grade closed without an ECO repair, so its
  incremental route is untested on the released database.
- On IHP the router changed 166 nets that the ECO did not touch to clear 78
  markers that it reports on the release 1.0 database itself. They are now
  located and classified (record *ECO 1*, router markers): every one is a
  clock net's own non-default spacing at a tapered pin end, read back by the
  router, and every gap meets the kit's spacing rules, so none is a
  violation that the sign-off deck misses.
- The grade's hold at FF is +7.3 ps (a scan input), below release 1.1's
  +12.0 ps.
- IHP mutant 105 (`acknowledge_sync` stuck at 1) survives, as the test plan
  explains.
- The Liberty models are functional-mode only and carry no derate; on ASAP7
  the parent reads each corner's early twin with `read_liberty -min` (read
  alone, the slow model is up to 24.9 ps optimistic for hold at the outputs).
  No parent was placed or routed with the LEF and the feed points.
- ASAP7 DRC runs on 36 of 98 windows with the stock-block rule classes not
  judged, ASAP7 has no LVS deck (the metal is traced), and IHP density is not
  checked.

## Tools

The project needs the machine's `signoff` command (the sign-off: only its
SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 and IHP SG13G2 platforms, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog (also for the scan shift with SDF), KLayout and
Python 3. Nothing else is installed.

## Testing

`make test` is the test command that CI runs (`.ci/run`), and it fails when
any of its steps fails. On both kits it runs `signoff run --only
lock,design,bench,mutants,coverage`, the reference model's self-test, the
four-state reset simulation, the flow through placement, `signoff run
--early` on each placed database (vd_asap7 and vd_ihp) and the floorplan and
scan check. For the four levels that it does not place (vd_asap7_eco1,
vd_ihp_eco1, vd_asap7_1g2 and vd_ihp_lp) it runs the patched model's
self-test, `signoff run --only lock,design,bench` on the patched copy of the
RTL, and `signoff run --early` on each level's synthesized netlist, the file
that its configuration names as `synth`, made by the level's own synthesis
stage; on a netlist the early run judges the constraints in every mode and
corner with the level's own settings (the grade's 828 ps period among them)
but no taps. In a clean clone of 80bef21 with an empty HOME, with nothing
else running, it passed 19 of 19 steps in 7 minutes 48 seconds, most of it
the ASAP7 placement (7 minutes 19 seconds), beside which the IHP placement,
the benches and the four early runs (36 to 93 seconds each, synthesis
included) ran.

| Command | What it does |
|---|---|
| `make bench` | the testbench on both kits |
| `make mutants`, `make coverage` | mutants and coverage on both kits |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan and placement of both kits |
| `make early` | `signoff --early` on the placed databases of both kits and on the synthesized netlists of the four other levels (`make early-levels`, or `make early-asap7-eco1` and so on) |
| `make check`, `make balance` | the floorplan check and the stage balance on the placed databases |
| `make asap7-final`, `make ihp-final` | each kit from synthesis to GDS, with the ECO round on the routed database (`asap7-eco`, `ihp-eco`) before the final stage; a stage reruns only when its inputs' content changes |
| `make views` | hand-off views in `build/views/KIT`: GDS, LEF cut to the L, Liberty at the slow and at the fast corner (each written in a session with one corner; on ASAP7 with an early twin each), netlist, SPEF at both corners and the SDC of both modes |
| `make views-check`, `make views-update` | read the LEF back into a parent with a neighbour in the notch and compare each model with the flat block; copy the LEF and models into `views/KIT` |
| `make signoff` | all six levels: both kits to GDS, ECO 1 on each release database, the 1.2 GHz grade, the IHP power level, the hand-off views, the whole `signoff run` of each level (renewing `runs/signoff.csv`) and the project's checks on the six routed databases |
| `make asap7-1g2`, `make asap7-1g2-pictures` | the 1.2 GHz grade from synthesis to GDS in the flow variant `1g2` (stages `asap7-1g2-synth` to `asap7-1g2-final`); its routed and final-placement pictures |
| `make ihp-lp`, `make ihp-lp-pictures`, `make ihp-lp-breakdown` | the IHP power level from synthesis to GDS in the flow variant `lp` (stages `ihp-lp-synth` to `ihp-lp-final`); its pictures; the power breakdown of a signed-off IHP level with priced what-ifs (`IHP_LP_BREAKDOWN_LEVEL`, release 1.1 by default) |
| `make views-asap7-1g2`, `make asap7-1g2-cases` | the grade's views in `build/views/1g2/asap7` (also part of `make views`); regenerate `tests/cases/asap7_1g2*` from the patched model |
| `make eco1-source`, `make eco1-cases` | the patched copy of the RTL and model in `build/eco1/src`; regenerate `tests/cases/eco1` from the patched model |
| `make asap7-eco1`, `make ihp-eco1` | ECO 1 on a release database: nets, timing before, new cells and routing, setup repair by threshold-voltage swaps, final stage, timing after (records in `build/eco1/KIT`) |
| `make views-eco1`, `make eco1-pictures` | hand-off views of release 1.1 in `build/views/eco1/KIT` (also part of `make views`); unit pictures of the four final placements |
| `make release` | `signoff run --release` on all six levels, after `make signoff` and `make views` in a clean clone |
| `make asap7-picture`, `make ihp-picture` | units and guide boxes of the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/asap7` and `rtl/ihp` hold each kit's clock-gate wrapper |
| `tb/` | the testbench and the four-state reset bench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model (generated); `tests/cases/eco1` and `tests/cases/asap7_1g2*` by the patched model |
| `constraints/` | SDC for the modes func and shift of each kit |
| `flow/` | flow settings and hooks per kit, and the outline, pin and scan scripts |
| `scripts/` | project checks: floorplan and scan, scan shift, stage balance, SLVT share, reset simulation, layout pictures, CI summary |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface, design review, test plan, integration notes and release notes |
| `views/` | the committed LEF and Liberty models of each kit (generated by `make views`, copied by `make views-update`); `views/eco1/KIT` the models of release 1.1, `views/1g2/asap7` those of release 1.2, `views/lp/ihp` those of release 1.3 |
| `eco/eco1/` | ECO 1: RTL and model patches, net finder, layout, repair, timing and reroute scripts, make targets; `markers/` the scripts that located the IHP router markers |
| `runs/` | run table, run records and layout pictures |

Each kit is one flat level with no partition, so no flat timing across a
hierarchy applies.
