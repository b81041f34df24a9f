Verification
============

Indigobird-VD is checked at its ports by one self-checking testbench,
``tb/vd_tb.sv`` (module ``vd_tb``). The bench does two jobs. It plays the test
cases that the reference model (``model/vd_model.py``) writes into
``tests/cases/``, comparing every output on every clock with the model's
values, and it runs its own checks of latency, reset and ring behaviour,
written from "Indigobird-VD interface" and independent of the model. The
bench was written from that specification and does not look inside the
design, so the same bench runs on the RTL and on both kits' netlists.

How the bench works
-------------------

A case is a list of inputs and expected outputs for each clock, one file pair
for each clock domain. The bench reads them with ``$readmemh``, drives ``clk``
and ``ring_clk`` itself and applies one stimulus line per clock. Both clocks
start low at time 0. ``scan_en`` and ``scan_in`` stay at 0.

.. list-table:: Event times in a case (``T`` and ``Tr`` are the core and ring periods, ``k`` and ``j`` the line numbers)
   :header-rows: 1

   * - Event
     - Core
     - Ring
   * - stimulus line applied
     - ``k*T``
     - ``j*Tr + T/4``
   * - rising edge
     - ``k*T + T/2``
     - ``j*Tr + Tr/2 + T/4``
   * - expected line compared
     - ``k*T + 3T/4``
     - ``j*Tr + 3Tr/4 + T/4``

The ring times are shifted by ``T/4`` so that no ring event falls on a core
edge on either kit. The periods come from ``clocks.hex`` in the case folder,
and the run stops with a failure if ``+period_ns`` differs from the core
period by more than 1 ps.

.. list-table:: Clock periods of the case folders
   :header-rows: 1

   * - Folder
     - ``T`` (ps)
     - ``Tr`` (ps)
     - Ratio
   * - ``asap7``
     - 1000
     - 10000
     - 10
   * - ``ihp``
     - 5952
     - 40000
     - 6.72
   * - ``asap7_ratio4``
     - 1000
     - 4000
     - 4
   * - ``ihp_ratio4``
     - 5952
     - 23808
     - 4

The IHP ring period at the minimum ratio is exactly four core periods. The
model needs ``T`` to be a multiple of 4 ps and ``Tr`` a multiple of 2 ps, and
23808 ps meets both.

.. list-table:: Case files (plain ``$readmemh`` text, one hex word per line)
   :header-rows: 1

   * - File
     - Line 0
     - Following lines
   * - ``NAME.core_in.hex``
     - N, the number of core cycles (8 digits)
     - N lines of 4 digits: ``{2'b00, rst_n, in_valid, in_sample1, in_sample0}``
   * - ``NAME.core_out.hex``
     - cycle 0
     - N lines of 15 digits: bit 59 check, bits 58:57 zero, then deep (56:38), mid (37:19) and shallow (18:0)
   * - ``NAME.ring_in.hex``
     - J, the number of ring cycles (8 digits)
     - J lines of 1 digit: ``{ring_rst_n, ring_update, ring_in, ring_shift}``
   * - ``NAME.ring_out.hex``
     - ring cycle 0
     - J lines of 1 digit: ``{check, 2'b00, ring_out}``

Each tap's 19 bits are ``{valid, bits[1:0], error1[7:0], error0[7:0]}``. A
line with its check bit set is compared in full, valid or not, so the values
that a tap holds while its valid is low are checked as well. The check bit is
0 until the edge after the one at which the relevant reset first acts. This
lets the gate-level runs start from random or all-ones register states.
``scan_out`` is never compared. The ring lines cover at least the time of the
core lines, and whichever clock finishes first keeps running with its last
line held.

The bench rejects a case whose files are missing, short, long or out of
range before it starts the clocks, and it fails a run in which no cycle was
compared. The first 20 mismatches are printed with their time, cycle, port,
expected and actual value, and the run ends with ``BENCH PASS`` or
``BENCH FAIL``.

Own checks
----------

The own checks use only the stimulus and the rules of the specification.
They start at the first edge at which the core reset (or, for the ring, the
ring reset) acts, that is the first edge ``m`` for which the reset was sampled
low at edge ``m-2``. A pair is accepted at edge ``m`` when ``in_valid`` is high
and ``rst_n`` was sampled high at edge ``m-2``. A reset that acts at a later
edge clears every pair that has not yet left a tap.

For every tap the bench keeps the list of accepted pairs in order. The first
two pairs after each core reset are never output. Every other pair must leave
the tap exactly ``d + 9`` clocks after it was accepted, where ``d`` is 4, 10 or
``vd_pkg::SURVIVOR_STEPS`` (13, 19 and 41 clocks at 32 steps). When a tap's
valid rises, the oldest pair outstanding is taken as the one it belongs to,
and its latency is measured from there. A late, early, missing or extra
output therefore shows up as a latency failure at the clock where it happens.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Fails when
   * - latency
     - a tap outputs a pair other than ``d + 9`` clocks after it was accepted, or gives no output at that clock
   * - first pairs after a core reset
     - a tap outputs the first or second pair accepted after the reset
   * - valid count
     - a tap's valid is high with no accepted pair outstanding, or in more clocks than pairs were accepted
   * - core reset
     - any tap output (valid, bits or errors) is not zero after an edge at which the core reset acts
   * - held outputs
     - ``*_bits`` or ``*_error*`` change after an edge that leaves the tap's valid low
   * - target ring
     - ``ring_out`` differs from a 24-bit model of the ring register (cleared by the ring reset, ``{ring_in, R[23:1]}`` on a shift, ``ring_out = R[0]``)

The levels, the errors and the handshake are checked only against the
model's expected values, because predicting them needs the model itself.

Runs
----

The first eleven runs play one case each, with the same name in
``tests/cases/asap7`` and ``tests/cases/ihp``, at the kit's nominal clocks.
The twelfth, ``min_ratio``, plays the handshake cases again with the ring
clock at exactly a quarter of the core clock, the lowest ratio that the
interface allows. Every case starts with both resets low for at least six ring
clocks and keeps the run short. The twelve runs together take 0.83 s in
Verilator on ASAP7 and 0.77 s on IHP, against the 40 s budget, so the budget
was left as it is.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it exercises
     - Design review finding
   * - ``workload``
     - A target is loaded through the ring (24 shifts and ``ring_update``), followed by 1600 pairs on consecutive clocks and an idle tail until the deep tap is empty. This run gives the figures and the activity for power.
     - 1
   * - ``gaps``
     - Random one-clock gaps, gaps of 40 to 70 clocks (longer than the deep latency), a single pair and a stream that stops, then about 4000 clocks of noiseless pairs at gaps of 0 to 30 clocks, chosen from the model so that a stuck decision bit 0 in any survivor row multiplexer changes the outputs (see "Survivor row multiplexers" below).
     - 1
   * - ``core_reset``
     - Core resets of 4, 5 and 6 clocks in traffic keep the target, with a pair at the first accepting edge ``k+2`` and none at ``k+1``. Around one reset the target is (1.0, 1.0, 0, 0) with all bits 1 and samples at 2.0, so the third pair after the reset is the first output and its errors are 0.
     - 2, 4, 11
   * - ``ring_reset``
     - A ring reset of 5 ring clocks in traffic sets the levels to zero while traffic goes on. A shift arrives on the first ring edge out of reset (``k+2``) and none on the edge before, an update at ring edge ``k+10``, the first that the interface allows, and a new target is loaded after that.
     - 2, 11
   * - ``update_in_reset``
     - A ``ring_update`` while the core is in reset is applied exactly once, and traffic follows.
     - 2, 6
   * - ``update_traffic``
     - Two updates with a pair on every clock. Every error is checked against the target that its own pair used.
     - 5
   * - ``update_spacing``
     - Updates 16 ring clocks apart are all applied. Two more are issued during a transfer and must be ignored, one while the request is high and one on the last ring edge at which the request is low but the synchronized acknowledge is still high. The last update comes 16 ring clocks after that one.
     - 6
   * - ``extremes``
     - Squared-error and error saturation both ways, levels of +16.0 and -16.0, taps of 3.875, samples at -4.0 and 3.875. The target (-4.0, -4.0, 3.875, 0) saturates sample 0 against levels 2 and 3 on every pair. The last target has all taps at -3.0, so level 0 is +12.0 and sample 0 (drawn from -4.0 to -3.0) lies 120 to 128 eighths below it.
     - none
   * - ``ties_wrap``
     - Ties in the add-compare-select and the best-state finder (all-zero target, samples halfway between levels), and large branch metrics that make the 12-bit metrics wrap many times.
     - none
   * - ``ring_shift``
     - 300 ring clocks of random shifting with ``ring_out`` compared on every ring clock and ``ring_shift`` sometimes low, then updates.
     - 10
   * - ``ring_reset_min``
     - Ring resets of exactly 4 ring clocks hit a transfer with the request just raised, with request and acknowledge high, and with the request low and the acknowledge still high. After each, the target and all levels must be zero and the old target is never reloaded. A normal update follows.
     - 2
   * - ``min_ratio``
     - The cases ``workload``, ``update_traffic``, ``update_spacing``, ``update_in_reset``, ``ring_reset``, ``ring_reset_min``, ``core_reset`` and ``ring_shift`` one after another, each generated again at a clock ratio of exactly four (folders ``asap7_ratio4`` and ``ihp_ratio4``), then three segments that place a ``ring_update``, an ``rst_n`` reset and a ``ring_rst_n`` reset in every phase of a transfer.
     - 2, 5, 6, 10, 11

Minimum clock ratio
  The sign-off command allows twelve runs at most, so the handshake cases at
  the minimum ratio share one run. The first eight segments of ``min_ratio``
  are made by the same generator and seed as the case of their name, and the
  last three exist only here. Every segment's core lines are padded to the end
  of its last ring line. Since ``Tr`` is exactly 4T, every segment then starts
  at the same clock phase, with both resets low. The generator checks each
  segment as it checks the case of its name, and it stops unless every
  segment, from its own edge 3 on, gives exactly the outputs that it gives
  alone. The first line of each segment is listed in
  ``tests/cases/README.rst``, so a mismatch can be traced to one segment.
  The two folders hold the same lines and differ only in ``clocks.hex``.

  At this ratio the drain wait still never holds up a load. In
  ``update_spacing`` the core loads on the first edge at which it sees each
  request, and the drain counter (D + 8 = 40 clocks from the switch) expires
  41 core clocks after the load, about 10 ring clocks. The next load, 16 ring
  clocks (64 core clocks) after the last, finds the counter at zero for 23
  clocks already. The request and the synchronized acknowledge keep the ring
  side busy for 5 ring clocks per transfer at every ratio, and every load
  follows its ``ring_update`` within 10 ring clocks, which the generator
  asserts. Note that a ring period of exactly 4T puts every ring edge at the
  same phase against the core clock (0.75T after a core edge), so only that
  phase is run at the minimum ratio.

Transfer phases
  A transfer passes through four phases, each named after the edge that
  starts it and ending at the next one. Request rising ends when the
  acknowledge rises, acknowledge rising when the request falls, request
  falling when the acknowledge falls, and acknowledge falling when the low
  acknowledge has passed the ring's synchronizer. Outside them the handshake
  is idle. The last three segments of ``min_ratio`` place each kind of event
  in every phase, with a pair on every core clock:

  - ``update_phases`` issues five updates 16 ring clocks or more apart, all in
    idle, and after each of the first four one more ``ring_update`` on the
    last ring edge of one phase. These four are ignored, and each finds a ring
    register that differs from the word in flight, so a capture would change
    the target. The ring shifts on every ring clock.
  - ``core_reset_phases`` holds ``rst_n`` low for 5 clocks from the first core
    edge of each phase, after four spaced updates, and once between transfers.
    Pairs are offered during each reset, none at ``k+1`` and one at ``k+2``,
    the first edge out of reset. The handshake goes on through every reset,
    so each of the four updates is loaded.
  - ``ring_reset_phases`` holds ``ring_rst_n`` low for 4 ring clocks, the
    minimum, from the first offset after an update at which its core half
    first acts in the phase, and once between transfers. The first ring edge
    out of each reset shifts and the edge before does nothing. After the last
    reset an update follows at ring edge ``k+10``.

  A reset is placed by the state of the whole handshake at the first core edge
  at which it acts. For ``ring_rst_n`` that edge comes before the first ring
  edge at which it acts. A ``ring_update`` is placed by what the ring logic
  sees on the edge that samples it, that is its own request and the two flops
  of its acknowledge synchronizer. At a ratio of exactly four the whole
  handshake is in request rising and in request falling for under three core
  clocks each, and no ring edge falls in either, so an update can only meet
  those phases as the ring logic sees them. The table gives both views and
  the edges of one transfer, for an update captured at ring edge ``i``.

  .. list-table:: Phases of a transfer at the minimum ratio
     :header-rows: 1

     * - Phase
       - Whole handshake (resets)
       - Ring logic (``ring_update``)
       - Core edges
       - Ring edges
     * - request rising
       - request high, acknowledge low
       - request high, no synchronizer flop high
       - ``4i+2`` to ``4i+4``
       - ``i+1``
     * - acknowledge rising
       - request and acknowledge high
       - request high, first flop high
       - ``4i+5`` to ``4i+13``
       - ``i+2``, ``i+3``
     * - request falling
       - request low, acknowledge high
       - request low, both flops high
       - ``4i+14`` to ``4i+16``
       - ``i+4``
     * - acknowledge falling
       - both low, a ring synchronizer flop still high
       - request low, second flop high only
       - ``4i+17`` to ``4i+21``
       - ``i+5``
     * - idle
       - both low, all synchronizer flops low
       - request and both flops low
       - from ``4i+22``
       - from ``i+6``

  The generator reads these states from the model's run of the final lines
  and stops with an error if an event misses the phase that
  ``tests/cases/README.rst`` names for it. It also checks that the first core
  edge out of each ``rst_n`` reset accepts a pair and the first ring edge out
  of each ``ring_rst_n`` reset shifts. For every case it checks that each reset
  lasts at least four clocks, that no ``ring_update`` comes before ring edge
  ``k+10`` after a ring reset, and that a ``ring_update`` less than 16 ring
  clocks after the one before meets a high request, a high synchronized
  acknowledge or the ring reset, which the interface says make it ignored. The last update of
  ``update_spacing`` came 15 ring clocks after its late update before this
  check was added, and now comes 16 after.

The design review, finding 10 (survivor position 1, the error sign and the
ring bit order), is covered by every run, since each of them fails if any of
the three is reversed. Findings 3, 7, 8 and 9 of the design review concern
timing, size and floorplan and are covered by the flow, not by the bench.

Figures
-------

The ``workload`` run prints the figures that the sign-off limits read. The
bench finds the sustained window itself, as the longest run of pairs accepted
on consecutive clocks.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Line
     - Meaning
     - Limit
     - ASAP7 and IHP
   * - ``FIGURE bits_per_clock``
     - 2 times the deep outputs of the sustained window, divided by the clocks from the first of them to the last
     - at least 2.0
     - 2.0000
   * - ``FIGURE latency_shallow``
     - largest shallow latency measured, in clocks
     - at most 13
     - 13
   * - ``FIGURE latency_mid``
     - largest mid latency measured
     - at most 19
     - 19
   * - ``FIGURE latency_deep``
     - largest deep latency measured
     - at most ``survivor_steps + 9``
     - 41
   * - ``FIGURE survivor_steps``
     - ``vd_pkg::SURVIVOR_STEPS``
     - 16 to 32
     - 32

The workload case must give at least 1500 deep outputs in the sustained
window, or the run fails rather than print a figure from too short a stream.

The sign-off power check runs the ``workload`` run on the final netlist, with
no ``[power]`` settings, so over the whole run, and needs the activity of at
least 95% of the pins, clock pins included. The workload case was not changed
with the row probes and phase segments. With it, the power check on the
previous routed layout of each kit annotated 100% of the pins (97,502 on
ASAP7 and 103,345 on IHP), for 14.58 mW and 64.18 mW at the typical corner.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every entry of
the bench's plusargs in the design description, adding ``+period_ns`` last:

.. code-block:: sh

   signoff run signoff/vd_asap7.toml --only design,bench
   signoff run signoff/vd_ihp.toml --only design,bench

Each plusargs entry names a run and its kit folder, for example
``+test=gaps +cases=tests/cases/asap7``. To run one case by hand on ASAP7, the
kit's own cell model provides the clock gate:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 \
       --top-module vd_tb --Mdir build/tb/asap7 \
       $(cat rtl/FILES.txt) \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       tb/vd_tb.sv
   build/tb/asap7/Vvd_tb +test=gaps +cases=tests/cases/asap7 +period_ns=1

The IHP kit's Verilog model of ``sg13g2_slgcp_1`` does not build in
Verilator, so for IHP either use the sign-off command, which makes its cell
models from Liberty, or give Verilator a small latch model of the cell
(``GCLK = CLK & enable``, with ``enable`` latched from ``GATE | SCE`` while
``CLK`` is low) in a build folder. Use ``rtl/ihp/vd_clock_gate.sv`` in place
of the ASAP7 wrapper and ``+period_ns=5.952``.

A run that has not finished by the end of its last line plus eight ring
clocks is stopped by the bench's watchdog with ``BENCH FAIL``.

Showing that the bench fails
----------------------------

Each check was made to fail once on a bad input. The faults were planted in
copies under ``build/`` (ASAP7, RTL), and none of them is committed.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Result
   * - one expected ``deep_error0`` changed in a copy of the workload case
     - ``MISMATCH ... core cycle 1000: deep_error0 expected 3 got 2``, ``BENCH FAIL``
   * - one expected ``shallow_bits`` changed in a clock with valid low, and one expected ``ring_out`` flipped (gaps)
     - two mismatches, ``BENCH FAIL``
   * - a core output file five lines short
     - rejected before the clocks start, ``BENCH FAIL``
   * - bench built with a deep depth of ``SURVIVOR_STEPS + 1``, at 24 steps
     - ``deep latency is 33 clocks ..., expected 34`` on 1599 pairs, no mismatch, ``BENCH FAIL``
   * - design wrapped so that the deep tap is one clock late
     - ``no deep output for the pair accepted at edge 418`` and ``deep latency is 34 clocks``, ``BENCH FAIL``
   * - design wrapped so that ``ring_out`` is one ring clock late, with the expected ring checks cleared
     - 120 ring model failures, ``BENCH FAIL``
   * - watchdog set to half the run time
     - ``BENCH FAIL: watchdog expired``
   * - one expected ``deep_error0`` changed in a copy of the ``min_ratio`` case, in its ``update_spacing`` segment
     - ``MISMATCH at 3300.750 ns, core cycle 3300: deep_error0 expected 1 got 0``, ``BENCH FAIL``
   * - a copy of ``model/make_cases.py`` that leaves ``ring_rst_n`` high at the start of the second ``min_ratio`` segment
     - ``AssertionError: asap7_ratio4 update_traffic: ring outputs differ once chained``
   * - a copy of ``model/make_cases.py`` that starts each reset of ``core_reset_phases`` 3 core clocks late
     - ``AssertionError: asap7_ratio4 core_reset_phases: rst_n at line 251 meets acknowledge rising, not request rising``
   * - a copy that issues each extra update of ``update_phases`` one ring edge late
     - ``AssertionError: asap7_ratio4 update_phases: ring_update at line 64 meets acknowledge rising, not request rising``
   * - a copy that starts each ring reset of ``ring_reset_phases`` one ring line late
     - ``AssertionError: asap7_ratio4 ring_reset_phases: ring_rst_n at line 62 meets acknowledge rising, not request rising``
   * - a copy with the last update of ``update_spacing`` back at 20 ring clocks after the fourth spaced one
     - ``AssertionError: asap7 update_spacing: ring_update at line 130 is 15 ring clocks after line 115``
   * - a copy that drops the last 40 probe pairs of ``gaps``
     - ``AssertionError: asap7 gaps: the probes miss 39 row faults, first [(0, 31, 0, 'stuck_at_0'), ...]``
   * - a copy whose row replay takes every wrong predecessor row as different
     - ``AssertionError: asap7: row3_position15_decision_bit1_stuck_at_1 changes 0 lines, the row replay says True``
   * - ``model/test_model.py`` with a model copy whose row faults also invert the copied pair
     - ``FAIL test_row_decision_bit0_at_position2_never_shows``

Mutants
-------

The sign-off command plants one fault at a time in the RTL and reruns the
twelve runs. It draws 30 mutants over all modules and 20 more in control
logic, and at least 26 and 14 of them must make some run fail. We run the draw
on both kits and with a second seed on ASAP7:

.. code-block:: sh

   signoff run signoff/vd_asap7.toml --only mutants -j 2
   signoff run signoff/vd_ihp.toml --only mutants -j 2
   signoff run signoff/vd_asap7.toml --only mutants --seed 2 -j 2

With the row probes and the phase segments in the cases, the three draws of
the project's configurations gave the counts and survivors of the earlier
draws (second table): ASAP7 seed 1 30 of 30 and 20 of 20 (in the whole
sign-off runs of asap7-final-3 and asap7-final-4 and again alone), IHP seed 1 30 of 30 and 19 of
20 with survivor 105 (whole run of ihp-final-5), and ASAP7 seed 2 29 of 30 and
19 of 20 with survivors 12 and 104, mutant 93 set aside by rule. Each draw
took 2 to 3 minutes at ``-j 3``.

While the cases were written, the same three draws (same configurations and
seeds, into other output folders) drew other mutants than the draws above, and
we did not find which input of the command moved the draw. Those draws
(first table) showed what the row probes and phase segments add.

.. list-table:: Draws made while the cases were written (caught of all, caught of control)
   :header-rows: 1

   * - Draw
     - Committed cases
     - With row probes and phase segments
     - Survivors
   * - ASAP7, seed 1
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 23 and 95, both in the drain counter (listed below)
   * - IHP, seed 1
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 9, the request falling without the acknowledge (as number 105 below), 23 and 95
   * - ASAP7, seed 2
     - 29 of 30, 19 of 20, 1 proved equivalent, 1 set aside
     - 29 of 30, 19 of 20, 1 proved equivalent, 1 set aside
     - 12 and 104 (listed below)

The row probes catch two mutants there that survived the committed cases. Number 0
holds the valid copy ``acs_decision_valid[2]`` of state 5 at 0 in the
condition of a row register (``rtl/vd_survivor.sv``, line 46), so row 5 takes
its own row there on accepted steps (both kits). Number 22 holds bit 0 of the decision copy
``acs_decision[4]`` of state 4 at 1 (IHP; ASAP7 caught it with the committed
cases too). The phase segments changed no verdict.

.. list-table:: Earlier mutant runs at 32 survivor steps (caught of all, caught of control, proved equivalent)
   :header-rows: 1

   * - Draw
     - Before the cases below
     - Now
     - Survivors now
   * - ASAP7, seed 1
     - 28 of 30, 19 of 20, 1
     - 30 of 30, 20 of 20, 1
     - none
   * - IHP, seed 1
     - 28 of 30, 19 of 20, 1
     - 30 of 30, 19 of 20, 1
     - ``acknowledge_sync`` stuck at 1 in the request (listed below)
   * - ASAP7, seed 2
     - 28 of 30, 18 of 20, 1
     - 29 of 30, 19 of 20, 1
     - holding gate test pin and the acknowledge reset (listed below)

The counts under "Now" are from draws with all twelve runs. Adding
``min_ratio`` changed no verdict on either kit or seed (each draw took 2.5 to
4 minutes at ``-j 2``).

The finder change of RTL a68bfc1 (metric copy one clock behind the loop, last
compare in the select stage) changes the modules that the draws pick from, so
the three draws were run again on it. They gave the same counts and the same
survivors: ASAP7 seed 1 30 of 30 and 20 of 20, IHP 30 of 30 and 19 of 20
(survivor 105, ``acknowledge_sync``), ASAP7 seed 2 29 of 30 and 19 of 20
(survivors 12 and 104). The mutants described below come from the draws before
that change; the bench cases that they led to are all still in the runs.

In the first draw the proved-equivalent mutant holds bit 1 of the shallow
tap's suppression counter at 0 in its increment. The counter only increments
below two, when that bit is already 0, so the change never reaches a port.
In the second draw the proved-equivalent mutant holds bit 0 of one operand
of ``lower * lower`` at 1 in ``u_bmu.gen_level[11].u_square0``. Only the
product shifted right by four is kept, and ``(lower | 1) * lower >> 4`` equals
``lower * lower >> 4`` for every ``lower`` from 0 to 7. The second draw also sets ``u_shadow.target_enable`` stuck at 1
aside by rule, without proof, and draws another control mutant in its place.

Mutants closed by the cases
  The four mutants below survived a draw on at least one kit and are now
  caught by better cases. For each, the model has a test-only copy of the
  mutant, off unless named (``vd_model.MUTANTS``, and ``vd_model.ROW_MUTANT``
  for the survivor rows). ``model/make_cases.py`` fails if the copy does not
  change the compared lines of the case that is meant to catch it.

  .. list-table::
     :header-rows: 1

     * - Mutant
       - Case and stimulus
     * - ``u_ring.u_ack_sync.sync_second`` stuck at 0 in the capture term
         ``~acknowledge_sync`` (``rtl/vd_target_ring.sv``, line 54)
       - ``update_spacing``. After the last spaced update the generator finds
         the ring edges at which the request has already fallen but the
         synchronized acknowledge is still high, from the model's handshake
         state, and issues a ``ring_update`` on the last of them. It asserts
         that the update fell in that window and that the ring register then
         differs from the core's target. The design ignores the update. The
         mutant captures and loads it, so about 10 ring clocks of traffic are
         rebuilt with the wrong target (182 compared lines change on ASAP7,
         121 on IHP).
     * - bit 3 of the saturated square inverted (255 becomes 247) in
         ``u_bmu.gen_level[3].u_square0`` (``rtl/vd_square_unit.sv``, line 59,
         where a saturated square is forced to 255)
       - ``extremes``. Level 3 is ``-g0 - g1 + g2 + g3``, which is 0 for all
         three of the old targets, so that unit never saturated. The case now
         ends with 300 clocks at target (-4.0, -4.0, 3.875, 0), where levels 2
         and 3 are both 11.875 and sample 0 always saturates against them. For
         states 0 and 4, candidates 2 and 3 then carry the same two squared
         errors and differ only by the metrics of states 2 and 3. Samples at
         the rails make these near-ties often enough that the 8 lost by the
         mutant flips some decisions (11 compared lines change on ASAP7, 30 on
         IHP).
     * - ``difference[6]`` stuck at 1 in the saturation term
         ``difference[7:6] != '1`` of ``u_bmu.gen_level[0].u_square0``
         (``rtl/vd_square_unit.sv``, line 24)
       - ``extremes``. For a negative difference d the flag then misses
         -127 to -65, and stage 2 squares the low seven bits, which hold
         d + 128. The old cases reach that range almost only at taps of -4.0.
         There level 0 is +16.0, d + 128 equals the sample itself and the
         wrong square only ties with the levels at 0. ASAP7 caught it by
         chance and IHP did not (the model copy changes 20 compared lines of
         the old ASAP7 cases and none on IHP). The case
         now ends with 300 clocks at taps of -3.0, where level 0 is +12.0.
         Sample 0 is drawn from -4.0 to -3.0, so d runs from -128 to -120.
         Apart from -128, which still saturates, the mutant sees an error of
         at most 4 against level 0 instead of 255. Paths through level 0 then
         win, so the decided bits and errors change (194 compared lines on
         both kits).
     * - ``decided[0]`` stuck at 0 in the row multiplexer of state 6, position
         21 (``rtl/vd_survivor.sv``, line 42), so decisions 1 and 3 take rows 0
         and 2
       - ``gaps``. The case now ends with probe pairs that make a stuck
         decision bit 0 show in every row multiplexer at every position where
         it can show, as described below. The model's copy of this mutant
         changes 40 compared lines on ASAP7 and 39 on IHP. The earlier copy
         moved decision 3 to row 2 only and left decision 1 alone.

Survivor row multiplexers
  On an accepted step, the multiplexer of row ``s`` at position ``p`` copies
  position ``p - 1`` of the predecessor row that the decision of ``s`` names.
  A stuck decision bit makes it copy another predecessor's row. This reaches
  a tap only if ``s`` is on the decided path at that step and the two
  predecessor rows hold different pairs at position ``p - 1``. In a full
  stream the paths into the predecessors have merged long before the deeper
  positions, so the rows agree there. The earlier case ended with random
  pairs every 5 clocks and was redrawn until the model's copy of one mutant
  (row 6, position 21) changed the outputs, so it depended on that one
  position.

  The case now ends with noiseless pairs, so the decided path is the path
  that was sent. Gaps move a slot along the rows without merging any paths.
  If exactly one pair was accepted between the slot's own pair and the step,
  the two predecessors that differ in decision bit 0 hold pairs that differ
  in their bit 1 at that slot, because their own predecessors differ in the
  lowest state bit. So a step ``p - 1`` clocks after the pair before last
  shows bit 0 at position ``p`` for the state on the path, whatever the
  metrics. The generator keeps a copy of the trellis after the pairs so far
  (metrics, rows and slot-valid bits, advanced with the model's functions)
  and picks each next pair's gap (0 to 30 clocks) and bits for the most new
  faults per clock, until every fault is placed. This takes 3955 clocks
  (481 pairs) on ASAP7 and 3956 clocks (482 pairs) on IHP.

  The generator then checks the result on the reference run. A fault changes
  only the rows, so for each one it follows the cells in which the faulty rows
  differ from the recorded rows, edge by edge, and looks for one that a tap
  selects for a valid output. Every stuck-at fault of decision bit 0 or 1, in
  every row and at every position from 2 to D, is followed (976 faults at 32
  steps). Each of the 480 faults of bit 0 at positions 3 to 32 must change an
  output pair of a tap in the probe pairs, or the generator stops. Of the 496
  faults of bit 1, 219 change one on ASAP7 and 218 on IHP. Bit 1 shows for
  certain only when no pair was accepted between the slot and the step, which
  takes a gap as long as the position. Placing all of them took more than
  8000 clocks in a trial (15 faults of bit 1 were still missing), so the
  generator requires bit 0 only. Bit 0 at position 2 can never show, because
  position 1 holds each row's own pair and the two predecessors that differ in
  bit 0 have the same one. ``model/test_model.py`` checks this for every
  state.

  The replay is checked against the model's own copies of a sample of faults
  (``vd_model.ROW_MUTANT``), which must change compared lines of the probe
  pairs exactly when the replay says so. The sample holds one fault for each
  state, at positions 3, 7, 11, 15, 19, 23, 27 and 32, with bit 0 for the even
  states and bit 1 for the odd ones and both stuck values, the mutant of the
  table above, and bit 0 stuck at 1 at position 2 of row 3.

Survivors that the bench cannot reach within the specification
  By "within the specification" we mean updates at least 16 ring clocks apart,
  a clock ratio of at least four and resets of at least four clocks, and no
  scan.

  ``u_ring.acknowledge_sync`` stuck at 1 in ``ring_request & acknowledge_sync``
  (``rtl/vd_target_ring.sv``, line 61, number 105 in the IHP draw) makes the
  request fall one ring clock after it rises, without waiting for the
  acknowledge. It is caught on ASAP7 and survives on IHP, also with the
  ``min_ratio`` run. The current IHP draw has the same fault as number 9, the
  value that holds the request stuck at 0 (``rtl/vd_target_ring.sv``, line
  60), and it survives the phase segments too.

  No stimulus within the specification shows this mutant at the ports. Every
  update finds the handshake idle in both designs, so it is
  captured on the same ring edge with the same ring register. When the core
  first sees the request, the acknowledge is low, the drain counter has
  expired (D + 8 = 40 core clocks after the previous load, about 11 ring
  clocks at a ratio of four) and the ring reset is not acting. The target is therefore loaded on
  that same core edge in both designs. A request of one ring clock lasts at
  least four core clocks, so the core never misses it. A ring reset of four
  ring clocks clears the request before the core half leaves its reset in both
  designs, so no reset sequence tells them apart either.

  The mutant differs only for an update issued during a transfer, which the
  specification says is ignored. The design ignores it, but the mutant has
  already dropped its request and captures the update. The core then loads it
  only if that one-clock request arrives after the drain counter has expired.
  On ASAP7 the drain lasts 4 ring clocks and the transfer about 5, so the late
  update of ``update_spacing`` is loaded and the mutant is caught. On IHP the
  drain lasts 40 x 5.952 ns, about 6 ring clocks, which outlasts the whole
  transfer, so every update that the mutant captures during a transfer is
  lost at the core as well and the outputs match. The generator reports this
  case as a note and does not require it. With the model copy, the same case
  catches the mutant on IHP at 16, 20, 24 and 28 survivor steps, and only 32
  steps hide it.

  A lower clock ratio hides the mutant better, because the drain counter
  counts core clocks while the transfer takes ring clocks. ASAP7 at a ratio
  of 10 only just catches it, with the late update reaching the core a few
  clocks after the drain counter expires. At the minimum ratio of four the
  drain lasts about 10 ring clocks, twice the transfer, on both kits. In the
  ``update_spacing`` segment of ``min_ratio`` the mutant's one-clock request
  for the late update reaches the core about 20 clocks before the drain
  counter expires and is dropped, so the outputs match the design. The model
  copy gives the same outputs as the design in both minimum-ratio folders,
  and the mutant (number 105) passes ``min_ratio`` on IHP in the sign-off
  run. With the model copy at a ratio of four, an update 6 or 8 ring clocks
  after the previous one shows the mutant, and one 10 to 16 ring clocks after
  does not. The design then holds its request until the drain counter
  expires, and the mutant drops it. The specification leaves the outcome of
  updates closer than 16 ring clocks free, so no run uses them and the mutant
  stays a survivor.

  The SE pin of ``u_ring.u_ring_holding_gate`` stuck at 1 (seed 2,
  ``rtl/asap7/vd_clock_gate.sv``, line 10) makes the holding register copy the
  ring register on every ring clock instead of only at a capture. The core
  reads the holding register only when it loads the target. That happens on
  the second or third core edge after the capture, because the drain counter
  has expired and the acknowledge is low by then, so it is always before the
  next ring edge and the holding register still has the captured value. A
  later load needs an update issued while the drain counter is still running,
  which takes updates closer than 16 ring clocks and a clock ratio near four.
  It passes ``min_ratio`` as well, whose spaced updates are 16 ring clocks
  apart.
  Note that this mutant shows only with the test pin of a clock gate raised.
  The sign-off command's rules set such a mutant aside when an
  ``[[inserted]]`` entry holds ``scan_en`` at 0, as ours does, and in the seed 2
  draw on RTL a68bfc1 they set aside control mutant 93 (scan mode). This one
  was not set aside and stays a survivor of the draw over all modules
  (number 12, before and after a68bfc1); the report does not say why, and the
  command notes that its analysis may not finish on a large design.

  ``target_drain[5]`` stuck at 0 in ``target_drain - 1'b1`` (number 23,
  ``rtl/vd_target_shadow.sv``, line 65) makes the drain counter jump from
  D + 8 = 40 to 7, so it expires 8 clocks after a switch instead of 40. A load
  only waits for the drain counter if its request arrives within 40 core
  clocks of the previous switch. With updates 16 ring clocks apart at a ratio
  of at least four, the next load comes at least 63 core clocks after the
  switch, and a ring reset clears the counter. The drain counter therefore
  never holds up a load within the specification, as the plan says, and
  neither does this mutant. An update 6 to 10 ring clocks after the previous
  one at the minimum ratio would show it.

  Bit 0 of ``'0`` inverted in the ring reset of the drain counter (number 95,
  control, line 61) leaves the counter at 1 during a ring reset, so it
  blocks loads for one core clock after the core half of the reset ends. The
  ring half leaves its reset at least two ring clocks later, and its first
  request needs two more core clocks to pass the synchronizer, so no load can
  fall on that clock.

  ``u_shadow.target_enable`` stuck at 1 (seed 2, ``rtl/vd_target_shadow.sv``,
  line 74) makes the target register reload the holding register on every core
  clock. The target is read only by the switch, one clock after a load, and the
  ring reset still clears it. The holding register cannot change between a
  load and its switch, because the request stays high until the acknowledge is
  back in the ring domain and no capture is possible while it is high. No
  functional stimulus shows it, whatever the update spacing. The current
  sign-off command sets it aside in the second draw (see above).

  ``u_config_reset_sync.sync_second`` stuck at 1 in the reset of
  ``target_acknowledge`` (seed 2, ``rtl/vd_target_shadow.sv``, line 43) keeps
  the ring reset from clearing the acknowledge, and lets it rise during the
  reset. The target, switch, drain counter and tables are still cleared, so
  nothing reaches the datapath. The ring half of the reset clears the request
  on its first acting edge, two ring edges after the pin falls, so the
  acknowledge falls within a few core clocks of that and its synchronized copy
  is low again two ring edges later. With a reset of at least four ring
  clocks this is at least one ring edge before the ring half leaves reset, so
  the first ``ring_update`` out of reset is captured in both designs. A ring
  reset of two or three clocks would show the mutant, and the specification
  forbids it for this reason. This argument was not checked with a model copy.

Four-state reset simulation
---------------------------

Verilator has two values, so the bench cannot see an output that would be
unknown after reset. ``scripts/reset_xsim.py`` runs the RTL in Icarus Verilog
(``iverilog -g2012``), where every register starts at X, with a small bench of
its own, ``tb/vd_reset_xsim_tb.sv``. The file list and the clock periods come
from ``designs/vd_asap7.json`` and ``designs/vd_ihp.json``, so each kit runs
with its own clock gate wrapper. The wrapper's cell is read in place from the
kit, ``ICGx1_ASAP7_75t_R`` from the ASAP7 platform's sequential cell model and
``sg13g2_slgcp_1`` from the IHP standard-cell Verilog with its primitives.

.. code-block:: sh

   python3 scripts/reset_xsim.py                 # both kits
   python3 scripts/reset_xsim.py --kit ihp --build build/reset_xsim

Both clocks run from time 0. Both resets are low from time 0 for the
specification's minimum (four ``clk`` periods for ``rst_n``, four ``ring_clk``
periods for ``ring_rst_n``) and are then released. ``in_valid``, the samples,
the ring inputs and ``scan_en`` stay at 0. From the first edge at which each
reset acts (edge 3 of its clock) the bench checks on every falling edge that
every tap output (``*_valid``, ``*_bits``, ``*_error0``, ``*_error1``) and
``ring_out`` is neither X nor Z, and that all of them are zero. It runs at
least 500 core clocks and 100 ring clocks. The registers without reset
(survivor rows, sample line, branch-metric data) may stay X inside, and are
judged only through the outputs.

The script fails when a check fails, when Icarus reports anything about a
project file, when the run does not print its summary and ``RESET XSIM PASS``,
or when a tool or file is missing. Icarus reads all of the RTL without change.
The only messages that it gives are "sorry: ifnone with an edge-sensitive path
is not supported" for specify blocks of the kit models (3 in the ASAP7 file and
68 in the IHP file, none of them in the clock gate cells). These blocks hold
timing only and are skipped, and the script accepts that message from the kit
files alone.

.. list-table:: Reset simulation results
   :header-rows: 1

   * - Kit
     - Clocks checked (core, ring)
     - Result
   * - ASAP7 (1.0 ns, 10 ns)
     - 998, 97
     - ``RESET XSIM PASS``
   * - IHP (5.952 ns, 40 ns)
     - 670, 97
     - ``RESET XSIM PASS``

To show that it fails, a copy of ``rtl/vd_tap.sv`` with the core reset removed
from ``out_valid_register`` was given with ``--override``. On both kits the run
reports ``UNKNOWN shallow_valid = 0000000x after core edge 3`` and the same for
the mid and deep taps, and exits with ``RESET XSIM FAIL``. A copy of
``rtl/vd_sample_line.sv`` cut short stops it at compile time, and a missing kit
model stops it before compiling.

Scan shift simulation
---------------------

The flows stitch eight scan chains into the design, and
``scripts/scan_shift.py`` checks at gate level that every one of them shifts
on the routed layout, with the layout's delays at the slow and the fast
corner. It writes the netlist of the routed database with OpenROAD and
traces each chain from ``scan_in[i]`` through the scan data pins (``SI`` on
ASAP7, ``SCD`` on IHP) and any buffers or inverters to ``scan_out[i]``. The
traced order must match the chain list that the scan step wrote
(``scan_chains.txt`` in the kit's report folder), every scan flop must be on
a chain, and the scan enable of every chain flop and the test enable of every
clock gate must come from ``scan_en`` through buffers only.

.. code-block:: sh

   python3 scripts/scan_shift.py --kit asap7 --odb build/asap7/results/asap7/vd_asap7/base/6_final.odb
   python3 scripts/scan_shift.py --kit ihp --odb build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb

The database is read in place, so copy it first if a flow may be writing it.
``--build`` sets the work folder (``build/ver3/scan_KIT`` by default),
``--report`` another chain list, ``--corners`` one corner only, ``--spef``
parasitics to read instead of extracting them, ``--sdf`` an SDF to simulate
instead of the one written from the database, and ``--netlist`` a netlist to
trace instead of the database's. The two corners run side by side
(``--jobs 2``), and a kit takes about two minutes.

Each corner has an OpenROAD session of its own with only that corner's
Liberty (SS or FF on ASAP7, ``slow_1p08V_125C`` or ``fast_1p32V_m40C`` on
IHP). It extracts the parasitics as the sign-off does, reads ``shift.sdc``
without its derates and without the case analysis on ``scan_en``, and writes
the SDF (``scripts/scan_sdf.tcl``). With ``scan_en`` held at 1 by case
analysis, OpenSTA disables the clock arc of the ASAP7 clock gates, and the
bench drives that pin anyway. The slow corner simulates the SDF's max
values, the fast corner its min values.

Icarus Verilog applies the path delays and wires of the SDF
(``-gspecify -ginterconnect``), but it has no timing checks and skips
conditional delays. It also needs the SDF in the models' unit, cannot parse
OpenSTA's conditions or escaped names in wires, and takes minutes to annotate
the whole netlist, so the script simulates the shift cone only. That is every
cell that can reach a clock, scan data, scan enable or reset pin of a flop,
an input of a clock gate or a scan output, about 4,000 cells on ASAP7 and
8,000 on IHP. The other cells reach only the functional data pins, which the
flops ignore while ``scan_en`` is high. The SDF copy holds the cone's cells
and wires in ns with one value per delay, and the kit's models are read from
a build copy whose only change is a ``timescale`` precision of 1 fs, because
Icarus rounds a path delay to its module's 10 ps. ASAP7 ships behavioral
models for its R cells only, so every L and SL cell is simulated as its R
twin, with its own delays from the SDF.

The bench holds ``scan_en``, ``rst_n`` and ``ring_rst_n`` high and every
other input at 0. ``clk`` runs at the shift period of ``shift.sdc`` (10 ns
on ASAP7, 40 ns on IHP), and ``ring_clk`` at the same period a quarter period
later, with every fifth pulse left out so that a flop on the wrong clock
slips. Each chain is given its own pseudo-random sequence (a 16-bit LFSR) of
its length plus 64 bits, shifted in on its own clock at the falling edge.
After exactly as many shifts as the chain has flops, ``scan_out`` must repeat
the sequence, inverted when the path holds an odd number of inversions, so
65 bits are compared on each chain. Every ASAP7 scan flop (SDFH) has only a
``QN`` output, while the IHP scan flops have ``Q``. The bench also counts the
values at ``scan_out`` that are known before the first bit arrives, which is
reported only.

Two checks show that the delays are in place. Every cell of the cone with an
input must have a path delay in the SDF, and every driven input pin except a
flop's data pin a wire. The bench measures the delay from the clock edge at
the port to each change of ``scan_out``, and it must equal the arrival that
STA reports in the same session within 1 ps, rising and falling.

The script exits non-zero when a chain mismatches, is broken, is missing or
differs from the chain list, when a scan flop is on no chain, when an enable
is driven from elsewhere, when a session, file, SDF entry or measured delay
is missing or wrong, when the simulation does not reach its end, or when
Icarus or the simulation prints anything besides the known messages about
timing checks and edge-sensitive ``ifnone`` paths in the kit models.

A capture inside a flop's setup or hold window is not seen, because Icarus
has no timing checks, so the margins stay with the sign-off's slack in shift
mode.

Without delays, the routed IHP netlist of ihp-final-2 failed chains 0 and 1,
and ihp-final-3 fails them the same way. Twelve flops behind the shadow
register's clock gates feed flops on the ungated tree, whose clock comes
through three more cells, and in one time step Icarus ran the capture after
the launch. With the SDF the launch flop's clock-to-output delay puts the
change after the capture, with at least 0.121 ns of hold slack at fast. The
record *Scan shift with SDF delays* names the flops and gives the figures
below and the bad inputs that were run.

.. list-table:: Scan shift with SDF delays on the routed netlists, RTL a68bfc1
   :header-rows: 1

   * - Kit (run)
     - Chain lengths
     - Result at slow and fast
     - Run time
   * - ASAP7 (asap7-final-3)
     - 456 x 6, 451, 53 (3,240 flops)
     - ``SCAN SHIFT PASS``, 0 mismatches on every chain
     - 127 s
   * - ASAP7 (asap7-final-4)
     - 456 x 6, 451, 53 (3,240 flops)
     - ``SCAN SHIFT PASS``, 0 mismatches on every chain
     - 124 s
   * - IHP (ihp-final-5)
     - 451 x 7, 53 (3,210 flops)
     - ``SCAN SHIFT PASS``, 0 mismatches on every chain
     - 96 s

Error clamp of ECO 1
--------------------

Release 1.1 clamps the six errors (``shallow_error0`` and ``shallow_error1``,
``mid_error*``, ``deep_error*``) to -127 to 127 instead of -128 to 127, so the
code ``1000_0000`` becomes ``1000_0001``. A tap reaches that code in two ways,
through the negative saturation (a difference ``y - L`` below -128) and, with
no saturation at all, when the 9-bit difference is exactly -128. The ECO bench
runs the patched copy that ``make eco1-source`` builds against the cases in
``tests/cases/eco1``, which ``make eco1-cases`` generates with the patched
model. The runs, the bench and the check of every line are those of release
1.0.

Why the release cases are not enough
  A difference of -128 or less needs a level of at least +12.0 (96 eighths)
  against a sample of 0 or less, so it takes a target whose taps add up to
  -12.0 or less and a window of mostly zero bits. In the release cases it
  happens only in ``extremes`` and only at the shallow tap, in four outputs on
  each kit (differences -147, -148 and -132 in ``error0``, and -153 and -130 in
  one pair). The shallow tap decides with three pairs of look-ahead and
  rebuilds the level from bits that the deeper taps later revise. No tap ever
  sees a difference of exactly -128. In a full stream the mid and deep taps rebuild from the survivor path,
  which won because its levels fit the samples, so a difference of -128 or
  less needs a saturated sample that every competing path pays for as well.
  That is rare. In a trial of 3000 random pairs at taps (-4.0, -0.125, -4.0,
  -4.0), the deep tap met it three times. A clamp that missed the exact case,
  or any fault in the mid or deep clamps, would therefore pass the release
  cases.

How the probes reach every tap
  The ECO adds no run. ``extremes`` now loads the target (-4.0, -4.0, -4.0,
  -4.0) a second time after its last one. Level 0 of that target (all four
  bits 0) is +16.0, that is 128 eighths, so a sample of 0 gives exactly -128
  against it, -0.125 gives -129 and -4.0 gives -160, the lowest difference
  that the interface allows. Every pair is followed by ``SURVIVOR_STEPS`` idle
  clocks. As "Gaps in in_valid" of "Indigobird-VD interface" describes, a tap
  of depth d decides such a pair from the pairs accepted in the d - 1 clocks
  after it, which here are none. Each tap outputs the own pair of the best
  state right after the pair, so all three taps give the same bits and errors
  for it.

  A pair at (-4.0, -4.0) saturates against every level of +8.0 and above. It
  leaves state 1 tied for the lowest metric with the states above it, and
  ties go to the lower state, so the finder picks state 1, whose own pair is
  (0, 0). The taps take their context from their own earlier decisions, which
  are all 0, and not from the survivor of state 1, so they rebuild with level
  0 even though the trellis used other levels. Six such lead-in pairs settle
  this from whatever metrics the earlier traffic left. The generator checks
  that every tap rebuilds every pair after the lead-in at level 0 and that
  each of the six outputs meets -128 and a difference below it, and it stops
  with an error otherwise (with one lead-in pair it stops at
  ``asap7 extremes: shallow rebuilds the pair at line 2348 with differences
  -33, -33``, and with gaps of 8 clocks at ``mid rebuilds the pair at line
  2369 with differences 159, 159``). A pair at (3.875, 3.875) goes before each
  probe. It is rebuilt at level 0 as well, for an error of -97, so every error
  register changes at each probe.

.. list-table:: Probe pairs of ``extremes`` (samples and differences in eighths, codes in hex)
   :header-rows: 1

   * - Pair (y0, y1)
     - Line, ASAP7 and IHP
     - Differences (error0, error1)
     - Release 1.0 code
     - Release 1.1 code
     - Output edges shallow, mid, deep (ASAP7)
     - Output edges shallow, mid, deep (IHP)
   * - (0, -32)
     - 2546, 2291
     - -128, -160
     - 80, 80
     - 81, 81
     - 2559, 2565, 2587
     - 2304, 2310, 2332
   * - (-32, 0)
     - 2612, 2357
     - -160, -128
     - 80, 80
     - 81, 81
     - 2625, 2631, 2653
     - 2370, 2376, 2398
   * - (-1, -1)
     - 2678, 2423
     - -129, -129
     - 80, 80
     - 81, 81
     - 2691, 2697, 2719
     - 2436, 2442, 2464

Every one of the six outputs therefore gets a difference of exactly -128, from
the first probe for ``error0`` and the second for ``error1``, and differences
of -129 and -160. The lead-in pairs add more at -160 (the last four on ASAP7,
the last two on IHP). No output is out of reach within the specification.
The other case files are generated again by the patched model and are the
same byte for byte as the release ones, so only ``extremes`` is kept in
``tests/cases/eco1`` and the ECO levels play the other runs from the release
folders. In ``extremes`` the lines before the
sixth target are unchanged except for the four shallow outputs above, whose
five errors now read ``81``, and its ring files change with the sixth load. The case has
2771 core clocks on ASAP7 (was 2295) and 2516 on IHP (was 2064).

Release 1.0 fails the new cases
  The release RTL was run with the ECO 1 cases through a scratch configuration
  (the release design description with its bench pointed at
  ``tests/cases/eco1``, runs ``release_bench_asap7`` and ``release_bench_ihp``). Only ``extremes`` fails:

  .. code-block:: text

     fail run/test=extremes,cases=asap7: BENCH FAIL: 1605 mismatches, 0 own check failures, 0 setup errors
     MISMATCH at 817.750 ns, core cycle 817: shallow_error0 expected 81 got 80
     fail run/test=extremes,cases=ihp: BENCH FAIL: 1209 mismatches, 0 own check failures, 0 setup errors
     MISMATCH at 4498.224 ns, core cycle 755: shallow_error0 expected 81 got 80

  The bench prints the first 20 mismatches, which fall on the old shallow
  outputs and the lead-in pairs. To see the probes themselves we ran copies
  of ``extremes`` that keep the check bit only on the three output edges of
  one probe (run folders ``release_probes_asap7`` and ``release_probes_ihp``).
  Each fails with 12 mismatches, and each tap fails at its own output edge
  and then holds the wrong code. The first probe on ASAP7 gives:

  .. code-block:: text

     MISMATCH at 2559.750 ns, core cycle 2559: shallow_error1 expected 81 got 80
     MISMATCH at 2559.750 ns, core cycle 2559: shallow_error0 expected 81 got 80
     MISMATCH at 2565.750 ns, core cycle 2565: mid_error1 expected 81 got 80
     MISMATCH at 2565.750 ns, core cycle 2565: mid_error0 expected 81 got 80
     MISMATCH at 2587.750 ns, core cycle 2587: deep_error1 expected 81 got 80
     MISMATCH at 2587.750 ns, core cycle 2587: deep_error0 expected 81 got 80

  The other two probes and IHP give the same lines at the edges of the table
  (IHP probe 1 at cycles 2304, 2310 and 2332). The same copies pass on the
  patched RTL (``eco1_probes_asap7``, ``eco1_probes_ihp``). The other way
  round, the patched RTL with the release cases fails ``extremes`` with 5
  mismatches, ``shallow_error0 expected 80 got 81`` at cycle 817 first, which
  are the saturated shallow outputs above.

Patched RTL
  With ``signoff run signoff/vd_asap7_eco1.toml --only lock,design,bench`` and
  the same for IHP (run folders ``bench_asap7`` and ``bench_ihp``), all twelve
  runs print ``BENCH PASS`` on both kits, in 39 s and 24 s for the bench check.

.. list-table:: Mutants on the patched copy (caught of all, caught of control)
   :header-rows: 1

   * - Draw
     - Release 1.0
     - ECO 1
     - Survivors
     - Time at ``-j 4``
   * - ASAP7, seed 1
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20, 1 proved equivalent
     - none
     - 99 s
   * - IHP, seed 1
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20, 1 proved equivalent
     - 105, ``acknowledge_sync`` stuck at 1 in the request
     - 111 s
   * - ASAP7, seed 2
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, 1 proved equivalent, 1 set aside
     - 12 and 104
     - 152 s

The survivors are those of release 1.0 and are argued under "Survivors that
the bench cannot reach within the specification" above. The equivalent
mutants are the shallow suppression counter bit (seed 1) and the operand bit
of ``lower * lower`` (seed 2), and mutant 93 is set aside by rule, all as in
release 1.0. Mutant 20 of the seed 2 draw lies in the new clamp itself (the
zero test of the low bits of the deep tap's ``difference1`` inverted, in the
logic of ``u_deep.floor1``) and is caught. The run folders are
``mutants_asap7``, ``mutants_ihp`` and ``mutants_asap7_seed2``.

Coverage of the patched copy is 245 of 245 lines and 79 of 79 branches on
both kits (54 s on ASAP7, 30 s on IHP at ``-j 2``, run folders
``coverage_asap7`` and ``coverage_ihp``), the same counts as release 1.0 on
ASAP7, so the ECO adds no line or branch that the count sees.

``model/test_model.py`` of the patched copy checks the clamp as well. Its
extremes test now expects -127 and never -128, and a new test plays gapped
pairs at the same target with ``STEPS`` = 24, rebuilds every level from the
output bits, and requires -128 and a difference below it on all six outputs,
each with an error of -127. A model copy that clamps at -128 fails both
tests, and so does the release model (``FAIL
test_differences_of_minus128_and_below_give_minus127: shallow: pair 4``).
The release test file is unchanged and still passes on the release model.

ECO databases
  The whole sign-off of both ECO levels in the clean clone (runs
  asap7-release-1.1 and ihp-release-1.1, and again on the repaired
  databases in asap7-release-1.1-r2 and ihp-release-1.1-r2) ran the bench
  on the netlists of the ECO databases as well (gate simulation, 24 of 24
  items on each kit),
  and the four-state reset simulation of the patched RTL passed on both kits
  (``scripts/reset_xsim.py --override`` with the patched ``vd_tap.sv``). The
  scan shift simulation with SDF at slow and fast passed on both ECO
  databases (8 chains each, 0 mismatches).

What is not covered
  The probes reach -128 through the gaps, where all three taps decide alike.
  No run shows the mid or deep tap rebuilding -128 or less in a stream
  without gaps, because that depends on rare ties. Every output gets exactly
  one pair of exactly -128, and on release 1.0 it differs from the correct
  output only in the code (``80`` against ``81``). No run applies a core reset on
  the edge of a -128 pair. The reset gating of the forced bit rests on the
  equivalence of each ECO netlist with the patched RTL.

What the bench does not cover
-----------------------------

- Scan shift. ``scan_en`` is held low and ``scan_out`` is never compared. The
  chains are checked on the netlist by the scan shift simulation above.
  Capture with ``scan_en`` low after a shift is not simulated.
- Gate-level timing. The gate-level runs of the sign-off command use cells
  without delay, and timing is judged by static timing analysis.
- X-propagation. Verilator has two-state values, so an output that would be
  unknown after reset is not seen here. The four-state reset simulation below
  covers every output after the resets, with no traffic.
- The handshake and the level tables are not observed directly. Their effect
  on the errors is compared with the model, but the bench has no own check of
  when an update takes effect.
- The probe pairs are chosen for decision bit 0 of the survivor row
  multiplexers. A stuck bit 1 shows in 219 of its 496 faults on ASAP7 and 218
  on IHP. The others are spread over positions 3 to 32, about half of each.
- Clock ratios other than the nominal ones and exactly four are not run.
  At a ratio of exactly four the ring edges keep one phase against the core
  clock, so other phases at that ratio are not run either.

1.2 GHz ASAP7 grade
-------------------

The grade (level ``vd_asap7_1g2``, ``designs/vd_asap7_1g2.json``) is release
1.1's function, the patched RTL in ``build/eco1/src``, at a core period of
828 ps. Its bench is release 1.1's: the same twelve runs and checks, on cases
generated for the new period.

Cases
  ``tests/cases/asap7_1g2`` holds the eleven release cases at 828 ps and a
  10 ns ring clock, and ``tests/cases/asap7_1g2_ratio4`` holds ``min_ratio``
  at 828 ps and 3312 ps, exactly four core periods. The model and the bench
  put every edge on a whole picosecond, need a core period that is a
  multiple of 4 ps, and stop if a core edge meets a ring edge or a ring input
  change. 833 ps is not a multiple of 4, and at 832 ps core edge 156 falls on
  the input change of ring line 13. At 828 ps the core edges fall on even
  picoseconds and every ring event on an odd one, at both ring periods. The
  model took 828 ps without complaint, and every check of the generator
  passed on both sets.

  The kits ``asap7_1g2`` and ``asap7_1g2_ratio4`` of ``model/make_cases.py``
  are written only when ``--kit`` names them. The default run, into a scratch
  folder, still gives the release tree byte for byte (``diff -r`` against
  ``tests/cases``), and ``eco/eco1/*.patch`` still applies, with offsets and
  no fuzz. The grade's cases come from the patched generator, in a copy made
  as ``make eco1-source`` makes it (``build/bench_1g2/src``, identical to
  ``build/eco1/src``); ``make asap7-1g2-cases`` rebuilds both folders, and a
  second generation gave the same files. ``extremes`` carries ECO 1's clamp
  probes, at lines 2725, 2791 and 2857. ``min_ratio`` counts in core clocks,
  so its four case files are those of ``asap7_ratio4`` byte for byte; only
  ``clocks.hex`` differs. The README of ``tests/cases/asap7_1g2`` lists the
  case sizes.

  Where the ring paces a case, the case takes more core clocks at 828 ps.
  The eleven cases have 29,616 core clocks, 10% more than the 26,823 of
  release 1.1 at 1 ns:

  .. list-table:: Core clocks per case
     :header-rows: 1

     * - Case
       - Release 1.1, 1 ns
       - Grade, 828 ps
     * - workload, gaps, core_reset
       - 2075, 5638, 1472
       - 2161, 5727, 1570
     * - ring_reset, update_in_reset, update_traffic
       - 1385, 1189, 1405
       - 1598, 1319, 1574
     * - update_spacing, extremes, ties_wrap
       - 1655, 2771, 2235
       - 1945, 2950, 2365
     * - ring_shift, ring_reset_min, min_ratio
       - 4753, 2245, 13108
       - 5749 (+21%), 2658 (+18%), 13108

Bench
  ``signoff run signoff/vd_asap7_1g2.toml --only lock,design,bench -j 3
  --out build/signoff/bench_asap7_1g2``: lock 3 of 3, design 14 of 14, bench
  16 of 16. All twelve runs print ``BENCH PASS``, the runs applied 0.828 ns
  to ``clk`` and 10.0 and 3.312 ns to ``ring_clk``, and the workload prints
  2.0 bits per clock, latencies 13, 19 and 41 and 32 survivor steps. The
  bench prints no clock-count FIGURE; the counts above are from its
  ``core cycles`` lines.

  The twelve runs together took 0.49 s of processor time (0.50 s in a first
  run), against the 40 s that all runs together may take, and the
  largest, ``min_ratio`` and ``ring_shift``, 0.09 and 0.07 s. The bench
  check, with Verilator's build, took 19.8 s and the whole command 21.5 s
  with the machine loaded by other jobs. The ECO 1 level's bench, run just
  after on the same machine, took 0.56 s and 28.8 s, so the 10% more clocks do not show
  above the noise. The 39 s of the ECO 1 record above is the bench check,
  build included, not the runs. The design file's ``seconds`` is 20, the
  grade's bench check rounded up, as release 1.1's 40 came from its 39 s.

Mutants and coverage
  ``signoff run signoff/vd_asap7_1g2.toml --only mutants -j 3 --out
  build/signoff/mutants_asap7_1g2``: 30 of 30 and 20 of 20 caught, with one
  more proved equivalent (104, ``u_shallow.rebuild_count[1]`` stuck at 0,
  ``vd_tap.sv`` line 119) and no survivor, in 65 s. The draw is ECO 1's on
  ASAP7 with seed 1, mutant for mutant, since the RTL is the same. With
  ``--only coverage`` (``build/signoff/coverage_asap7_1g2``), 245 of 245
  lines and 79 of 79 branches, in 22 s, release 1.1's figures.

Reset simulation
  ``scripts/reset_xsim.py`` reads only ``designs/vd_asap7.json`` and
  ``vd_ihp.json``, so its ``run_kit`` was called by hand with the grade's
  files and periods (``build/bench_1g2/reset_xsim``): ``RESET XSIM PASS``,
  1205 core and 97 ring clocks checked, 0 failures.

What was not run
  Gate simulation and every layout check wait for the grade's netlists.
  Mutants with another seed were not drawn. No ring period other than 10 ns
  and exactly four core periods is run, so the grade's ratio of about 12.08
  and ratio 4 are the only ones, and at ratio 4 only one phase of the ring
  edges against the core clock.
