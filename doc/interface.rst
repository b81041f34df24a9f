Indigobird-VD interface
=======================

Indigobird-VD takes a pair of equalized samples on every core clock and gives
hard decisions at three survivor depths, each with the two sample errors that
the timing, gain and equalizer loops use. This document specifies what is
seen at the ports, clock by clock, so that a testbench and a reference model
can be written from it alone. Sizes and the reasons behind them are in the
plan.

Edges are rising edges of ``clk`` unless ``ring_clk`` is named. "Edge n"
samples the inputs that were set up before it, and "after edge n" means the
register values that edge n produced. ``D`` is ``SURVIVOR_STEPS`` (package
``vd_pkg``, 32).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1.0 GHz (ASAP7) or 168 MHz (IHP)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - a sample pair is offered on this edge
   * - ``in_sample0``, ``in_sample1``
     - 6 each
     - in
     - ``clk``
     - samples, signed, three fraction bits; sample 0 is the earlier one
   * - ``shallow_valid``, ``mid_valid``, ``deep_valid``
     - 1 each
     - out
     - ``clk``
     - the tap's output registers hold a new decision pair
   * - ``*_bits``
     - 2 each
     - out
     - ``clk``
     - decision pair; bit 0 is the earlier bit
   * - ``*_error0``, ``*_error1``
     - 8 each
     - out
     - ``clk``
     - sample minus rebuilt level, signed, three fraction bits, clamped to -127 to 127
   * - ``ring_clk``
     - 1
     - in
     - 
     - target ring clock, 100 MHz (ASAP7) or 25 MHz (IHP), asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low; also resets the target held in the core
   * - ``ring_shift``
     - 1
     - in
     - ``ring_clk``
     - shift the ring register by one bit
   * - ``ring_in``
     - 1
     - in
     - ``ring_clk``
     - serial data into the ring register
   * - ``ring_update``
     - 1
     - in
     - ``ring_clk``
     - request that the ring register becomes the core's target
   * - ``ring_out``
     - 1
     - out
     - ``ring_clk``
     - serial data out of the ring register, to the next detector's ``ring_in``
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - ``clk``, ``ring_clk``
     - scan chains 0 to 7; ``scan_out`` is 0 until the chains are stitched

Inputs other than the two resets are sampled on their clock's rising edge.
Outputs change only after a rising edge of their clock.

Number formats
--------------

Samples ``y`` and taps ``g`` are signed 6-bit values in eighths (-32 to 31,
that is -4.0 to 3.875). A bit ``a`` stands for the symbol ``s(a) = +1`` when
``a = 1`` and ``-1`` when ``a = 0``. The target has sixteen levels, one for
each window of four bits, newest first:

.. code-block:: text

   index(a0, a1, a2, a3) = 8*a0 + 4*a1 + 2*a2 + a3
   L[index] = g0*s(a0) + g1*s(a1) + g2*s(a2) + g3*s(a3)      (eighths, -128 to 128)

The squared error of a difference ``d = y - L`` (eighths) is in quarter units,
saturated at 255:

.. code-block:: text

   se(d) = 255                  if |d| >= 64
   se(d) = floor(d*d / 16)      otherwise (at most 248)

State metrics are 12-bit values in quarter units that wrap modulo 4096. Metric
``a`` is less than metric ``b`` when ``(a - b) mod 4096 >= 2048``, that is when
the 12-bit difference is negative (the modulo comparison of "VLSI Design of
EPR-4 Viterbi Decoder for Magnetic Disk Read Channel", section III.2). The
errors at the outputs are ``clamp(y - L, -127, 127)`` in eighths, so the code
``1000_0000`` never appears. With ``y`` from -32 to 31 and ``L`` from -128 to
128 the difference lies within -160 to 159, and every difference of -128 or
less gives -127 (``1000_0001``). The clamp is symmetric because the gain and
equalizer loops integrate the error, and a clamp at -128 would bias every
saturated error by one eighth toward the negative side.

Release 1.0 clamps at ``clamp(y - L, -128, 127)``. Release 1.1 differs from it
only in the outputs for a difference of -128 or less, which were ``1000_0000``
and are now ``1000_0001``.

Trellis
-------

The state is the last three bits, newest in the most significant place:
``s = 4*a[k-1] + 2*a[k-2] + a[k-3]``. A clock carries the pair ``(b0, b1)``,
``b0`` first. From state ``p`` the pair leads to ``s' = 4*b1 + 2*b0 + (p >> 2)``,
so ``b0 = bit 1 of s'`` and ``b1 = bit 2 of s'``. With ``SE0[i] = se(y0 - L[i])``
and ``SE1[i] = se(y1 - L[i])``, the branch metric is

.. code-block:: text

   BM(p, s') = SE0[8*b0 + p] + SE1[8*b1 + 4*b0 + (p >> 1)]

The four predecessors of ``s'`` are ``p_k = 4*(s' & 1) + k`` for ``k = 0..3``.
The add-compare-select forms ``C_k = (M[p_k] + BM(p_k, s')) mod 4096`` and
keeps the least. Candidate ``k`` wins when it is less than every candidate
before it and no candidate after it is less than it, so ties go to the lower
predecessor. The decision for ``s'`` is ``k``, the two low bits of the winning
predecessor.

Normal operation
----------------

Every register stage moves on every clock, whether or not a pair was
accepted, so each accepted pair leaves each tap a fixed number of clocks after
it was accepted.

.. list-table:: Pipeline of the pair accepted at edge n
   :header-rows: 1

   * - Edge
     - Step
   * - n
     - input register: the pair and its valid bit
   * - n+1
     - branch-metric stage 1, tagged with the target epoch that it used
   * - n+2, n+3
     - branch-metric stages 2 and 3 (branch metrics registered at n+3)
   * - n+4
     - add-compare-select: metrics and decisions registered
   * - n+5
     - survivor position 1
   * - n+4+d
     - survivor position d, where d is the tap's depth (4, 10 or D)
   * - n+4+d to n+6+d
     - best-state finder over the metrics after edge n+3+d
   * - n+7+d
     - select: the decision pair of the best state
   * - n+8+d
     - rebuild: the two ideal levels
   * - n+9+d
     - error: the tap's output registers

The latency from the input register to the tap's output register is therefore
``d + 9`` clocks: 13 (shallow), 19 (mid) and 41 (deep, at D = 32).

Add-compare-select and survivors
  At edge n+4 the eight metrics take their new values if the pair of edge n was
  accepted, and hold otherwise. At edge n+5 every survivor row ``s'`` loads
  position 1 with its own pair ``(bit 1 of s', bit 2 of s')``. If the pair was
  accepted, position ``j+1`` takes position ``j`` of the row of the winning
  predecessor, otherwise position ``j`` of the same row. A slot-valid bit and
  an epoch bit move along beside the rows, one for each position, shared by all
  rows. After a core reset all metrics are zero.

Best state
  The finder compares the metrics after edge m in a tree: states (0,1), (2,3),
  (4,5) and (6,7) at edge m+1, the two winners of (0..3) and of (4..7) at edge
  m+2, and the last two at edge m+3. In each comparison the right operand wins
  only if its metric is less than the left one, so ties go to the lower state.

Taps
  A tap of depth d takes position d of all eight rows with its slot-valid and
  epoch bits at edge n+4+d, delays them two clocks, and at edge n+7+d selects
  the pair ``(b0, b1)`` of the best state. At edge n+8+d it rebuilds the two
  levels from the pair and its three context bits ``c1, c2, c3`` (``c1`` the
  latest decided bit):

  .. code-block:: text

     L0 = T[8*b0 + 4*c1 + 2*c2 + c3]
     L1 = T[8*b1 + 4*b0 + 2*c1 + c2]

  where ``T`` is the level table of the pair's own epoch. On every valid slot
  the context becomes ``(c1, c2, c3) = (b1, b0, c1)``. At edge n+9+d the tap
  forms ``error0 = clamp(y0 - L0)`` and ``error1 = clamp(y1 - L1)`` with the
  pair's own samples.

Output registers
  ``*_valid`` is high for one clock after each edge that loads a new pair. While
  it is low, ``*_bits`` and ``*_error*`` hold their last values. After a core
  reset they are all zero.

Gaps in in_valid
----------------

A clock without ``in_valid`` leaves an empty slot. The metrics hold, every row
shifts one place onto itself, and the empty slot leaves each tap with its
valid low, exactly as far behind the previous pair as it entered. A pair
followed by gaps is therefore decided with fewer accepted pairs of look-ahead
than one in a full stream: its decision at depth d uses the pairs accepted in
the d - 1 clocks after it, not the next d - 1 pairs. The last pair of a burst
leaves every tap on time when the stream stops.

First pairs after a core reset
------------------------------

Nothing is known of the bits before the first pair after a core reset, so the
levels of the first two pairs at each tap cannot be rebuilt. Each tap keeps
its valid low for the first two valid slots that reach it after a core reset,
and the third pair accepted after the reset is the first one output. The
context bits load on every valid slot, the two suppressed ones included, so
the third pair is rebuilt from decided bits. The context resets to zero.

Resets
------

Both resets are asynchronous at the pins and are brought into each clock domain
through its own two-flop synchronizer. Every register has a synchronous reset
or none, so both clocks must run while a reset is low. Each reset must stay low
for at least four clocks of the slower clock that it reaches (four ``clk``
periods for ``rst_n``, four ``ring_clk`` periods for ``ring_rst_n``).

.. list-table:: What each reset clears
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` (core)
     - input and pipeline valid bits, slot-valid line, metrics, tap context and
       suppression counters, output registers
     - target register, level tables, epoch, handshake, ring domain
   * - ``ring_rst_n`` (ring)
     - ring register (so ``ring_out`` is 0), request, and in the core the target
       register, both level tables, epoch, acknowledge and drain counter
     - core datapath and holding register

Core reset timing
  Let rst_n be sampled high for the first time at edge k. Registers of the core
  datapath are in reset at every edge m for which rst_n was sampled low at edge
  m-2. So edge k+1 still resets, and a pair offered at edge k+2 is the first
  one accepted. Assertion is delayed the same way: if rst_n is first sampled
  low at edge j, pairs at edges j and j+1 are still accepted and are then
  cleared from the pipeline by the reset at edge j+2.

Ring reset timing
  Registers of the ring domain are in reset at every ring edge m for which
  ring_rst_n was sampled low at ring edge m-2. The target, the level tables,
  the epoch, the acknowledge and the drain counter in the core are in reset at
  every core edge m for which ring_rst_n was sampled low at core edge m-2. The
  pair accepted at the first core edge at which this reset acts is the first
  whose branch metrics use zero levels, and every rebuild after that edge uses
  zero levels until the next switch. Traffic goes on. A core reset alone keeps
  the target.
  The four-clock minimum width makes sure that the request has been cleared
  before the core half of the handshake leaves reset, so that a short ring
  reset during a transfer cannot reload the old target.

Target ring
-----------

The ring register ``R[23:0]`` holds ``g0`` in ``R[5:0]``, ``g1`` in
``R[11:6]``, ``g2`` in ``R[17:12]`` and ``g3`` in ``R[23:18]``. On a ring edge
with ``ring_shift`` high, ``R`` becomes ``{ring_in, R[23:1]}``. ``ring_out`` is
``R[0]``. A controller therefore sends the least significant bit of ``g0``
first, and in a chain of detectors it sends the last detector's word first.

Update handshake
  The transfer from the ring to the core is a four-phase handshake between the
  request ``req`` (ring domain) and the acknowledge ``ack`` (core domain), each
  seen in the other domain through a two-flop synchronizer (``req_sync`` and
  ``ack_sync``, no reset). On each ring edge out of reset:

  #. if ``ring_update`` is high and neither ``req`` nor ``ack_sync`` is high,
     the holding register takes ``R`` as it was before this edge (a shift on the
     same edge does not change what is held) and ``req`` rises. Otherwise
     ``ring_update`` is ignored.
  #. if ``req`` and ``ack_sync`` are both high, ``req`` falls.

  On each core edge out of the ring's reset:

  #. if ``req_sync`` is high, ``ack`` is low and the drain counter is zero, the
     target register takes the holding register and ``ack`` rises.
  #. if ``req_sync`` is low and ``ack`` is high, ``ack`` falls.
  #. on the edge after a load (the switch), the previous table takes the
     current one, the current table takes the sixteen levels of the new
     target, the epoch bit inverts and the drain counter is set to D + 8.
     Otherwise the drain counter counts down to zero.

  Branch-metric stage 1 uses the current table and tags each pair with the
  epoch. A tap rebuilds each pair with the table of its tag, so every error
  at the ports is formed with the target that the pair's branch metrics used,
  or with zero levels for a pair in flight across a ring reset.
  The drain counter keeps the next switch at least D + 10 clocks after the last
  one, by which time every pair of the older epoch has left the deep tap.

Update spacing
  The holding register changes only while the handshake is idle, so the core
  never samples it while it moves. With ``clk`` at least four times as fast as
  ``ring_clk``, a transfer completes within 10 ring clocks and the drain
  counter never holds it up. A controller must leave at least 16 ring clocks
  between ``ring_update`` pulses, and does so by construction because a new
  target takes 24 shifts. An update closer than that may be ignored, and one
  during a transfer is ignored. After a ring reset, ``ring_shift`` acts from
  ring edge k + 2, and the first ``ring_update`` after a ring reset comes at
  ring edge k + 10 or later, where ring edge k is the first to sample
  ``ring_rst_n`` high. Transfers complete while the core is in reset.

Scan
----

There are eight chains. Chain 7 holds the ring domain (``ring_clk``) and chains
0 to 6 the core (``clk``), so no chain changes clock. With ``scan_en`` high,
every register shifts from ``scan_in`` toward ``scan_out`` on its own clock,
and clock gates pass the clock. The chains leave scan data in the handshake,
the target and the tables, so both resets must be applied after a scan test.
In functional mode ``scan_en`` must be low. Chain order and lengths are set by
the scan step and are given in the run records.
