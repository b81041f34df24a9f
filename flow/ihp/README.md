# IHP SG13G2 back end

The IHP build of Indigobird-VD runs OpenROAD-flow-scripts flat, without macros, on the L-shaped
die that `outline.mk` describes. The core clock runs at 168 MHz (5.952 ns) and every OpenROAD
step loads the slow and the fast corner, so that repair sees setup at slow and hold at fast.
`make ihp-final` runs all stages in order, and each stage reruns only when the content of its
inputs changes (see `flow.mk`).

| Target | ORFS steps | Own hooks |
|---|---|---|
| ihp-synth | yosys, 1_synth | |
| ihp-floorplan | 2_1 to 2_4 | `floorplan_post.tcl` (scan flops), `pdn.tcl`, `tracks.tcl` |
| ihp-place | 3_1 to 3_6 | `place_pre.tcl` (unit guides), `place_post.tcl` (chains) |
| ihp-cts | 4_1 | `cts_post.tcl` (budgets on the built tree, repair) |
| ihp-route | 5_1 to 5_3 | `global_route_pre.tcl` (capacity, sizing, setup target, scan port buffers) |
| ihp-final | 6_1, 6_report, GDS | `final_pre.tcl`, `final_post.tcl` (slack per corner, tree) |

## Unit guides

Left to itself, the placer put the ring and shadow at the west edge and spread the ACS over the
north-west quadrant. `place_pre.tcl` uses the common guides: each guided unit's registers are
spread over a box and held there through global placement, then freed before legalization.
The box is sized from the cell area of the registers and their own fan-in logic. For example,
the ACS has 266 registers and 8,859 gates (99,500 um2), so at a density of 0.7 and an aspect of
1.6 its box is 477 x 298 um with its north-east corner on the notch corner.

| Guide | Units | Anchor | Box (um) |
|---|---|---|---|
| ring | u_ring | north-west corner at the westmost ring pin | 89.7 640.7 231.5 688.0 |
| shadow | u_shadow | 50 um below the core's north-west corner | 30.2 455.4 395.4 638.0 |
| acs | u_acs | north-east corner on the notch corner | 211.4 61.0 688.3 359.1 |
| finder_shallow | u_finder, u_shallow | south-east corner on the notch corner | 495.1 359.1 688.3 552.3 |

The ring has a box of its own because in a shared box its registers kept their west end from
the initial pass. `unit_boxes.py` and `unit_picture.py` draw the units and boxes of a placed
database:

    openroad -python -exit flow/ihp/unit_boxes.py --odb DB --output units.tsv
    $PYTHON_EXE flow/ihp/unit_picture.py units.tsv units.png

## Clock tree

Liberty's fanout limit of 8 applies to the tree, so leaves take at most 8 sinks
(`CTS_CLUSTER_SIZE`) and the root is buffered every 100 um. Timing repair waits for
`cts_post.tcl`, which reads the SDC again once the tree exists, because the port budgets count
from the mean clock arrival. `clock_report.tcl` writes the arrivals of every register and the
largest distance of a register on a port path from the mean (`4_clock_arrivals.txt`, and
`6_clock_arrivals.txt` on extracted wires). Sign-off allows 300 ps for that distance and 150 ps
of clock-pin slew at typical.

## Routing and fill

Global routing keeps Metal2 and Metal3 lightly loaded (adjustments 0.65, 0.50, 0.15, 0.15),
which halves detailed routing. Two more things happen before it:

- The platform makes repair keep each cell's footprint, and every drive strength has its own,
  so nothing could be sized. The hook allows sizing for the repairs at global route.
- The scan ports are stitched after placement has buffered the ports, so they get their
  buffers here.

Repair at global route aims at 0.5 ns of setup slack, since routing and sign-off parasitics at
maximum RC cost the ACS loop about 0.45 ns against the global-route estimate. Fill uses
`sg13g2_fill_1` and `_2` only, because the decap cells break M1.b. The final report deletes all
obstructions before it writes the DEF, and odb refuses the system obstructions that cover the
notch, so `final_pre.tcl` makes that delete skip them.

## First routed pass

The first pass ran RTL d877262 from synthesis to GDS. It routed clean (no global-route
overflow, no router violations, no antenna violations after repair), but sign-off
missed setup at the slow corner by 0.436 ns on the ACS metric loop:

    u_acs.gen_state[3].u_state.acs_metric[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.42 ns
    fanout9454/X (sg13g2_buf_1)   8 loads, 127 fF                          0.72 ns
    place8569/X (sg13g2_buf_1)                                             0.47 ns

The guided ACS registers sit on a regular grid over a 477 x 298 um box, so their fanout nets
are long, and repair had left minimum-size buffers on them because the platform's footprint
rule allowed no sizing. We routed again from the same clock tree with sizing allowed and a
0.5 ns setup target at global route. Sign-off also found 11 scan ports without a port buffer,
which the same rerun added. With both, every timing and layout check of sign-off passes, with
0.156 ns of setup slack (slow) and 0.051 ns of hold slack (fast). DRC and LVS of the second
GDS have not been run yet.

| Figure | First route | Second route |
|---|---|---|
| Setup WNS at global route, flow estimate (ns) | +0.01 | +0.27 |
| Setup WNS routed, slow, flow extraction (ns) | -0.155 | +0.381 |
| Setup TNS routed, slow (ns) | -0.441 | 0 |
| Hold WNS routed, fast (ns) | +0.041 | +0.057 |
| Sign-off setup, slow at maximum RC (ns) | -0.436 (52 endpoints) | +0.156 |
| Scan ports without a buffer | 11 | 0 |
| Cells (without fill) | 32,423 | 32,568 |
| Detailed route, with antenna repair (min) | 33 | 37 |

The placement has not been redone since. The guides cost wirelength: the first, unguided
placement of the earlier RTL (6f372ce) had 921,000 um of legalized HPWL and +0.24 ns of placed
slack, and the guided one of d877262 has 1,165,000 um and +0.02 ns. A denser ACS box, or sizing
allowed in the placement repairs too, is the next thing to try. No unguided placement of d877262
was run, so the two RTL versions are mixed in that comparison.
