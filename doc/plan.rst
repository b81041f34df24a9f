Indigobird-VD plan
==================

Indigobird-VD is the read channel's radix-4 early-decision Viterbi detector.
It takes two equalized samples on every core clock, runs an 8-state trellis
against a programmable four-tap partial-response target, and gives hard
decisions at three survivor depths, each with the two sample errors that the
timing, gain and equalizer loops need. The same SystemVerilog RTL is hardened
twice, flat and without macros:

.. list-table::
   :header-rows: 1

   * - Build
     - Kit
     - Core clock
     - Ring clock
     - Planned size
     - Use
   * - vd_asap7
     - ASAP7
     - 1.0 GHz (SS, 0.63 V, 100 C)
     - 100 MHz
     - about 45,000 cells
     - nearline disk SoC, one per read channel
   * - vd_ihp
     - IHP SG13G2
     - 168 MHz (slow, 1.08 V, 125 C)
     - 25 MHz
     - about 30,000 cells
     - tape read-channel ASIC, sixteen instances

Each core clock is half the channel bit rate (2.0 Gb/s on disk, 336 Mb/s per
tape track), so the detector decides two bits every clock. What is seen at the
ports, clock by clock, is in the interface document. This document gives the
structure, the budgets and the physical plan.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Input stage
     - registers ``in_valid`` and the sample pair, with cloned sample registers
       for the fan-out to 32 squared-error units
   * - Branch-metric unit
     - 32 squared-error units (16 levels for each sample) and 32 branch sums,
       in three stages
   * - Add-compare-select
     - 8 states, each a 4-way modulo compare of 12-bit candidates in one clock;
       registered and cloned decisions
   * - Survivor exchange
     - 8 rows of ``SURVIVOR_STEPS`` pairs, loaded one clock after the metrics,
       with shared slot-valid and epoch lines
   * - Best-state finder
     - 8-to-1 modulo minimum over a delayed copy of the metrics, in two
       stages and a last compare that each tap finishes in its select stage
   * - Decision taps
     - shallow (depth 4), mid (10) and deep (``SURVIVOR_STEPS``): select the
       pair, rebuild both ideal samples, form the saturated errors
   * - Sample line
     - carries each sample pair to the error stage of every tap
   * - Target ring
     - 24-bit shift register, holding register and request on ``ring_clk``
   * - Target shadow
     - core target register, current and previous level tables, epoch bit,
       acknowledge and drain counter, reset by the ring reset

Metric width
~~~~~~~~~~~~

A squared error saturates at 255 quarter units and a branch adds two, so a
branch metric is at most 510. Every state can be reached from every other in
two clocks and branch metrics are never negative, so the eight state metrics
never spread by more than two branches, 1020. The four candidates of one
add-compare-select then differ by at most 1020 + 510 = 1530, which is below
2048. The sign of a 12-bit difference therefore orders any two candidates or
any two states correctly, and the metrics can wrap freely without
renormalization ("VLSI Design of EPR-4 Viterbi Decoder for Magnetic Disk Read
Channel", section III.2). After reset every metric is zero.

Squarer
~~~~~~~

A difference of 8.0 or more saturates, so the squarer sees the 6-bit
magnitude ``m`` in eighths and a flag. We split ``m = 8a + b`` with 3-bit
``a`` and ``b``, so that

.. code-block:: text

   m*m = 64*a*a + 16*a*b + b*b,   floor(m*m/16) = 4*a*a + a*b + floor(b*b/16)

``4*a*a + floor(b*b/16)`` is a concatenation of two small squares, and
``a*b`` is a 3-by-3 product. The branch metric then adds four short terms and
two saturation overrides, which fits the final stage together with the
branch sum.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - input
     - ``in_valid`` and samples registered
   * - 1
     - BMU 1
     - ``y - L`` for 32 units and the saturation flag
   * - 2
     - BMU 2
     - magnitude, small squares and the 3-by-3 products
   * - 3
     - BMU 3
     - final adders fused with the 32 branch sums
   * - 4
     - ACS
     - metrics and registered decisions
   * - 5
     - survivor
     - rows loaded, the pair at position 1
   * - 4 + d
     - 
     - the pair at position d, tap bits then delayed 2 clocks, and the
       finder's copy of the metrics of edge 3 + d
   * - 5 + d, 6 + d
     - finder 1 and 2
     - 8 to 4 to 2 over the copied metrics, one stage 2 copy for each tap
   * - 7 + d
     - select
     - the last comparison, the decision pair of the best state, and the
       table that the rebuild will read
   * - 8 + d
     - rebuild
     - the two ideal levels from the pair and its context
   * - 9 + d
     - error
     - saturated errors into the output registers

The latency is d + 9 clocks: 13 and 19 for the shallow and mid taps, and
``SURVIVOR_STEPS`` + 9 for the deep tap (41 at 32 steps). These are exactly
the required ceilings (13, 19, and 33 at 24 steps moving one clock per step),
so no stage can be added anywhere. The finder
works on the metrics of the clock before the rows reach position d, which
belong to the same trellis step. One finder serves all three taps because each
tap only reads a different position of the same rows.

The cuts were moved after the first placements, which put BMU 1 and
finder 1 at the top and BMU 2 and select at the bottom (506 ps apart on
ASAP7). The magnitude moved from BMU 1 to BMU 2, a third finder stage
registered the last comparison and both indices and left the choice to
select, and select also registers which level table the rebuild reads. The
branch-metric unit reads its own copy of the level table, so it does not load
the registers that the taps use.

The routed timing then showed the third finder stage, a bare 12-bit compare,
as the shortest stage on both kits (595 ps on ASAP7, 2.25 ns on IHP), and the
finder's metric copy as the worst path of the loop, because it was loaded from
the loop's select like the loop register itself. The copy now loads from the
loop register, so it only delays the metrics by one clock and the loop no
longer drives it. Finder 1 and 2 follow one clock later, at 5 + d and 6 + d,
and the third stage is gone. Each tap's select stage reads its own stage 2
copy and runs the last compare while it picks the best pair of each half with
the two indices, and the compare then chooses between the two pairs. For
example, with indices 2 and 1 the select takes the pairs of states 2 and 5
and keeps state 5 only if its metric is strictly less. The outputs are the
same on every clock, because the copy is one clock late and the finder is one
stage shorter.

The feed-forward stages (BMU 1 to 3, finder 1 and 2, select, rebuild and error)
must have worst setup paths within 15% of the period of one another at the slow
corner, 150 ps on ASAP7 and 893 ps on IHP. Work is therefore moved across the
cut points when one stage is long, rather than adding a stage. On IHP the
flow also aims its repairs at 4.0 ns for each feed-forward stage, since repair
otherwise leaves a stage with slack as synthesis made it (IHP flow notes,
Stage targets). The
add-compare-select loop, the row load and registers that only delay data,
such as the finder's metric copy, are not feed-forward stages for this rule.

Critical loops
~~~~~~~~~~~~~~

The add-compare-select closes on itself in one clock through each state's
four predecessors. The candidates are compared in carry-save form, as the sign
of ``M_i + B_i - M_j - B_j``, in parallel with the candidate sums, and the
synchronous reset and the hold for an empty slot are folded into an AND-OR
select, so the loop is an adder, a compare and one select deep. Decisions are
registered and the rows load one clock later, so each decision's fan-out to
its whole row is outside the loop. Decision and input sample registers are
cloned in the RTL and kept apart through synthesis. On ASAP7 the loop's cone
may use LVT or SLVT cells within the 28% SLVT limit.

Survivor depth and size
~~~~~~~~~~~~~~~~~~~~~~~

``SURVIVOR_STEPS`` is one package parameter for both kits, because both harden
the same RTL with the same latency. It was chosen within 16 to 32 from the
first synthesis of both kits (see the run records). One step costs about
8 x 2 row flops with their 4:1 multiplexers and 12 sample-line flops, so the
parameter moves the size by under 2% over its range.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7
     - IHP
     - Domain
   * - ``clk``
     - 1.0 ns
     - 5.952 ns
     - core
   * - ``ring_clk``
     - 10 ns
     - 40 ns
     - target ring, asynchronous to ``clk``
   * - both, in shift mode
     - 10 ns
     - 40 ns
     - scan shift

Setup uncertainty is 30 ps on ASAP7 and 180 ps on IHP, hold uncertainty 8 ps
and 50 ps, on every clock. Timing is signed off in the modes func and shift at
the slow and fast corners with 5% on-chip variation.

Both resets are asynchronous at the pins and pass through two-flop
synchronizers in each domain that they reach. Every flop has a synchronous
reset or none, because ASAP7's scan flops have no asynchronous reset, so the
clocks must run during reset. The configuration (ring register, holding
register, target, level tables, epoch and handshake) belongs to the ring reset,
and the core reset clears the datapath only. The clock ratio must be at least
four (it is 10 on ASAP7 and 6.7 on IHP).

The only crossings are the request and the acknowledge of the four-phase
handshake, each through a two-flop synchronizer, and the holding register,
which is stable whenever the core samples it. They are bounded in the
constraints with ``set_max_delay -ignore_clock_latency`` at one core period
and have no hold check.

Clock gates sit behind the ``vd_clock_gate`` wrapper, one file for each kit
(ASAP7 ``ICGx1_ASAP7_75t_R``, IHP ``sg13g2_slgcp_1``), with ``scan_en`` as
their test enable. The ring register, the holding register, the target
register, the level tables and each tap's output data registers are gated.
Each gate's enable includes its domain's synchronous reset.

Scan
----

Full scan uses eight chains of at most 500 flops. Chain 7 holds the ring
domain and chains 0 to 6 the core, so no chain changes clock. Flops are
swapped for scan flops after the floorplan and stitched by location after
global placement, and no chain ends on a synchronizer's first stage. The scan
ports are declared in the RTL, with ``scan_out`` tied low until the chains are
stitched.

Floorplan
---------

The outline is an L: a 2:1 bounding box W x H with its north-east quarter
(W/2 x H/2) notched for the ADC and timing-recovery neighbor. The core area of
the L is 0.75 W H = 1.5 H^2. It is sized for 58% utilization of the cell area
that the floorplan holds, so

.. code-block:: text

   H = sqrt(A_fp / (0.58 * 1.5)),   W = 2 H

where ``A_fp`` is the synthesized cell area with every flop counted at the area
of its scan twin, the tie cells counted one per tied pin (the floorplan gives
each pin its own), and on IHP without the buffers that synthesis leaves, which
the floorplan removes. H/2 is a whole number of rows, and of the two row
counts next to the ideal H we take the one whose utilization is nearer 58%.
W/2 is the first site at or above H. The die adds a margin on every side, on
both the site and the row grid, and is drawn as a polygon with the notch
corner at the centre of the box. ``flow/common/outline.py`` writes each kit's
``outline.mk`` from the synthesis of the frozen RTL (``make asap7-outline``,
``make ihp-outline``), and the locked limits bound the die area.

.. list-table:: Outlines on the frozen RTL
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Synthesized cell area
     - 3,436.0 um2
     - 369,802.8 um2 (buffers removed)
   * - ``A_fp`` (scan flops, tie cells)
     - 3,672.5 um2 (3,240 flops, 8 ties)
     - 439,679.0 um2 (3,210 flops, 3,210 ties)
   * - Row height, site width, margin
     - 0.27, 0.054, 1.08 um
     - 3.78, 0.48, 30.24 um
   * - Rows in H/2
     - 120
     - 94
   * - Core box W x H
     - 129.60 x 64.80 um
     - 1,421.76 x 710.64 um
   * - L core area
     - 6,298.6 um2
     - 757,769.6 um2
   * - Starting utilization
     - 58.3%
     - 58.0%
   * - Die box
     - 131.76 x 66.96 um
     - 1,482.24 x 771.12 um
   * - Die bounding-box area (limit)
     - 8,823 um2 (8,600 to 9,150)
     - 1,142,985 um2 (1,110,000 to 1,180,000)

On ASAP7 the ideal H/2 is 120.3 rows. 120 rows start at 58.3% and 121 rows
would start at 57.3%, so 120 rows are taken. On IHP the ideal is 94.03 rows,
and 94 rows start at 58.0%. The IHP figure of ``A_fp`` is 72 um2 below
the 439,751 um2 that the floorplan of the first routed layout held (eight tie
cells on constant outputs that the script does not count). The unit guides,
pin windows and power straps follow the outline, because they are placed by
fractions of the core box, from the pins' positions or by strap pitch, never by
coordinates.

Data flows west to east and ends at the notch corner and the south edge. The
input registers sit at the west edge and the branch-metric unit fills the west
half. The add-compare-select and the finder sit just south-west of the notch
corner, the shallow tap at that corner with its pins on the two notch edges,
and the survivor rows run east from there through the south-east quadrant. The
mid and deep taps sit above their south pins. The target ring and shadow sit in
the north-west quadrant under their north pins.

.. list-table:: Pin sides
   :header-rows: 1

   * - Interface
     - Side
   * - ``clk``, ``rst_n``, samples
     - west
   * - shallow tap
     - notch edges (the west-facing and the north-facing edge of the notch)
   * - mid tap, deep tap (east of mid)
     - south
   * - target ring, scan
     - north

Signals route on M1 to M7 (ASAP7) and Metal1 to Metal5 (IHP). Power straps run
on M8 and M9, and on TopMetal1 and TopMetal2, with the block's supply pins on
the top layer. On IHP the top straps drop straight to the Metal1 rails. On
ASAP7 they reach the M1 and M2 rails through a narrow mesh on M5 to M7 (M5 and
M6 at 5.4 um, M7 at 10.8 um), because the thin lower layers cannot carry the
current of a 10.8 um M8 and M9 pitch through a single via stack. Static drop is
at most 2% (ASAP7) and 3% (IHP) on each rail.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - ASAP7
     - IHP
   * - samples, input delay
     - 0.4 ns
     - 2.4 ns
   * - shallow tap, output delay
     - 0.45 ns
     - 2.7 ns
   * - mid and deep taps, output delay
     - 0.5 ns
     - 3.0 ns
   * - ring data
     - 5 ns
     - 20 ns

Budgets count from the mean clock arrival at the registers, in func mode.
Every port is driven by ``BUFx2_ASAP7_75t_R`` (ASAP7) or ``sg13g2_buf_2``
(IHP) and loaded with 3 fF or 10 fF.

1.2 GHz ASAP7 grade
-------------------

The next nearline drive runs its channel at 2.4 Gb/s, so its SoC needs the
detector at 1.2 GHz. The grade is the level ``vd_asap7_1g2``, an ASAP7 build
only. It has release 1.1's function (the frozen RTL with the clamp patch of
ECO 1), its latency in clocks (13, 19 and 41), its outline, its pins and the
parent's feed points, so it drops into release 1.1's slot. The RTL does not
change, because the ACS loop is one clock by definition and both kits sign
off from one RTL. At 828 ps the latencies are 10.8, 15.7 and 33.9 ns.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

The requirement is 1.2 GHz, a period of at most 0.833 ns at SS, 0.63 V,
100 C, and the specification's limit stays at 0.833 ns. The SDC, the design
file and the bench all run at 828 ps. The bench and the model put every edge
on a whole picosecond and need a core period that is a multiple of 4 ps whose
edges never meet a ring edge or a ring input change. 833 ps is not a multiple
of 4, and at 832 ps core edge 156 falls on the input change of ring line 13,
inside every case. At 828 ps the core edges fall on even picoseconds and the
ring's on odd ones, both for the 10 ns ring and for the ratio-4 set at
3,312 ps.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.1
     - Grade
   * - ``clk`` in ``func``
     - 1,000 ps
     - 828 ps
   * - ``ring_clk``, ``shift`` mode
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 30 and 8 ps
     - 30 and 8 ps
   * - Port budgets
     - samples 400 ps, shallow 450 ps, mid and deep 500 ps, ring 5 ns
     - the same
   * - Crossing and reset bounds
     - one core period
     - one core period (828 ps)
   * - Stage balance, 15% of the period
     - 150 ps
     - 124 ps
   * - Port-register skew, 5% of the period
     - 50 ps
     - 41 ps

The period comes from one grade setting, ``VD_CORE_PERIOD_PS``, which
``constraints/asap7/func.sdc`` reads (default 1,000 ps). The flow passes it
from ``flow/asap7/grade_1g2.mk``, and the grade's sign-off configuration
passes it as a variable of its ``func`` mode. The uncertainties stay as they
are, because jitter and the clock's distribution do not shrink with the
period. The port budgets stay in nanoseconds, because the neighbours'
clock-to-output and wire delays do not scale with our clock.

Timing budget
~~~~~~~~~~~~~

At 1.0 GHz the ACS loop signed off at +23.3 ps, so its path with
clock-to-output and setup took 1000 - 30 - 23.3 = 946.7 ps. At 828 ps the
room is 798 ps, so the loop must lose about 149 ps (16%). Release 1.0's cells
are 82% RVT, 18% LVT and 0.2% SLVT, and synthesis at 828 ps gives the same
netlist as at 1,000 ps (26,809 cells, byte for byte equal). We therefore map
the loop's add-compare-select to SLVT right after synthesis
(``flow/asap7/acs_slvt.tcl``, the ``POST_SYNTH_TCL`` of the grade). Its gates
are found by query, as those in the fan-out of the 96 path-metric registers
and in their fan-in at once: 6,668 gates, 24.9% of the synthesized cells.

The routed feed-forward stages took 677 to 761 ps at 1.0 GHz, which fits
798 ps with a small margin, so they stay in RVT and LVT. SLVT is added
elsewhere only on paths that timing repair names, and the SLVT share of the
final database must stay within the specification's 28%
(``scripts/vt_share.py``). Faster cells shorten hold paths, so hold at FF is
repaired after the clock tree and the hold buffers are counted.

If cell choice, placement and clock skew cannot reach 0.833 ns after three
different attempts, the best period and its limiting path are recorded, the
target stays pending and release 1.2 is not made.

Outline
~~~~~~~

The grade keeps release 1.1's outline exactly. ``config.mk`` reads the same
``outline.mk``, so the die and core are the release's and are not sized again
from the grade's netlist, and the grade's sign-off configuration has a
``[frozen]`` table that keeps pins, pin order and outline against release
1.1's routed database (placement is free). The starting utilization of the L
is measured on the grade's own floorplan database by the floorplan check
(``--start-odb``). Because synthesis gave the release's netlist, it starts
where release 1.0 started (58.3%), not at the 59 to 61% that a larger
netlist would give. The placed range of 55 to 70% holds. Above 65% at the
start the grade would need another outline.

Power and IR
~~~~~~~~~~~~

Switching power scales with the clock and leakage rises with LVT and SLVT, so
release 1.1's 14.6 mW at typical becomes about 18 mW. The budget is 19 mW at
typical with release 1.1's workload, with leakage reported on its own. The
VSS drop of 1.63% at 14.63 mW is set by the three VSS feed points, and it
scales with the current to 2.0% at 18 mW and 2.1% at 19 mW, against the 2%
limit. The grid is therefore settled first, on a copy of release 1.1's routed
database with sign-off's IR check, to at most 1.54% VSS at 14.63 mW, which
is 2% at 19 mW.

The trials (run record *1.2 GHz ASAP7 grade*) showed that the drop was not
set by the via stacks. Half of it came from rails fed from one side at the
east ends of both arms, where the regular M5 pattern stops 5 um short of the
core's edge, and a third from M8, because a VDD strap lay under the two
southern VSS bumps. The grade's grid (``flow/asap7/grid_1g2.tcl``) therefore
shifts the M8 pattern so that a VSS strap runs under every VSS bump, doubles
the M7 straps to a 5.4 um pitch (M7 carries almost no signal wire), and adds
a pair of M5 straps inside each east edge and of M6 straps inside each top
edge of the L. On release 1.1's database it gives VSS 1.05% and VDD 1.03% at
14.64 mW. M9 and the supply pins do not move.

The second attempt met the period (run asap7-1g2-2): +17.6 ps of setup at
SS, +7.3 ps of hold at FF, 18.39 mW at TT and 24.1% SLVT. The first attempt,
whose repairs aimed at zero, came out 10.8 ps short after routing.

IHP power recovery
------------------

The tape drive's read-channel ASIC carries sixteen instances of the IHP build,
one per track, so release 1.1's 65.68 mW at typical with the workload becomes
1.05 W there, and every milliwatt saved counts sixteen times. The level
``vd_ihp_lp`` hardens release 1.1's function again for less power and ends in
release 1.3. It keeps release 1.1's RTL (the frozen RTL with the clamp patch of
ECO 1), its latency in clocks, its clocks, modes, uncertainties and port
budgets, and its outline, pins, pin order, supply pins and the parent's feed
points, so it drops into the same slot. The RTL does not change, because both
kits sign off from one RTL. Releases 1.0, 1.1 and 1.2 stay as they are.

Target
~~~~~~

At most 59.0 mW at typical with release 1.1's workload, measured by
sign-off's power check as for the releases (whole-run activity of the
workload, typical corner, sign-off's extraction). That is 6.68 mW or 10%
below release 1.1, and 0.94 W for sixteen instances. Leakage is reported on
its own. Every other limit of ``vd_ihp`` holds unchanged: setup at slow with
sign-off's extraction, hold at fast, stage balance within 0.893 ns,
port-register skew within 300 ps, IR drop within 3% per rail at the parent's
feed points, chains of at most 500 flops, clock gating on the configuration
and output registers, DRC and LVS clean.

Breakdown
~~~~~~~~~

Before any change, release 1.1's routed database was split into parts from
sign-off's own per-cell power (run record *IHP power recovery*, ``make
ihp-lp-breakdown``). The parts add up to sign-off's 65.68 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - Clock tree (693 ``sg13g2_buf_16``, 174 dummy loads, 9 clock gates)
     - 876
     - 20.97 (internal 14.20, switching 6.77, of it 2.20 on wire)
   * - Registers (3,048 ``sdfrbpq_1``, 162 ``sdfrbpq_2``)
     - 3,210
     - 29.74 (16.28 of it the clock pins' own internal power)
   * - Logic (ACS 4.58, BMU 3.72, survivor 1.50, taps 0.88, finder 0.16)
     - 23,118
     - 10.84
   * - Repair buffers (2,118 from placement, 93 fanout, 607 setup, 95 port)
     - 2,913
     - 4.11
   * - Hold buffers
     - 24
     - 0.03

Leakage is 7.0 uW in all. The registers' clock pins are fixed by the
function: every register but those behind the nine clock gates is clocked
every cycle.

Levers
~~~~~~

Each lever was priced on release 1.1's routed wires, placement and activity
by swapping masters in a timer session and reading the total again:

.. list-table::
   :header-rows: 1

   * - Lever
     - Priced
     - Limit at risk
     - Used
   * - Clock tree of smaller buffers: buf_4 at the sink clusters, buf_8 in
       the trunk, buf_16 at the root only
     - 10.78 mW
     - clock slew at slow, skew and so hold at fast, the mean arrival
     - yes
   * - No dummy loads at the tree's leaves
     - 0.26 mW
     - skew between clusters
     - yes
   * - Registers of drive 2 at drive 1
     - 0.24 mW at most
     - setup where repair upsized them
     - if needed
   * - Logic downsized toward drive 1, stage targets set again from the
       balanced figure
     - 1.16 mW at most (every logic cell); about 1 mW for the targets in
       the records
     - stage balance, setup, the ACS loop
     - if needed
   * - Repair buffers at drive 1
     - 0.61 mW at most
     - setup, slew
     - if needed
   * - Unit guides off (21% less legalized wire)
     - 0.91 mW at most (4.35 mW of signal-wire switching)
     - stage balance, setup, congestion
     - if needed
   * - Hold repair
     - 0.03 mW (24 buffers)
     - hold at fast
     - no

The tree's masters alone are priced at 10.78 mW, above the 6.68 mW needed,
so the level changes the tree first and leaves the rest of the flow as the
release's. The tree builder of the release characterized only
``sg13g2_buf_16`` and used it everywhere, 13.5 mW of internal power in all; a
cluster of eight register clock pins (24 fF) and its wire needs no more than
``sg13g2_buf_4``. The tree's depth follows from the buffer distance (100 um)
and the fanout limit of 8, which stay. The levers held back are priced for a
later attempt if the first one misses.

ACS loop
~~~~~~~~

Release 1.1's +0.141 ns came from ECO 1's clone of the loop's most loaded
compare XNOR; repair cannot make it, because the XNOR has one size and
rebuffering it stopped repair_timing (RSZ-0075, RSZ-0074). The same query
(``eco/eco1/acs_split.tcl``) runs in the level's flow before global routing,
on placement parasitics at the slow corner, with the critical bar raised by
the 0.27 ns that the flow's nominal parasitics read the loop above sign-off.
The loop is reported before and after the split. It must keep at least
release 1.0's +0.020 ns at sign-off and aims at +0.141 ns. No lever touches
its cells: the tree lever changes only clock buffers.

Clock arrival
~~~~~~~~~~~~~

The port budgets count from the mean register arrival, so a different tree
changes what the parent times against even where every block check passes.
The mean arrival at slow and fast is reported against release 1.1's, and a
change of more than 0.1 ns is listed for the parent in the integration notes
with the rebuilt Liberty models. Latency is not a lever. Release 1.1's
sign-off reads a mean ``clk`` arrival of 1.962 ns at slow and 0.839 ns at
fast (``clock_arrival`` figures of ``vd_ihp_eco1``). The 1.713 ns in the
record *IHP route* is the sign-off figure of an earlier release 1.0 run, not
release 1.1's; the comparison uses sign-off's figures of both levels, and
the flow's clock report (``6_clock_arrivals.txt``) of both as a second
reading (release 1.1: 1.911 ns at slow, 0.838 ns at fast).

Implementation
~~~~~~~~~~~~~~

``vd_ihp_lp`` runs release 1.1's patched RTL through the release's scripts in
the flow variant ``lp`` (``flow/ihp/lp.mk``), whose settings are the tree's
arguments and the ACS split before global routing. Synthesis gives release
1.1's netlist. The outline is release 1.1's (``outline.mk``, read, not
recomputed), and the sign-off configuration has a ``[frozen]`` table that
keeps pins, pin order and outline against release 1.1's routed database. The
grid and supply pins are release 1.1's. The SDC files are the release's. The
bench is ``vd_ihp_eco1``'s. The ECO stage runs on the routed database with
sign-off's extraction and routes only the nets that it touched. The LEF must
equal release 1.0's, or each difference is listed for the parent.

If three different, well-founded attempts miss 59 mW with every other limit
met, the goal stays pending with its best figure and what limits it, release
1.3 is made from the best routed database, and the README says that it is not
signed off.

Outcome (record *IHP power recovery*): the first attempt met the power at
55.03 mW and missed setup on the ACS loop by 0.065 ns, because its ECO
round timed with nominal parasitics; the second took buf_8 as the tree's
root buffer too and an ECO round at sign-off's extraction, and gave SIGNOFF
PASS at 53.60 mW with the loop at +0.167 ns (run ihp-lp-2). The split found
no gate to clone in either. Both attempts miss the stage balance (1.06 ns
against 0.893 ns) because the error stage crosses a long wire between the
deep tap and the sample line while the select stage came out 0.54 ns
shorter than on release 1.1; release 1.3 is made from the second attempt
with that miss listed.

