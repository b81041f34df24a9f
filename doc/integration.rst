Integration notes
=================

Indigobird-VD is handed to chip integration as one flat hard block per kit,
named ``indigobird_vd`` in both. The disk SoC places one ASAP7 block per read
channel, and the tape ASIC places sixteen IHP blocks, one per track. These
notes give what the parent must provide and what it can rely on, measured on
the final routed layouts. The behaviour at the ports, clock by clock, is
specified in the interface document, which stays the authority for clocks,
resets, the target ring and scan.

Outline and pins
----------------

The die is an L. Its north-east quarter is the notch, which is left to the ADC
and timing-recovery neighbour. The rows fill the L with a margin of 1.08 um
(ASAP7) or 30.24 um (IHP) on every edge, the two notch edges included, so no
cell of the block lies closer than that to its outline. The abstract obstructs
every layer that the block uses over the whole L and nothing in the notch.

The edges are named by the way they face, as the pin script names them. The
upright notch edge faces east into the notch (``notch_east``) and the level
one faces north (``notch_north``). The outer east edge is only the south half
of the box.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - ASAP7 layer
     - IHP layer
   * - west
     - ``in_sample1``, ``clk``, ``rst_n``, ``in_valid``, ``in_sample0``
     - M4
     - Metal3
   * - north (west half of the box)
     - target ring, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - Metal2
   * - notch_east
     - ``shallow_valid``, ``shallow_bits``, ``shallow_error0``
     - M4
     - Metal3
   * - notch_north
     - ``shallow_error1``
     - M5
     - Metal2
   * - south
     - mid tap, then deep tap to the east
     - M5
     - Metal2
   * - east (south half of the box)
     - none
     - 
     - 

Every signal pin is a rectangle on the die edge that reaches into the die.
The positions of all 95 are listed per kit at the end of these notes.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - ASAP7
     - IHP
   * - ``in_valid``, ``in_sample0``, ``in_sample1`` (input delay)
     - ``clk``
     - 0.4 ns
     - 2.4 ns
   * - shallow tap (output delay)
     - ``clk``
     - 0.45 ns
     - 2.7 ns
   * - mid and deep taps (output delay)
     - ``clk``
     - 0.5 ns
     - 3.0 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update`` (input delay), ``ring_out``
       (output delay)
     - ``ring_clk``
     - 5 ns
     - 20 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0.5 ns
     - 2.4 ns in, 3.0 ns out
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 5 ns
     - 20 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - asynchronous
   * - ``scan_en``
     - none
     - held at 0
     - held at 0

Every minimum delay is 0. Inside the block the wire from each reset pin to its
synchronizers is bounded to one core period. The block was signed off with
every input driven by ``BUFx2_ASAP7_75t_R`` (ASAP7) or ``sg13g2_buf_2`` (IHP)
and every output loaded with 3 fF or 10 fF, so the parent's drivers and loads
should sit close to the pins.

Keep-out and halo
-----------------

The block draws no shape in the notch box below, and ``make views-check``
places a neighbour box there against the abstract and fails on any overlap.
No supply strap reaches a notch edge. On IHP the TopMetal2 straps of the
north half stop 2 um short of the upright notch edge, and on ASAP7 no strap
reaches any edge of the die.

ASAP7 outline, made by ``openroad -python -exit scripts/pin_table.py --table outline --odb build/asap7/results/asap7/vd_asap7/base/6_final.odb``:

=================  =====================================================================================
Figure             Value (um)
=================  =====================================================================================
die box            (0.000, 0.000) to (131.760, 66.960), 131.760 x 66.960
notch              (66.960, 34.560) to (131.760, 66.960), 64.800 x 32.400
die notch corner   (66.960, 34.560)
core box (rows)    (1.080, 1.080) to (130.680, 65.880), 129.600 x 64.800
core notch corner  (65.880, 33.480)
die margin         west 1.080, north 1.080, notch_east 1.080, notch_north 1.080, east 1.080, south 1.080
=================  =====================================================================================

IHP outline, made by ``openroad -python -exit scripts/pin_table.py --table outline --odb build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb``:

=================  ===========================================================================================
Figure             Value (um)
=================  ===========================================================================================
die box            (0.000, 0.000) to (1482.240, 771.120), 1482.240 x 771.120
notch              (771.360, 415.800) to (1482.240, 771.120), 710.880 x 355.320
die notch corner   (771.360, 415.800)
core box (rows)    (30.240, 30.240) to (1452.000, 740.880), 1421.760 x 710.640
core notch corner  (741.120, 385.560)
die margin         west 30.240, north 30.240, notch_east 30.240, notch_north 30.240, east 30.240, south 30.240
=================  ===========================================================================================

We recommend a placement halo as wide as the block's own margin (1.08 um on
ASAP7, 30.24 um on IHP) along every edge that carries pins, the two notch
edges included. The abstract obstructs every layer over the L, so the
parent's router reaches each pin only from outside the die, on the pin's own
layer. A band free of the parent's cells keeps their pins and rail vias off
those tracks, while the parent's drivers and loads stay within about twice the
margin of the block's port cells. The neighbour in the notch keeps the same
band along both notch edges, where the shallow tap pins are, and may use the
rest of the notch box.

The IHP blocks of the tape ASIC must not abut each other. Stacked north to
south, the ring and scan pins of one block would face the pinless west half of
the next block's south edge, and side by side, the west pins of one block
would face the east edge and the notch of the other. The west and east edges
also hold the parent's supply trunks (see Power). Two blocks side by side with
the same orientation have their straps at the same heights, so the trunks in
the gap can feed the east edge of one and the west edge of the other. On ASAP7
the outer east edge carries neither pins nor straps, so a neighbour can abut
it.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other. ``clk`` enters at the
west edge and ``ring_clk`` at the north edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7
     - IHP
     - Note
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - 5.952 ns (168 MHz)
     - half the channel bit rate
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 40 ns (25 MHz)
     - at most a quarter of the ``clk`` frequency
   * - both, scan shift mode
     - 10 ns
     - 40 ns
     - 
   * - setup and hold uncertainty
     - 30 ps, 8 ps
     - 180 ps, 50 ps
     - every clock, both modes

The ring clock may run slower than the table but never faster than a quarter
of ``clk``, because the update handshake relies on that ratio to finish a
transfer within 10 ring clocks. It may stop outside reset, also during a
transfer, which finishes once it runs again. The testbench runs the ratio of
exactly four (ring periods of 4.0 ns and 23.808 ns) as well as the nominal
one. Both clocks must run while either reset is low, because every register
has a synchronous reset or none.

The budgets count from the mean arrival of the port's clock at the block's
registers. The SDCs take that arrival from the ``at_mean_arrival`` procedure
that is installed with the ``signoff`` command. A parent without it replaces
each ``at_mean_arrival`` with ``-clock`` and the mean register arrival that
the final stage's clock report gives. The Liberty models count their arcs from
the clock pin and need neither.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and pass through a
two-flop synchronizer in each clock domain that they reach. The parent may
assert and release them at any time. Each domain can be reset alone, in
traffic. The testbench's ``min_ratio`` case does so in every phase of a target
transfer, with an access on the first clock that the table allows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - First access after release
   * - ``rst_n``
     - 4 ``clk`` periods
     - the datapath and the output registers, but not the target
     - a pair offered at ``clk`` edge k + 2 is the first one accepted, where
       edge k is the first to sample ``rst_n`` high, and the third accepted
       pair is the first one output
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods
     - the ring register, the handshake, and in the core the target and both
       level tables, so every level reads zero while traffic goes on
     - ``ring_shift`` acts from ring edge k + 2, and the first
       ``ring_update`` after a ring reset comes at ring edge k + 10 or later,
       where ring edge k is the first to sample ``ring_rst_n`` high

A transfer that has started completes while the core is in reset. After a scan
test both resets must be applied, because the chains leave scan data in the
handshake, the target and the level tables.

Target ring
-----------

Each block holds a 24-bit ring register. On the tape ASIC the sixteen blocks
form one daisy chain. The controller drives ``ring_in`` of the first block,
each ``ring_out`` drives ``ring_in`` of the next block, and the last
``ring_out`` can return to the controller. ``ring_clk``, ``ring_rst_n``,
``ring_shift`` and ``ring_update`` are fanned out to all sixteen.

.. code-block:: text

   controller --ring_in--> [track 0] --ring_out/ring_in--> [track 1] ... [track 15] --ring_out--> controller
   ring_clk, ring_rst_n, ring_shift, ring_update --> all sixteen blocks

A full load is 384 shifts (16 x 24 bits), the last block's word first and in
each word the least significant bit of ``g0`` first. One ``ring_update`` pulse
then moves every block's word into its core at once. Pulses must be at least 16
ring clocks apart, which a controller that loads the whole chain between
updates meets by construction. A pulse during a transfer is ignored.

The ring data ports were signed off with 20 ns (IHP) or 5 ns (ASAP7) on the
parent's side, from the mean ``ring_clk`` arrival at the block's registers,
and 0 for hold. A block therefore has ``ring_out`` valid by half the ring
period after its own clock and accepts ``ring_in`` as late as half the period
after its own clock. The two budgets add up to the whole period, so the
wire between neighbours and the ``ring_clk`` skew between them are paid from
the blocks' own slack at these ports. The parent times each link with the
Liberty models (``ring_out`` of one block, the wire and ``ring_in`` of the
next) against one ring period. For hold, ``ring_out`` changes no sooner than
its own block's clock and ``ring_in`` may change from its block's clock on, so
``ring_clk`` must not reach a block later than it reaches the block before it
by more than that block's fast ``ring_out`` delay plus the wire.
``ring_shift`` and ``ring_update`` must reach every block within the same
budget of that block's ``ring_clk``.

Scan
----

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 are on ``clk`` and chain 7 on ``ring_clk``, so no chain changes clock.
``scan_en`` is high while shifting and must be low in functional mode. The
lengths below were traced through each routed database by
``scripts/check_floorplan.py``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - ASAP7 flops
     - IHP flops
   * - 0 to 5
     - ``clk``
     - 456 each
     - 451 each
   * - 6
     - ``clk``
     - 451
     - 451
   * - 7
     - ``ring_clk``
     - 53
     - 53
   * - total
     - 
     - 3,240
     - 3,210

In shift mode both clocks run at 10 ns (ASAP7) or 40 ns (IHP), and every
clock gate is open. The scan ports were signed off with 2.0 ns (ASAP7) or
10 ns (IHP) on the parent's side in that mode. ``scan_en`` is a constant in
both sign-off modes, so no path from it is timed. The tester should change it only while both clocks
are stopped.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
straps of the top layer of its grid (M9 on ASAP7, TopMetal2 on IHP), drawn as
pins over their whole length.

ASAP7 supply pins, made by ``openroad -python -exit scripts/pin_table.py --table supply --odb build/asap7/results/asap7/vd_asap7/base/6_final.odb``:

===  =====  ======  =========  ==========  =================  ==========  =============
Net  Layer  Straps  Direction  Width (um)  First centre (um)  Pitch (um)  Edges reached
===  =====  ======  =========  ==========  =================  ==========  =============
VDD  M9     12      vertical   1.600       5.480              10.800      none
VSS  M9     12      vertical   1.600       3.080              10.800      none
===  =====  ======  =========  ==========  =================  ==========  =============

IHP supply pins, made by ``openroad -python -exit scripts/pin_table.py --table supply --odb build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb``:

===  =========  ======  ==========  ==========  =================  ==========  ===============
Net  Layer      Straps  Direction   Width (um)  First centre (um)  Pitch (um)  Edges reached
===  =========  ======  ==========  ==========  =================  ==========  ===============
VDD  TopMetal2  9       horizontal  2.200       81.640             75.600      west 9, east 5
VSS  TopMetal2  10      horizontal  2.200       43.840             75.600      west 10, east 5
===  =========  ======  ==========  ==========  =================  ==========  ===============

On IHP the parent's TopMetal2 trunks run along the block's west and east edges
and meet the straps end-on. Every strap reaches the west edge, and the straps
of the south half also reach the east edge. The straps of the north half end
at the notch, whose edge is left to the neighbour. VDD and VSS straps
alternate along each edge, so the two trunks of one edge cannot both stay in
TopMetal2. The straps that run on to the outer trunk cross the inner one, and
one of the two changes layer there (to TopMetal1, for example).

On ASAP7 the parent's bumps over the block run in two rows, at a quarter and
at three quarters of its height. Along each row they alternate between VDD and
VSS every 25 um, so each rail has a bump every 50 um, and the first VDD bump
is 12.5 um from the west edge. Each bump drops onto the M9 straps of its rail
under its 16 um pad. A parent whose bump grid falls over the block at another
offset gets other feed points.

``scripts/feed_points.py`` prints these feed points from a routed database as
the sign-off's ``power.sources`` lines, one point 1 um inside each strap end
on IHP and one on each strap of the bump's rail under a pad on ASAP7. A pad
covers one or two straps, depending on where it falls on the 10.8 um strap
pitch.

.. list-table:: Feed points
   :header-rows: 1

   * - Rail
     - ASAP7
     - IHP
   * - ``VDD``
     - 8 (5 in the lower row, 3 in the upper)
     - 14 (9 west, 5 east)
   * - ``VSS``
     - 3 (2 in the lower row, 1 in the upper)
     - 15 (10 west, 5 east)

The static drop inside the block must stay within 2% (ASAP7) or 3% (IHP) of
the supply on each rail, and the parent's own drop adds to it. With this feed
the sign-off's IR check read 0.84% on IHP (run ihp-final-5, the worst rail)
and, on ASAP7, 0.87% on ``VDD`` and 1.63% on ``VSS`` (11.4 mV beside the
inner corner of the notch, run asap7-final-4), so both configurations feed the
block at these points. The ASAP7 grid has M8 straps at a 5.4 um pitch, half
that of M7 and M9, for this feed: with M8 at 10.8 um, ``VSS`` dropped 3.33%
(run asap7-final-3, record *ASAP7 grid at the parent's feed points*).

Views
-----

``make views`` builds every view of a kit into ``build/views/KIT`` from the
routed database, and ``make views-update`` copies the LEF and the Liberty
models into ``views/KIT``, where they are committed.

Two releases are built side by side, and each view belongs to one of them:

.. list-table::
   :header-rows: 1

   * - Release
     - Levels
     - Built into
     - Committed
   * - 1.0 (RTL a68bfc1, errors clamped at -128)
     - ``vd_asap7``, ``vd_ihp``
     - ``build/views/KIT``
     - LEF and models in ``views/KIT``
   * - 1.1 (ECO 1, errors clamped at -127)
     - ``vd_asap7_eco1``, ``vd_ihp_eco1``
     - ``build/views/eco1/KIT``
     - models in ``views/eco1/KIT``; the LEF is release 1.0's

Release 1.1 keeps the pins, the outline and every cell of release 1.0 and
adds a few cells, so its LEF equals release 1.0's byte for byte, and the ECO
levels' sign-off checks that. A parent that moves to release 1.1 changes its
GDS, netlist, SPEF and Liberty models, and keeps its floorplan.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - abstract
     - ``indigobird_vd.lef``
     - placement and routing of the parent, with the obstructions cut to the L
   * - slow model
     - ``indigobird_vd_slow.lib``
     - setup at the slow corner (ASAP7 SS, 0.63 V, 100 C; IHP
       slow_1p08V_125C)
   * - fast model
     - ``indigobird_vd_fast.lib``
     - hold at the fast corner (ASAP7 FF; IHP fast_1p32V_m40C)
   * - early twins (ASAP7 only)
     - ``indigobird_vd_slow_min.lib``, ``indigobird_vd_fast_min.lib``
     - read with ``read_liberty -min`` beside the corner's model, read with
       ``-max``: minimum clock-to-output at that corner
   * - netlist
     - ``indigobird_vd.v``
     - flat timing of the block in the parent, and shift mode
   * - parasitics
     - ``indigobird_vd_slow.spef``, ``indigobird_vd_fast.spef``
     - with the netlist, one per corner
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's two sign-off modes, as in ``constraints/KIT``
   * - layout
     - ``indigobird_vd.gds``
     - the parent's stream-out

The models are written in functional mode only, from the func SDC without its
drivers, loads and on-chip variation derates. The parent applies its own 5%
derate to the block's arcs as it does to its own cells, and times the shift
mode with the netlist, the SPEF and ``shift.sdc``. ASAP7 has one extraction
for both corners. IHP's extraction is nominal, so its slow SPEF has every
capacitance 12% up and the fast SPEF 12% down. Compared with the flat block
at the same corner and without derates (run record *Hand-off views*), the IHP
models agree within 1.3 ps at every port. ASAP7's cells carry capacitance
ranges, so within one corner the early paths to an output are about 20 ps
shorter than the late ones, and a Liberty output arc has only one table,
which the model fills from the late paths. Each ASAP7 corner therefore has an
early twin whose output arcs come from the early paths; its input setup and
hold arcs equal the model's. An ASAP7 parent reads, at each corner, the
model with ``read_liberty -max`` and its twin with ``read_liberty -min``;
read alone, the slow model is up to 24.9 ps optimistic for hold at the
outputs. With both, every port agrees with the flat block within 1.3 ps at
both corners (run asap7-final-4). IHP's cells have no such ranges, and one
model per corner serves both.

Release 1.2: the 1.2 GHz grade
------------------------------

``vd_asap7_1g2`` replaces release 1.1 on ASAP7 in the same slot. The parent
keeps its floorplan, pin connections and bump feed, since the outline, the
pins, the pin order, the supply pins and the feed points are release 1.1's
and the LEF is release 1.0's byte for byte. What changes for the parent:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` in functional mode
     - 1.0 ns
     - 0.828 ns (at most 0.833 ns)
   * - ``ring_clk``, scan shift
     - 10 ns, 10 ns
     - 10 ns, 10 ns
   * - Port budgets
     - samples 400 ps, shallow 450 ps, mid and deep 500 ps, ring 5 ns
     - the same
   * - Latency, shallow / mid / deep
     - 13 / 19 / 41 ns
     - 10.8 / 15.7 / 33.9 ns (13 / 19 / 41 clocks)
   * - Power, workload at TT
     - 14.6 mW
     - 18.4 mW (leakage 0.08 mW)
   * - Static drop inside the block
     - VDD 0.88%, VSS 1.63%
     - VDD 1.12%, VSS 1.16%
   * - LEF
     - release 1.0's
     - release 1.0's, unchanged
   * - Models
     - ``views/eco1/asap7``
     - ``views/1g2/asap7``

The ring clock may still run at most a quarter of the ``clk`` frequency, so
at 828 ps the ratio-4 ring period is 3.312 ns. The grade's grid differs from
release 1.1 below M9 only (M8 moved, M7 at twice the density, edge straps on
M5 and M6), inside the block's obstruction. The SDC copies in the views carry
``set core_period 828``.

Release 1.3: the IHP power level
--------------------------------

``vd_ihp_lp`` replaces release 1.1 on IHP in the same slot of the tape ASIC.
The parent keeps its floorplan, pin connections and feed points, since the
outline, the pins, the pin order, the supply pins and the feed points are
release 1.1's and the LEF is release 1.0's byte for byte. Clocks, modes and
port budgets are release 1.1's. What changes for the parent (sign-off
figures of both levels; run ihp-lp-2):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - Power, workload at typical
     - 65.68 mW (1.051 W for sixteen)
     - 53.60 mW (0.858 W for sixteen), leakage 6.3 uW
   * - Mean ``clk`` arrival at the registers, slow / fast
     - 1.962 / 0.839 ns
     - 2.064 / 0.834 ns: 0.102 ns later at slow
   * - Mean ``ring_clk`` arrival, slow / fast
     - 0.882 / 0.377 ns
     - 0.745 / 0.313 ns: 0.137 ns earlier at slow
   * - Port registers from the mean arrival, slow
     - 120 ps
     - 156 ps (300 ps allowed)
   * - Static drop inside the block, VDD / VSS
     - 0.84% / 0.78%
     - 0.69% / 0.65%
   * - LEF
     - release 1.0's
     - release 1.0's, unchanged
   * - Models
     - ``views/eco1/ihp``
     - ``views/lp/ihp``

The port budgets count from the mean arrival, so the block's own checks
pass either way, but the parent's clock tree sees the later ``clk`` and the
earlier ``ring_clk`` in the rebuilt Liberty models: time the sixteen
instances with ``views/lp/ihp`` and not with release 1.1's models. The ring
chain between blocks runs on ``ring_clk`` with 20 ns budgets, far above the
change.

Pin positions
-------------

Each row gives the centre of the pin rectangle, its width along the edge and
its depth into the die. Within each edge the pins are listed from south to
north or from west to east.

ASAP7 signal pins, made by ``openroad -python -exit scripts/pin_table.py --table pins --odb build/asap7/results/asap7/vd_asap7/base/6_final.odb``:

=================  ===========  =====  =======  ======  ==========  ==========
Pin                Side         Layer  x (um)   y (um)  Width (um)  Depth (um)
=================  ===========  =====  =======  ======  ==========  ==========
in_sample1[0]      west         M4     0.048    17.916  0.024       0.096
in_sample1[1]      west         M4     0.048    20.268  0.024       0.096
in_sample1[2]      west         M4     0.048    22.620  0.024       0.096
in_sample1[3]      west         M4     0.048    24.924  0.024       0.096
in_sample1[4]      west         M4     0.048    27.276  0.024       0.096
in_sample1[5]      west         M4     0.048    29.628  0.024       0.096
clk                west         M4     0.048    32.124  0.024       0.096
rst_n              west         M4     0.048    33.468  0.024       0.096
in_valid           west         M4     0.048    34.812  0.024       0.096
in_sample0[0]      west         M4     0.048    37.308  0.024       0.096
in_sample0[1]      west         M4     0.048    39.660  0.024       0.096
in_sample0[2]      west         M4     0.048    42.012  0.024       0.096
in_sample0[3]      west         M4     0.048    44.364  0.024       0.096
in_sample0[4]      west         M4     0.048    46.716  0.024       0.096
in_sample0[5]      west         M4     0.048    49.068  0.024       0.096
ring_clk           north        M5     8.364    66.912  0.024       0.096
ring_rst_n         north        M5     11.724   66.912  0.024       0.096
ring_update        north        M5     15.084   66.912  0.024       0.096
ring_shift         north        M5     18.396   66.912  0.024       0.096
ring_in            north        M5     21.756   66.912  0.024       0.096
ring_out           north        M5     25.116   66.912  0.024       0.096
scan_en            north        M5     31.116   66.912  0.024       0.096
scan_in[0]         north        M5     33.084   66.912  0.024       0.096
scan_in[1]         north        M5     35.052   66.912  0.024       0.096
scan_in[2]         north        M5     37.020   66.912  0.024       0.096
scan_in[3]         north        M5     38.988   66.912  0.024       0.096
scan_in[4]         north        M5     40.956   66.912  0.024       0.096
scan_in[5]         north        M5     42.924   66.912  0.024       0.096
scan_in[6]         north        M5     44.892   66.912  0.024       0.096
scan_in[7]         north        M5     46.860   66.912  0.024       0.096
scan_out[0]        north        M5     48.828   66.912  0.024       0.096
scan_out[1]        north        M5     50.796   66.912  0.024       0.096
scan_out[2]        north        M5     52.764   66.912  0.024       0.096
scan_out[3]        north        M5     54.732   66.912  0.024       0.096
scan_out[4]        north        M5     56.700   66.912  0.024       0.096
scan_out[5]        north        M5     58.668   66.912  0.024       0.096
scan_out[6]        north        M5     60.636   66.912  0.024       0.096
scan_out[7]        north        M5     62.604   66.912  0.024       0.096
shallow_valid      notch_east   M4     66.912   35.772  0.024       0.096
shallow_bits[0]    notch_east   M4     66.912   36.876  0.024       0.096
shallow_bits[1]    notch_east   M4     66.912   38.028  0.024       0.096
shallow_error0[0]  notch_east   M4     66.912   39.132  0.024       0.096
shallow_error0[1]  notch_east   M4     66.912   40.236  0.024       0.096
shallow_error0[2]  notch_east   M4     66.912   41.340  0.024       0.096
shallow_error0[3]  notch_east   M4     66.912   42.492  0.024       0.096
shallow_error0[4]  notch_east   M4     66.912   43.596  0.024       0.096
shallow_error0[5]  notch_east   M4     66.912   44.700  0.024       0.096
shallow_error0[6]  notch_east   M4     66.912   45.852  0.024       0.096
shallow_error0[7]  notch_east   M4     66.912   46.956  0.024       0.096
shallow_error1[0]  notch_north  M5     69.372   34.512  0.024       0.096
shallow_error1[1]  notch_north  M5     71.676   34.512  0.024       0.096
shallow_error1[2]  notch_north  M5     73.932   34.512  0.024       0.096
shallow_error1[3]  notch_north  M5     76.188   34.512  0.024       0.096
shallow_error1[4]  notch_north  M5     78.444   34.512  0.024       0.096
shallow_error1[5]  notch_north  M5     80.748   34.512  0.024       0.096
shallow_error1[6]  notch_north  M5     83.004   34.512  0.024       0.096
shallow_error1[7]  notch_north  M5     85.260   34.512  0.024       0.096
mid_valid          south        M5     73.068   0.048   0.024       0.096
mid_bits[0]        south        M5     74.220   0.048   0.024       0.096
mid_bits[1]        south        M5     75.420   0.048   0.024       0.096
mid_error0[0]      south        M5     76.572   0.048   0.024       0.096
mid_error0[1]      south        M5     77.772   0.048   0.024       0.096
mid_error0[2]      south        M5     78.972   0.048   0.024       0.096
mid_error0[3]      south        M5     80.124   0.048   0.024       0.096
mid_error0[4]      south        M5     81.324   0.048   0.024       0.096
mid_error0[5]      south        M5     82.476   0.048   0.024       0.096
mid_error0[6]      south        M5     83.676   0.048   0.024       0.096
mid_error0[7]      south        M5     84.828   0.048   0.024       0.096
mid_error1[0]      south        M5     86.028   0.048   0.024       0.096
mid_error1[1]      south        M5     87.228   0.048   0.024       0.096
mid_error1[2]      south        M5     88.380   0.048   0.024       0.096
mid_error1[3]      south        M5     89.580   0.048   0.024       0.096
mid_error1[4]      south        M5     90.732   0.048   0.024       0.096
mid_error1[5]      south        M5     91.932   0.048   0.024       0.096
mid_error1[6]      south        M5     93.084   0.048   0.024       0.096
mid_error1[7]      south        M5     94.284   0.048   0.024       0.096
deep_valid         south        M5     103.356  0.048   0.024       0.096
deep_bits[0]       south        M5     104.556  0.048   0.024       0.096
deep_bits[1]       south        M5     105.708  0.048   0.024       0.096
deep_error0[0]     south        M5     106.908  0.048   0.024       0.096
deep_error0[1]     south        M5     108.060  0.048   0.024       0.096
deep_error0[2]     south        M5     109.260  0.048   0.024       0.096
deep_error0[3]     south        M5     110.412  0.048   0.024       0.096
deep_error0[4]     south        M5     111.612  0.048   0.024       0.096
deep_error0[5]     south        M5     112.812  0.048   0.024       0.096
deep_error0[6]     south        M5     113.964  0.048   0.024       0.096
deep_error0[7]     south        M5     115.164  0.048   0.024       0.096
deep_error1[0]     south        M5     116.316  0.048   0.024       0.096
deep_error1[1]     south        M5     117.516  0.048   0.024       0.096
deep_error1[2]     south        M5     118.668  0.048   0.024       0.096
deep_error1[3]     south        M5     119.868  0.048   0.024       0.096
deep_error1[4]     south        M5     121.068  0.048   0.024       0.096
deep_error1[5]     south        M5     122.220  0.048   0.024       0.096
deep_error1[6]     south        M5     123.420  0.048   0.024       0.096
deep_error1[7]     south        M5     124.572  0.048   0.024       0.096
=================  ===========  =====  =======  ======  ==========  ==========

IHP signal pins, made by ``openroad -python -exit scripts/pin_table.py --table pins --odb build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb``:

=================  ===========  ======  ========  =======  ==========  ==========
Pin                Side         Layer   x (um)    y (um)   Width (um)  Depth (um)
=================  ===========  ======  ========  =======  ==========  ==========
in_sample1[0]      west         Metal3  0.420     206.220  0.200       0.840
in_sample1[1]      west         Metal3  0.420     233.100  0.200       0.840
in_sample1[2]      west         Metal3  0.420     260.400  0.200       0.840
in_sample1[3]      west         Metal3  0.420     287.280  0.200       0.840
in_sample1[4]      west         Metal3  0.420     314.160  0.200       0.840
in_sample1[5]      west         Metal3  0.420     341.040  0.200       0.840
clk                west         Metal3  0.420     370.020  0.200       0.840
rst_n              west         Metal3  0.420     385.560  0.200       0.840
in_valid           west         Metal3  0.420     401.100  0.200       0.840
in_sample0[0]      west         Metal3  0.420     430.080  0.200       0.840
in_sample0[1]      west         Metal3  0.420     456.960  0.200       0.840
in_sample0[2]      west         Metal3  0.420     483.840  0.200       0.840
in_sample0[3]      west         Metal3  0.420     510.720  0.200       0.840
in_sample0[4]      west         Metal3  0.420     538.020  0.200       0.840
in_sample0[5]      west         Metal3  0.420     564.900  0.200       0.840
ring_clk           north        Metal2  96.480    770.640  0.200       0.960
ring_rst_n         north        Metal2  134.880   770.640  0.200       0.960
ring_update        north        Metal2  173.760   770.640  0.200       0.960
ring_shift         north        Metal2  212.160   770.640  0.200       0.960
ring_in            north        Metal2  250.560   770.640  0.200       0.960
ring_out           north        Metal2  289.440   770.640  0.200       0.960
scan_en            north        Metal2  358.560   770.640  0.200       0.960
scan_in[0]         north        Metal2  381.120   770.640  0.200       0.960
scan_in[1]         north        Metal2  403.680   770.640  0.200       0.960
scan_in[2]         north        Metal2  426.720   770.640  0.200       0.960
scan_in[3]         north        Metal2  449.280   770.640  0.200       0.960
scan_in[4]         north        Metal2  471.840   770.640  0.200       0.960
scan_in[5]         north        Metal2  494.400   770.640  0.200       0.960
scan_in[6]         north        Metal2  517.440   770.640  0.200       0.960
scan_in[7]         north        Metal2  540.000   770.640  0.200       0.960
scan_out[0]        north        Metal2  562.560   770.640  0.200       0.960
scan_out[1]        north        Metal2  585.120   770.640  0.200       0.960
scan_out[2]        north        Metal2  608.160   770.640  0.200       0.960
scan_out[3]        north        Metal2  630.720   770.640  0.200       0.960
scan_out[4]        north        Metal2  653.280   770.640  0.200       0.960
scan_out[5]        north        Metal2  675.840   770.640  0.200       0.960
scan_out[6]        north        Metal2  698.880   770.640  0.200       0.960
scan_out[7]        north        Metal2  721.440   770.640  0.200       0.960
shallow_valid      notch_east   Metal3  770.940   429.240  0.200       0.840
shallow_bits[0]    notch_east   Metal3  770.940   441.420  0.200       0.840
shallow_bits[1]    notch_east   Metal3  770.940   453.600  0.200       0.840
shallow_error0[0]  notch_east   Metal3  770.940   465.780  0.200       0.840
shallow_error0[1]  notch_east   Metal3  770.940   477.960  0.200       0.840
shallow_error0[2]  notch_east   Metal3  770.940   490.560  0.200       0.840
shallow_error0[3]  notch_east   Metal3  770.940   502.740  0.200       0.840
shallow_error0[4]  notch_east   Metal3  770.940   514.920  0.200       0.840
shallow_error0[5]  notch_east   Metal3  770.940   527.100  0.200       0.840
shallow_error0[6]  notch_east   Metal3  770.940   539.700  0.200       0.840
shallow_error0[7]  notch_east   Metal3  770.940   551.880  0.200       0.840
shallow_error1[0]  notch_north  Metal2  798.240   415.320  0.200       0.960
shallow_error1[1]  notch_north  Metal2  822.720   415.320  0.200       0.960
shallow_error1[2]  notch_north  Metal2  847.680   415.320  0.200       0.960
shallow_error1[3]  notch_north  Metal2  872.640   415.320  0.200       0.960
shallow_error1[4]  notch_north  Metal2  897.600   415.320  0.200       0.960
shallow_error1[5]  notch_north  Metal2  922.560   415.320  0.200       0.960
shallow_error1[6]  notch_north  Metal2  947.520   415.320  0.200       0.960
shallow_error1[7]  notch_north  Metal2  972.000   415.320  0.200       0.960
mid_valid          south        Metal2  821.760   0.480    0.200       0.960
mid_bits[0]        south        Metal2  835.200   0.480    0.200       0.960
mid_bits[1]        south        Metal2  848.160   0.480    0.200       0.960
mid_error0[0]      south        Metal2  861.600   0.480    0.200       0.960
mid_error0[1]      south        Metal2  875.040   0.480    0.200       0.960
mid_error0[2]      south        Metal2  888.000   0.480    0.200       0.960
mid_error0[3]      south        Metal2  901.440   0.480    0.200       0.960
mid_error0[4]      south        Metal2  914.880   0.480    0.200       0.960
mid_error0[5]      south        Metal2  927.840   0.480    0.200       0.960
mid_error0[6]      south        Metal2  941.280   0.480    0.200       0.960
mid_error0[7]      south        Metal2  954.720   0.480    0.200       0.960
mid_error1[0]      south        Metal2  967.680   0.480    0.200       0.960
mid_error1[1]      south        Metal2  981.120   0.480    0.200       0.960
mid_error1[2]      south        Metal2  994.080   0.480    0.200       0.960
mid_error1[3]      south        Metal2  1007.520  0.480    0.200       0.960
mid_error1[4]      south        Metal2  1020.960  0.480    0.200       0.960
mid_error1[5]      south        Metal2  1033.920  0.480    0.200       0.960
mid_error1[6]      south        Metal2  1047.360  0.480    0.200       0.960
mid_error1[7]      south        Metal2  1060.800  0.480    0.200       0.960
deep_valid         south        Metal2  1162.560  0.480    0.200       0.960
deep_bits[0]       south        Metal2  1176.000  0.480    0.200       0.960
deep_bits[1]       south        Metal2  1189.440  0.480    0.200       0.960
deep_error0[0]     south        Metal2  1202.400  0.480    0.200       0.960
deep_error0[1]     south        Metal2  1215.840  0.480    0.200       0.960
deep_error0[2]     south        Metal2  1229.280  0.480    0.200       0.960
deep_error0[3]     south        Metal2  1242.240  0.480    0.200       0.960
deep_error0[4]     south        Metal2  1255.680  0.480    0.200       0.960
deep_error0[5]     south        Metal2  1268.640  0.480    0.200       0.960
deep_error0[6]     south        Metal2  1282.080  0.480    0.200       0.960
deep_error0[7]     south        Metal2  1295.520  0.480    0.200       0.960
deep_error1[0]     south        Metal2  1308.480  0.480    0.200       0.960
deep_error1[1]     south        Metal2  1321.920  0.480    0.200       0.960
deep_error1[2]     south        Metal2  1335.360  0.480    0.200       0.960
deep_error1[3]     south        Metal2  1348.320  0.480    0.200       0.960
deep_error1[4]     south        Metal2  1361.760  0.480    0.200       0.960
deep_error1[5]     south        Metal2  1375.200  0.480    0.200       0.960
deep_error1[6]     south        Metal2  1388.160  0.480    0.200       0.960
deep_error1[7]     south        Metal2  1401.600  0.480    0.200       0.960
=================  ===========  ======  ========  =======  ==========  ==========

What was run
------------

These notes rest on the routed databases ``6_final.odb`` of both kits under
``build/KIT/results``, runs asap7-final-4 and ihp-final-5 on the outlines of
the plan (131.76 x 66.96 um and 1,482.24 x 771.12 um boxes). The outline, supply
and pin tables come from ``scripts/pin_table.py``, the feed points from
``scripts/feed_points.py`` and the chain lengths from
``scripts/check_floorplan.py``, each run on those databases. An ECO stage can
still rewrite a database but never moves a pin. The budgets, clocks and
resets are those of ``constraints/KIT`` and the interface document.

No parent placement or routing was run, so the halo and the feed have not
been tried in a parent. The Liberty models are compared with the flat block in
functional mode only.
