# Indigobird-VD

Indigobird-VD is the radix-4 early-decision Viterbi detector of a disk and tape
read channel. It takes two equalized 6-bit samples on every core clock, runs an
8-state trellis against a programmable four-tap target loaded over a serial
ring, and gives hard decisions at survivor depths 4, 10 and 32, each with the
two saturated sample errors that the timing, gain and equalizer loops need.
One SystemVerilog RTL is hardened flat, without macros, on ASAP7 at 1.0 GHz
(`vd_asap7`) and on IHP SG13G2 at 168 MHz (`vd_ihp`).

![vd_asap7 routed, M2 to M7, run asap7-final-2](runs/pictures/vd_asap7_routed.png)

Both levels are signed off by the sign-off command at RTL a68bfc1: a whole
`signoff run` gave **SIGNOFF PASS** for vd_asap7 on run asap7-final-2 and for
vd_ihp on run ihp-final-4, in both modes (func and shift) at the slow, typical
and fast corners, with DRC and LVS clean. The project's own checks that
`make signoff` runs after it (floorplan and scan chains, stage balance, scan
shift simulation of the final netlists, SLVT share and the four-state reset
simulation) pass on both kits but one: the IHP cells take 77.1% of the L core
once routed, above the floorplan check's band of 55% to 70%, and that item
stands in `signoff/pending` (`utilization_ihp`) with the limits' planned
size. The IHP layout is in `runs/pictures/vd_ihp_routed.png`. `make signoff`
in a fresh clone rebuilt both routed databases bit for bit and passed all
twelve of its steps (record *Project checks on the routed databases*).

## RTL freeze

The RTL is frozen at commit a68bfc1 (the contents of `rtl/` at that commit).
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

| Target | Requirement | vd_asap7 | vd_ihp | Run |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 1.0 ns / 5.952 ns | met, +5.6 ps | met, +0.057 ns | asap7-final-2, ihp-final-4 (whole sign-off, routed) |
| Hold at the fast corner | 0 or better | +11.2 ps | +0.064 ns | asap7-final-2, ihp-final-4 |
| Static IR drop per rail | 2% / 3% | 0.55% | 0.31% | asap7-final-2, ihp-final-4 (fed over every supply pin; the parent's feed points are not modelled yet) |
| Port registers from the mean clock arrival | 30 ps or 5% / 300 ps | 16.7 ps | 100 ps | asap7-final-2, ihp-final-4 |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean (DRC on 36 of 91 windows) | clean (density not checked) | asap7-final-2, ihp-final-4 |
| Power, workload at typical | | 14.6 mW | 64.2 mW | asap7-final-2, ihp-final-4 |
| Throughput | 2 bits per clock | 2.0 | 2.0 | bench `workload` |
| Latency shallow / mid / deep | 13 / 19 / D + 9 | 13 / 19 / 41 | 13 / 19 / 41 | bench `workload` |
| Survivor steps | 16 to 32 | 32 | 32 | `first_synthesis` |
| Size | about 45,000 / 30,000 cells | 26,802 at synthesis, 24,996 without buffers and ties (missed, see the record) | 32,460 at synthesis, 26,294 without buffers and ties | asap7-final-2, ihp-final-4 |
| Stage balance | within 15% of the period | met, 89 ps (150) | met, 0.701 ns (0.893) | `stage_balance`, routed |
| Starting utilization of the L | 58% | 58.0% of the first synthesis; 62.4% at the floorplan of RTL a68bfc1 | 57.7% of the first synthesis; 67.7% at the floorplan of RTL a68bfc1 | outline script (sized from the first synthesis, at 24 survivor steps, as the plan says), floorplan check |
| Utilization of the L core, routed | (project band 55% to 70%) | 64.2% | 77.1% (pending) | floorplan check, routed |
| Outline | L, box about 2:1, north-east quarter notched | 127.44 x 64.80 um box, die 8,258 um2 | 1,376.64 x 718.20 um box, die 988,703 um2 | floorplan check, sign-off |
| Scan chains | 8, at most 500 flops | 6 x 456, 451, 53 | 7 x 451, 53 | floorplan check and scan shift simulation, routed |
| SLVT share | at most 28% | 0.2% (RVT 81.8%, LVT 18.0%) | n/a | asap7-final-2 |
| Mutants caught | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | whole sign-off, test plan |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | CI, `make coverage` |

Figures come from the runs listed in [runs/README.rst](runs/README.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off: only its
SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 and IHP SG13G2 platforms, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. Nothing else is installed.

## Testing

`make test` is the test command that CI runs (`.ci/run`). On both kits it runs
`signoff run --only lock,design,bench,mutants,coverage`, the reference model's
self-test, the four-state reset simulation, the flow through placement,
`signoff run --early` on each placed database and the floorplan and scan
check. It took 19 minutes on this machine in a clean clone (commit 3969a5d),
most of it the ASAP7 placement (17.5 minutes), which runs beside the IHP
placement and the benches. The placed databases that it built were
bit-identical to those of runs asap7-final-2 and ihp-final-4.

| Command | What it does |
|---|---|
| `make bench` | the testbench on both kits |
| `make mutants`, `make coverage` | mutants and coverage on both kits |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan and placement of both kits |
| `make early`, `make check`, `make balance` | `signoff --early`, the floorplan check and the stage balance on the placed databases |
| `make asap7-final`, `make ihp-final` | each kit from synthesis to GDS; a stage reruns only when its inputs' content changes |
| `make signoff` | both kits to GDS, the whole `signoff run` of each level (renewing `runs/signoff.csv`) and the project's checks on the routed databases |
| `make views` | hand-off views in `build/views/KIT`: GDS, LEF, Liberty at the slow and at the fast corner (each written in a session with one corner), netlist, SPEF and the SDC of both modes |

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
| `doc/` | plan, interface, design review and test plan |
| `runs/` | run table, run records and layout pictures |

Each kit is one flat level with no partition, so no flat timing across a
hierarchy applies.
