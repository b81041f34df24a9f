# Indigobird-VD

Indigobird-VD is the radix-4 early-decision Viterbi detector of a disk and tape
read channel. It takes two equalized 6-bit samples on every core clock, runs an
8-state trellis against a programmable four-tap target loaded over a serial
ring, and gives hard decisions at survivor depths 4, 10 and 32, each with the
two saturated sample errors that the timing, gain and equalizer loops need.
One SystemVerilog RTL is hardened flat, without macros, on ASAP7 at 1.0 GHz
(`vd_asap7`) and on IHP SG13G2 at 168 MHz (`vd_ihp`).

![vd_asap7 routed, M2 to M7](runs/pictures/vd_asap7_routed.png)

The block is **not signed off**. Both kits are routed to GDS at their target
clocks with full scan and clock gates in. On the routed layouts,
`signoff --only timing,layout` passes every check on IHP and every check but
the scan-out port buffers on ASAP7, `--only gatesim,size,structure,crossings`
passes on both, so do `equiv` and `rtl`, and DRC and LVS pass on both. A whole
`signoff run` of vd_ihp gave SIGNOFF PASS (run ihp-final-2), and none of
vd_asap7 has been made yet. The stage balance is missed on both kits, and the
scan shift simulation of the routed IHP netlist fails on two chains. Open
items stand in `signoff/pending`.

## Targets and results

| Target | Requirement | vd_asap7 | vd_ihp | Run |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 1.0 ns / 5.952 ns | met, +5.2 ps | met, +0.156 ns | asap7-final-1, ihp-final-2 (sign-off timing, routed) |
| Hold at the fast corner | 0 or better | +7.9 ps | +0.051 ns | asap7-final-1, ihp-final-2 |
| Static IR drop per rail | 2% / 3% | 0.57% | 0.30% | asap7-final-1, ihp-final-2 (fed over every supply pin; the parent's feed points are not modelled yet) |
| Port registers from the mean clock arrival | 30 ps or 5% / 300 ps | 36.5 ps (within 5%) | 112 ps | asap7-final-1, ihp-final-2 |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean (DRC on 36 of 91 windows) | clean | asap7-final-1, ihp-final-2 |
| Throughput | 2 bits per clock | 2.0 | 2.0 | bench `workload` |
| Latency shallow / mid / deep | 13 / 19 / D + 9 | 13 / 19 / 41 | 13 / 19 / 41 | bench `workload` |
| Survivor steps | 16 to 32 | 32 | 32 | `first_synthesis` |
| Size | about 45,000 / 30,000 cells | 26,944 at synthesis (missed, see the record) | 32,194 at synthesis, including the buffers of ABC that the floorplan removes | `first_synthesis`, asap7-place-4, ihp-place-4 |
| Stage balance | within 15% of the period | missed, 191 ps (150) | missed, 1.974 ns (0.893) | `stage_balance`, routed |
| Starting utilization of the L | 58% | 58.0% | 57.7% | outline script |
| Scan chains | 8, at most 500 flops | 6 x 450, 446, 53 | 6 x 446, 440, 53 | floorplan check and scan shift simulation on the placed databases |
| SLVT share | at most 28% | 0% (RVT 84%, LVT 16%) | n/a | asap7-place-4 |
| Mutants caught | 85% / 70% | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | CI, test plan |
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
check. It took 14 to 19 minutes on this machine in a clean clone, most of it the
ASAP7 placement (13 to 17.5 minutes), which runs beside the IHP placement and
the benches.

| Command | What it does |
|---|---|
| `make bench` | the testbench on both kits |
| `make mutants`, `make coverage` | mutants and coverage on both kits |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan and placement of both kits |
| `make early`, `make check`, `make balance` | `signoff --early`, the floorplan check and the stage balance on the placed databases |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/asap7` and `rtl/ihp` hold each kit's clock-gate wrapper |
| `tb/` | the testbench and the four-state reset bench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model (generated) |
| `constraints/` | SDC for the modes func and shift of each kit |
| `flow/` | flow settings and hooks per kit, and the outline, pin and scan scripts |
| `scripts/` | project checks: floorplan and scan, stage balance, reset simulation, CI summary |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | plan, interface, design review and test plan |
| `runs/` | run table, run records and layout pictures |

Each kit is one flat level with no partition, so no flat timing across a
hierarchy applies.
