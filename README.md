# Indigobird-VD

Indigobird-VD is the radix-4 early-decision Viterbi detector of a disk and tape
read channel. It takes two equalized 6-bit samples on every core clock, runs an
8-state trellis against a programmable four-tap target loaded over a serial
ring, and gives hard decisions at survivor depths 4, 10 and 32, each with the
two saturated sample errors that the timing, gain and equalizer loops need.
One SystemVerilog RTL is hardened flat, without macros, on ASAP7 at 1.0 GHz
(`vd_asap7`) and on IHP SG13G2 at 168 MHz (`vd_ihp`).

![vd_asap7 routed, M2 to M7, run asap7-final-4](runs/pictures/vd_asap7_routed.png)

Release 1.0 is built from commit ab451ac: the frozen RTL (a68bfc1) hardened on
both kits, signed off, and its hand-off views built and read back. In a fresh
clone of that commit, `make signoff` rebuilt both layouts from the RTL, gave
SIGNOFF PASS on both levels with the record check, and passed all fourteen of
its steps; `make views` built the views, and `make release` (`signoff run
--release` on each level) gave **SIGNOFF PASS** on vd_asap7 (29 checks) and on
vd_ihp (30 checks), in both modes at every corner, with the committed views
rebuilt and the record check. The routed databases were bit-identical to runs
asap7-final-4 and ihp-final-5, which the targets below cite. `signoff/pending`
is empty. The release notes (`doc/release.rst`) list the views handed over,
the constraints, the run records and the known limitations, and the
integration notes (`doc/integration.rst`) give the pins, clocks, resets, ring
chain, scan, keep-out, power feed and views. The IHP layout is in
`runs/pictures/vd_ihp_routed.png`.

## RTL freeze

The RTL is frozen at commit a68bfc1 (the contents of `rtl/` at that commit).
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

The sign-off figures below are those of the release runs asap7-release-1.0
and ihp-release-1.0 (`make release` in the clean clone of ab451ac), which
read databases bit-identical to asap7-final-4 and ihp-final-5 and gave the
same figures as those runs' whole sign-off (`runs/signoff.csv`).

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

Nothing is on the pending list. These stand open or weak, each also in the
release notes:

- The IHP ACS loop has +0.020 ns of setup at sign-off (the flow reads +0.285
  ns, extracting at nominal capacitance where the sign-off takes the slow
  corner 12% higher). An ECO round at a larger margin stopped in rebuffering
  on the routed database (RSZ-0074).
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

`make test` is the test command that CI runs (`.ci/run`). On both kits it runs
`signoff run --only lock,design,bench,mutants,coverage`, the reference model's
self-test, the four-state reset simulation, the flow through placement,
`signoff run --early` on each placed database and the floorplan and scan
check. It took 15 minutes on this machine in a clean clone with an empty
HOME (commit f60055b, beside a clean-clone `make signoff`; 10 of 10 steps),
most of it the ASAP7 placement (14 minutes), which runs beside the IHP
placement and the benches. The placed databases that it built were
bit-identical to those of runs asap7-final-4 and ihp-final-5.

| Command | What it does |
|---|---|
| `make bench` | the testbench on both kits |
| `make mutants`, `make coverage` | mutants and coverage on both kits |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan and placement of both kits |
| `make early`, `make check`, `make balance` | `signoff --early`, the floorplan check and the stage balance on the placed databases |
| `make asap7-final`, `make ihp-final` | each kit from synthesis to GDS, with the ECO round on the routed database (`asap7-eco`, `ihp-eco`) before the final stage; a stage reruns only when its inputs' content changes |
| `make signoff` | both kits to GDS, the hand-off views, the whole `signoff run` of each level (renewing `runs/signoff.csv`) and the project's checks on the routed databases |
| `make views` | hand-off views in `build/views/KIT`: GDS, LEF cut to the L, Liberty at the slow and at the fast corner (each written in a session with one corner; on ASAP7 with an early twin each), netlist, SPEF at both corners and the SDC of both modes |
| `make views-check`, `make views-update` | read the LEF back into a parent with a neighbour in the notch and compare each model with the flat block; copy the LEF and models into `views/KIT` |
| `make release` | `signoff run --release` on both levels, after `make signoff` and `make views` in a clean clone |
| `make asap7-picture`, `make ihp-picture` | units and guide boxes of the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/asap7` and `rtl/ihp` hold each kit's clock-gate wrapper |
| `tb/` | the testbench and the four-state reset bench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model (generated) |
| `constraints/` | SDC for the modes func and shift of each kit |
| `flow/` | flow settings and hooks per kit, and the outline, pin and scan scripts |
| `scripts/` | project checks: floorplan and scan, scan shift, stage balance, SLVT share, reset simulation, layout pictures, CI summary |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface, design review, test plan, integration notes and release notes |
| `views/` | the committed LEF and Liberty models of each kit (generated by `make views`, copied by `make views-update`) |
| `runs/` | run table, run records and layout pictures |

Each kit is one flat level with no partition, so no flat timing across a
hierarchy applies.
