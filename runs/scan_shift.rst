Scan shift with SDF delays
==========================

``scripts/scan_shift.py`` used to shift the eight chains through the routed
netlist with no delays at all, and on IHP with the kit's flop models changed
to give every flop output 0.1 ns. It now annotates the netlist with SDF that
OpenSTA writes from the routed database, once at the slow and once at the
fast corner, and shifts every chain at the shift period of
``constraints/KIT/shift.sdc``. The flop model edit is gone.

The method was worked out on the previous layouts, runs asap7-final-2 and
ihp-final-4, and the zero-delay failure on ihp-final-3. The section on the
final layouts gives the figures of asap7-final-3 and ihp-final-5.

Method
------

Each corner has an OpenROAD session of its own with only that corner's
Liberty: SS or FF in RVT, LVT and SLVT on ASAP7, ``slow_1p08V_125C`` or
``fast_1p32V_m40C`` on IHP. The session extracts the parasitics as the
sign-off and the views do (the kit's rules, and on IHP every capacitance 12%
up at slow and 12% down at fast), reads ``shift.sdc`` after the parasitics,
and writes the SDF with ``write_sdf``. Two things are taken out of the SDC
first. The derates go, because the simulation should see the corner's delays
and not a margin. The case analysis on ``scan_en`` goes too, because the bench
drives that pin, and with it OpenSTA disables the ``CLK`` to ``GCLK`` arc of
the ASAP7 clock gates (``report_disabled_edges`` prints ``CLK GCLK constant
SE=1``).
The slow corner simulates the SDF's max values and the fast corner its min
values.

We checked what the kits' Verilog models and Icarus 13 make of that SDF:

- Both kits' models have specify blocks. The path delays and the wires are
  annotated with ``-gspecify -ginterconnect``.
- Icarus has no timing checks. ``$setuphold`` and its kin only make the
  delayed signals copies of the real ones, and the SDF's ``TIMINGCHECK``
  entries are skipped.
- Icarus skips conditional delays (``COND``), and it cannot parse the
  conditions that OpenSTA writes, such as ``(COND (~A1 & A2) ...)``. Its
  parser stopped at the first one, right after the wires, so no cell delay
  was applied.
- Icarus ignores the SDF's ``TIMESCALE`` and reads the values in the module's
  unit. The ASAP7 SDF is in ps, so a 58.7 ps buffer became 58.7 ns, the clock
  never passed the first buffer, and every chain compared X.
- An annotated path delay is rounded to the precision of its module, 10 ps in
  both kits. A 58.7 ps buffer ran as 60 ps.
- Escaped instance names in ``INTERCONNECT`` are split at their dots
  (``Submodule u_bmu in port path not found``), and a wire from or to a port
  of the design cannot be annotated (``Could not insert intermodpath``).
- Annotation is slow. The whole ASAP7 netlist with the whole SDF took 951 s
  before the first clock edge, and the shift cone's entries alone on the
  whole netlist 310 s.

So the script rewrites what Icarus reads. The simulated netlist holds only
the shift cone: every cell that can reach a clock, scan data, scan enable or
reset pin of a flop, an input of a clock gate or a scan output. The other
cells reach only the flops' functional data pins, which the flops ignore
while ``scan_en`` is high, so leaving them out cannot change a shift. The
cone's cells get plain names, and every port of the cone passes through a
one-buffer cell whose pin takes the port's end of the wire. The SDF copy has
the cone's cells and wires only, in those names and in ns, one value per
delay, no conditional delays and no timing checks. An arc with conditional
delays only would get the slowest of them at slow and the fastest at fast,
but no such arc is in either cone. The kit's models are read from a build copy
that differs only in the precision of each ``timescale`` (1 fs instead of
10 ps).

Two checks show that the delays are in place. Before simulating, every cell
of the cone with an input must have a path delay in the SDF, and every driven
input pin a wire, except the flops' data pins. In the simulation, the bench
measures the delay from the clock edge at the port to every change of
``scan_out``. It must equal STA's arrival from the same session within 1 ps,
rising and falling, on every chain.

The bench runs ``clk`` at the shift period (10 ns on ASAP7, 40 ns on IHP)
and ``ring_clk`` at the same period, a quarter period later, with every fifth
pulse left out, so that a flop on the wrong clock slips. The sequences, the
comparison at the falling edge and the 64 extra bits are as before.

Results
-------

Both kits pass at both corners, with 65 bits compared on every chain, no
mismatch, and the clock to ``scan_out`` delay equal to STA's within 0.1 ps.
The comparison with the scan step's chain list shows nothing in these runs.
The flow's lists now belong to the new layouts, so the lists given with
``--report`` were written from the traced order of these databases. The
first run of the old script on these databases matched the lists that the
flow had then.

.. list-table:: Cone and SDF entries
   :header-rows: 1

   * - Kit (run)
     - Cone cells
     - Path delays
     - Wires
     - Left out (conditional, checks)
     - Run time, both corners
   * - ASAP7 (asap7-final-2)
     - 4,009 of 26,781
     - 4,025 in 4,009 cells
     - 10,531
     - 75,746 and 123,282
     - 107 s
   * - IHP (ihp-final-4)
     - 7,950 of 33,332 (3,210 tie cells)
     - 7,966 in 4,740 cells
     - 14,412
     - 32,906 and 54,660
     - 88 s

.. list-table:: Clock edge to ``scan_out``, rise and fall, in ns, equal to STA within 0.1 ps
   :header-rows: 1

   * - Chain (flops)
     - ASAP7 slow
     - ASAP7 fast
     - Chain (flops)
     - IHP slow
     - IHP fast
   * - 0 (456)
     - 0.5660, 0.5515
     - 0.2675, 0.2677
     - 0 (451)
     - 2.6195, 2.5553
     - 1.0647, 1.0427
   * - 1 (456)
     - 0.4362, 0.4402
     - 0.2189, 0.2191
     - 1 (451)
     - 2.9915, 2.8498
     - 1.1656, 1.1155
   * - 2 (456)
     - 0.4349, 0.4388
     - 0.2191, 0.2192
     - 2 (451)
     - 2.1127, 2.1103
     - 0.8839, 0.8845
   * - 3 (456)
     - 0.4213, 0.4256
     - 0.2117, 0.2116
     - 3 (451)
     - 2.1205, 2.1185
     - 0.8916, 0.8925
   * - 4 (456)
     - 0.5235, 0.5126
     - 0.2538, 0.2543
     - 4 (451)
     - 2.7679, 2.6936
     - 1.1118, 1.0870
   * - 5 (456)
     - 0.5400, 0.5269
     - 0.2629, 0.2632
     - 5 (451)
     - 2.5901, 2.5347
     - 1.0653, 1.0439
   * - 6 (451)
     - 0.5642, 0.5440
     - 0.2696, 0.2696
     - 6 (451)
     - 3.3046, 3.1316
     - 1.2840, 1.2230
   * - 7 (53, ``ring_clk``)
     - 0.4304, 0.4234
     - 0.1989, 0.1993
     - 7 (53, ``ring_clk``)
     - 1.7646, 1.7101
     - 0.7080, 0.6883

Zero-delay failure on IHP
-------------------------

The database of ihp-final-2, where chains 0 and 1 first failed, is no longer
available.
ihp-final-3 fails the same way with the kit's own models and no delays: 30
and 25 mismatches, with 11 and 1 values at ``scan_out`` before the first bit
could have arrived. ihp-final-4 passes that run. A dump of every flop of
chains 0 and 1 on ihp-final-3 shows twelve pairs in which the second flop
took the first one's new value at every clock, eleven on chain 0 and one on
chain 1. Each skipped stage brings the sequence out one clock early, hence
the 11 and the 1.

In every pair the launching flop sits behind a clock gate and the capturing
flop on the ungated tree, and the scan data pin is wired straight to the
launching ``Q``. One of them:

.. list-table::
   :header-rows: 1

   * - Flop
     - Instance
     - Clock path from ``clk``
   * - launch
     - ``u_shadow.level_table_bmu[84]$_DFF_P_``
     - ``delaybuf_4_clk``, ``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``,
       ``clkbuf_1_0_1_clk``, ``u_shadow.u_level_bmu_gate.u_icg``,
       ``clkbuf_0_u_shadow.level_bmu_clk``,
       ``clkbuf_2_1_0_u_shadow.level_bmu_clk``,
       ``clkbuf_5_14__f_u_shadow.level_bmu_clk`` (8 cells)
   * - capture
     - ``u_shadow.target_acknowledge$_SDFFE_PN0P_``
     - ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs``,
       ``clkbuf_1_0_0_clk_regs``, ``clkbuf_1_0_1_clk_regs``,
       ``clkbuf_1_0_2_clk_regs``, ``clkbuf_2_1_0_clk_regs``,
       ``clkbuf_3_2_0_clk_regs``, ``clkbuf_4_5_0_clk_regs``,
       ``clkbuf_5_10_0_clk_regs``, ``clkbuf_6_21_0_clk_regs``,
       ``clkbuf_leaf_112_clk_regs`` (11 buffers)

The other ten launching flops on chain 0 are ``level_table_bmu[12]``,
``[141]``, ``[80]``, ``[52]``, ``[124]``, ``[133]``, ``[60]``, ``[97]`` and
``[110]`` behind the same gate, and ``u_shadow.target_value[10]`` behind
``u_shadow.u_target_gate.u_icg``. They feed ``u_request_sync.sync_second``,
``target_switch``, ``target_epoch``, ``target_drain[0]`` to ``[5]`` and
``u_input.input_sample0_copy[22]``. On chain 1,
``u_shadow.level_table_current[91]`` behind
``u_shadow.u_level_current_gate.u_icg`` feeds
``u_input.input_sample0_copy[10]``. Every launch path has 8 cells and every
capture path 11 buffers.

Without delays every cell switches in the same time step as the clock port,
and the order of those events is the simulator's. The capturing flop's edge
comes three cells later in that order than the launching flop's, and the
launching flop's ``Q`` has already changed when the capture runs. The
outcome follows the event order and not the layout: ihp-final-4 has pairs of
the same shape (7 against 10 cells) and passes with the plain models, yet
fails on all eight chains once its specify paths are in with every delay set
to 0.

With the delays the order is the physical one. OpenSTA at the fast corner
with ``shift.sdc`` puts the capture edge 0.134 ns after the launch edge,
but ``Q`` changes 0.255 ns after the launch edge, after the capture:

::

   0.652 ^ u_shadow.level_table_bmu[84]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.907 v u_shadow.level_table_bmu[84]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.786 ^ u_shadow.target_acknowledge$_SDFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   0.204   slack (MET)

The twelve pairs have between +0.121 and +0.204 ns of hold slack at fast and
at least +0.459 ns at slow. ihp-final-3 passes the new script at both corners
on every chain.

.. list-table:: IHP chains 0 and 1, mismatches in 65 compared bits
   :header-rows: 1

   * - Netlist
     - No delays, kit models
     - Flop outputs 0.1 ns
     - SDF slow
     - SDF fast
   * - ihp-final-3
     - 30, 25
     - not run
     - 0, 0
     - 0, 0
   * - ihp-final-4
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Bad inputs
----------

Each was run on ihp-final-4 and failed with exit 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``SCD`` of flop 100 of chain 2 wired to the output of flop 98
       (``--netlist``)
     - ``feeds the scan input of 2 flops``, ``451 scan flops are on no
       chain``, ``not simulated, a chain is missing``
   * - ``--sdf slow=`` a file that does not exist
     - ``SDF ... missing.sdf not found``
   * - ``--spef`` a file that does not exist
     - ``none.spef not found`` before any session
   * - the slow SDF without its 663 ``clkbuf_`` cells
     - ``the SDF has no delay for 663 cells and 0 pins of the shift cone``,
       not simulated
   * - the slow SDF with every delay 0
     - every chain mismatches (25 to 39 of 65) and every ``scan_out`` change
       comes 0.0000 ns after the edge against STA's 1.7 to 3.3 ns
   * - the slow SDF with the wrong cell type for ``clkbuf_0_clk``
     - ``SDF ERROR ... is not a sg13g2_buf_1``, ``simulation printed 1
       unexpected lines``
   * - the slow SDF with the clock wire of flop 200 of chain 3
       (``u_bmu.gen_level[12].u_square1.bmu2_high[7]$_SDFF_PP1_``) 2 ns
       longer
     - ``chain 3: 42 mismatches in 65 compared bits``, the other chains pass

What was not run or is not covered
----------------------------------

- Icarus checks no setup or hold time, so a capture that falls inside a
  flop's window is taken as clean. The margins stay with the sign-off's slack
  in shift mode.
- Conditional delays are left out. Where an arc also has a plain delay,
  OpenSTA's plain value is used, and no arc of either cone has conditional
  delays only.
- The flop on ``ring_clk`` in a ``clk`` chain was not run again with the new
  bench. It would need its SDF to match the rewired netlist.
- With ``shift.sdc`` as it is, OpenSTA in OpenROAD finds no hold path into
  569 of the 3,240 ``SI`` pins of asap7-final-2 at FF, because of the
  disabled clock gate arc above. Whether the sign-off's shift mode has the
  same gap was not checked.
- Only one IHP netlist with the zero-delay failure was at hand, and the
  counting of cells in the two clock paths describes it but does not predict
  it: ihp-final-4 has 14 pairs with the same difference and passes.

Final layouts
-------------

On the routed databases of asap7-final-3 and ihp-final-5 (the outline of the
frozen RTL), ``make signoff``'s command ``python3 scripts/scan_shift.py --kit
KIT --odb 6_final.odb`` passed every chain at both corners:

.. list-table::
   :header-rows: 1

   * - Kit
     - Chains
     - Mismatches
     - Clock to ``scan_out``, simulated against STA
     - Time
   * - ASAP7
     - 6 x 456, 451, 53
     - 0 of 65 bits per chain and corner
     - within 0.1 ps (0.41 to 0.57 ns slow, 0.19 to 0.28 ns fast)
     - 127 s
   * - IHP
     - 7 x 451, 53
     - 0 of 65 bits per chain and corner
     - within 0.1 ps (1.71 to 3.71 ns slow, 0.69 to 1.46 ns fast)
     - 96 s

