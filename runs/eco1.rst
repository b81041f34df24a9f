ECO 1: symmetric error clamp
============================

ECO 1 clamps the six output errors to -127 to 127 instead of -128 to 127
(interface, *Branch metric and errors*). On IHP it splits the load of the
ACS-loop XNOR that set the release's setup margin, and on ASAP7 one gate of
the ACS loop takes a faster threshold voltage in its own place, so that the
loop keeps the release's margin. It is made on the release
1.0 routed databases, which make still rebuilds bit for bit, and gives the
levels ``vd_asap7_eco1`` and ``vd_ihp_eco1`` of release 1.1. The RTL and
model changes are patches in ``eco/eco1``, applied to a copy in
``build/eco1/src``.

Steps
-----

``make asap7-eco1`` and ``make ihp-eco1`` run these steps, each with a
content stamp, after the release's final stage:

1. ``nets``: ``eco/eco1/find_nets.py`` walks the cone of the eight output
   registers of each error back to register outputs, simulates it with the
   Liberty functions over all 65,536 values of its 16 leaves, and finds the
   nets that equal the difference bits, the propagate terms (sample bit XOR
   level bit) and the reset-gated negative overflow. It then proposes the
   gates that force bit 0 and checks them against the new clamp on every
   leaf value, reset included.
2. ``before``: ``eco/eco1/timing.tcl`` times the release database in both
   modes at both corners with sign-off's extraction (the kit's rules, via
   resistances as sign-off sets them, IHP capacitance at +12% slow and -12%
   fast) and keeps the slow parasitics for the next step.
3. ``layout``: ``eco/eco1/layout.tcl`` removes the filler, runs
   ``acs_split.tcl`` (IHP ACS-loop clone) and ``clamp.tcl`` (the forcing
   gates), legalizes with every start cell locked and checks that none moved,
   removes the wires of the touched nets only, and routes incrementally. A
   net that the router names with DRT-1231 loses its wire too, and the
   router runs again. Filler is placed again at the end, and the step writes
   ``5_2_eco1_route.odb``.
4. ``repair``: ``eco/eco1/repair.tcl`` times the routed ECO database in
   function mode with sign-off's extraction and brings every endpoint at the
   slow corner to at least the kit's target: the release 1.0 figure of the
   ACS loop plus 1.7 ps for what sign-off's own timing may read differently
   (ASAP7 25.0 ps, IHP 0.0213 ns). It swaps combinational cells of the
   worst path to the next faster threshold voltage (RVT to LVT, LVT to
   SLVT), one swap a round, the one that raises the worst slack most, and
   refuses a swap that lowers the worst hold slack at the fast corner. The
   flavours share each cell's LEF apart from the implant layers, so no cell
   moves and no wire changes. The step fails if the target is not met
   within 40 swaps or no swap on the worst path helps. Extraction drops the
   wires' minimum-area patches from the database in memory, so a second
   session reads the routed database afresh, makes the listed swaps and
   writes ``5_route.odb``. IHP's kit has one flavour, so there the step
   only checks the target.
5. ``final``: the flow's final stage writes the database, the SPEF and the
   GDS into the flow variant ``eco1``.
6. ``after``: the same timing on the ECO database, and
   ``eco/eco1/rerouted.py``, which compares the routing of every net in the
   release and ECO DEF files.

The RTL patch was synthesized for each kit (``make asap7-eco1-synth``,
``make ihp-eco1-synth``), and that netlist is the ECO levels' synthesized
netlist for equivalence.

Finding the nets
----------------

Synthesis kept no name of the difference bits, so ``find_nets.py`` finds
them by function. Its log for one IHP output::

   u_shallow.out_error0: 87 gates; leaves on Q pins, stored inverted: none; D pins true
   u_shallow.out_error0: 7 gates (d7), floor ready at depth 16, bit-0 D pin from depth 22 to 23, worst D pin 22

On IHP every difference bit has a net. On ASAP7 no net equals d[7], and the
mid and deep cones keep no d[6], so the zero test of d[6:0] takes the
propagate term of bit 6 from a new XOR of the two register outputs, which
equals d[6] whenever the lower bits are zero. The forced bit is

   force = (not reset and negative overflow) or (d[8] and d[6:0] = 0 and not reset)

and the new bit-0 D input is the old one OR force, formed in one
``AO221x1`` (ASAP7) or ``a21o_1`` (IHP) after the old bit-0 logic. The zero
test is ready at depth 4 on ASAP7 and 5 on IHP from the leaves, well before
the old bit 0 (depth 11 to 13 and 18 to 22).

.. list-table:: Cells added
   :header-rows: 1

   * - Kit
     - Per output
     - Masters
     - Total
   * - ASAP7
     - 5 to 7
     - AO221x1, OR5x1, OR3x1, OR2x2, NOR2x1, NOR3x1, NAND2x1, NAND3x1,
       XOR2x1, INVx1 (all RVT)
     - 36
   * - IHP
     - 7
     - a21o_1, nand4_1, nand2_1, or3_1, nor3_1, nor4_1, inv_1, and the
       ACS clone xnor2_1
     - 43

Placement of the new cells
--------------------------

The first IHP try started every new cell on the origin of its bit-0
register. The propagate and difference nets then reached across the tap to
the register, and their drivers, which start the subtract chain, took up to
62 fF where they had 8 to 14 fF. The error stage grew to 4.622 ns and broke
the stage balance::

   error              57    4.622    0.374  u_sample_line.sample_line[205]$_DFF_P_ -> u_mid.out_error0[6]$_SDFF_PN0_
   spread 1.399 (error 4.622 - rebuild 3.223), limit 0.893 (15% of 5.952)
   FAIL spread 1.399 exceeds 0.893

Each new cell now starts at the mean of the cells that it connects to (the
drivers of its inputs and the loads of its output, new cells included,
settled over 20 sweeps), so the early nets keep short stubs and the long
wires fall on the new nets, whose values are ready early. The error stage
measured 3.843 ns on that try, and 3.920 ns on the final ECO database (spread 0.697 ns).

IHP ACS loop
------------

``acs_split.tcl`` takes every XOR or XNOR that reaches an ACS decision
register through other gates, 529 on IHP, and splits the output of those
that are loaded (over 50 fF or 600 ps of slew), critical (under 300 ps of
slack) and gain more than 150 ps on a drive-times-load estimate that counts
the cost on the input drivers. Only the gate on the release's worst path
qualified::

   acs_split: _37539_ (sg13g2_xnor2_1, 76.0 fF, 1028 ps, slack 20 ps) keeps place8117/A, clone acs_clone_37539 at (490.08, 336.42) takes _37722_/A place8118/A and gains about 562 ps
   acs_split: _29352_ (49.0 fF, 654 ps, slack 207 ps) left as it is, a clone would gain 12 ps
   acs_split: _29763_ (50.5 fF, 673 ps, slack 229 ps) left as it is, a clone would gain 21 ps

The clone sits beside the two loads that it takes, 90 um north of the
gate. repair_timing is not run, so the rebuffering that stopped the release
ECO round (RSZ-0075, RSZ-0074) does not come up. The clone's output net is
marked dont_touch. The loop's worst path at the slow corner went from
+0.0196 ns (through ``_37539_``) to +0.147 ns, and the new worst path
does not pass the XNOR or its clone. On ASAP7 the same query finds 389
compare gates, none loaded above 12.9 fF, and changes nothing.

Routing
-------

The router first reads the release database with markers of its own: a run
that removed only the filler and changed nothing (IHP) still started its
first pass with 78 Metal1 and Metal2 spacing markers and ended clean after
rerouting nets near them. The incremental route therefore changes some nets
that the ECO did not touch, clock nets among them, and ``rerouted.py``
counts every net whose wiring differs from the release.

On IHP the incremental route closed in five passes (339, 204, 194, 1 and 0
markers, 10 minutes on 5 threads). On ASAP7 it did not close:

- asap7-eco1-1 (clamp cells on the registers' origins) stopped ten minutes
  into the router's third pass::

     [ERROR DRT-1231] Pin u_shadow.level_table_bmu\[2\]$_DFF_P_/D does not have access point

  on net ``_04396_``, which the ECO did not touch and no new cell is near.
- asap7-eco1-2 (cells at the mean of their neighbours) met the same stop,
  removed the wire of ``_04396_`` as the script does for a net that the
  router names, and routed again. That second round ended with 95 markers
  (M1 spacing 25, M2 spacing 55, M2 end-of-line 11, M2 shorts 4) that stayed
  from its fourth pass to its 64th, with no time spent on them. Most lie
  between clock nets with their non-default rule and the rails, and two of
  the shorts are on new clamp nets (``eco1_u_shallow_out_error1_zero3``
  against ``clknet_leaf_53_clk_regs``, ``eco1_u_deep_out_error0_zero5``
  against ``_00915_``). The run took 75 minutes of routing.
- asap7-eco1-3 therefore removes the wire of every signal net and routes
  them all again on their kept guides, as the release's own route did.
  Every endpoint is then timed in both modes at both corners with sign-off's
  extraction, and the whole sign-off checks hold, slew and port skew again.
  ``eco/eco1/asap7.reroute`` still names ``_04396_``, which a full route
  covers anyway.

IHP fanout
----------

The first whole sign-off of the IHP ECO database (ihp-eco1-3) failed only
its fanout items and the committed views, which did not exist yet::

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst place8682/X 16 (at most 8), place8681/X 11 (at most 8)

The clamp's reset inputs had gone to the two local copies of the core reset
that ``find_nets.py`` found in the cones, which already drove 8 and 7 loads.
``clamp.tcl`` now moves new loads that push an existing net past the kit's
limit to a buffer fed from the nearest net up its buffer chain that has
room: the four on ``net8680`` to a buffer on that net (8 loads), the eight
on ``net8681`` to a buffer on ``_05146_``, the inverter output that feeds
both copies (8 loads). That run is ihp-eco1-4, with 45 new cells.

ASAP7 ACS loop
--------------

The full route redrew every wire of the release placement, and the ACS loop
came out at +20.7 ps (asap7-eco1-3), 2.6 ps short of release 1.0's
+23.3 ps. Its worst path ends in an OR3x1 (LVT) that drives 11.9 fF of wire
to its register at 152 ps of slew. One endpoint was under 25 ps and three
under 30 ps. The repair step on that database (asap7-eco1-4), and the same
step in the clean clone on the database that its layout step rebuilt::

   start: setup WNS slow 20.6695, hold WNS fast 11.9679, target 25.0
   endpoints below the target: 1
     20.6695 u_acs.gen_state[6].u_state.acs_metric[3]$_DFF_P_/D
   swap _46086_ OR3x1_ASAP7_75t_L -> OR3x1_ASAP7_75t_SL: setup WNS slow 27.1094, hold WNS fast 11.9679
   end: setup WNS slow 27.1094, hold WNS fast 11.9679
   cells resized: 1

The loop is now set by ``gen_state[3].acs_metric[3]`` to
``gen_state[2].acs_metric[7]`` at +27.1 ps, the release's own worst path.
The DEF of the repaired database differs from the routed one only in the
master of ``_46086_``, at the same place. The step was seen to fail: with
no swap allowed on the same database it stops with::

   eco1 repair: 0 swaps made and the worst setup slack is 20.6694662212475, under 25

and on the IHP ECO database with a target of 0.2 ns, where the kit has no
other flavour::

   eco1 repair: no swap on the worst path raises the worst setup slack 0.14108314915658018 toward 0.2

The step's first run in the clean clone (commit ded9035) wrote the
database from the session that had extracted it, and extraction drops the
wires' minimum-area patches. The whole sign-off of vd_ihp_eco1 on it failed
routing, DRC and one goal::

   fail rules/Min_Area/Metal2: 8456 in build/signoff/vd_ihp_eco1/routing/violations.txt
   fail rule/M2.d: 25080 of 'Min. Metal2 area (µm²) = 0.144'
   fail nets_rerouted: 20718 (at most 213)

The ASAP7 chain was stopped before its sign-off. The step now finds the
swaps in one session and makes them in a second that reads the routed
database afresh (commit 6cfde0f).

Results
-------

.. list-table:: IHP (ns), release 1.0 (ihp-final-5) and ECO 1 (ihp-eco1-4, rebuilt alike in ihp-release-1.1-r2)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - cells added, nets touched, nets rerouted
     - 
     - 45, 111 (66 with wires), 213 (45 new, 168 changed)
   * - func setup, slow / fast
     - +0.0196 / +2.164
     - +0.1411 / +2.162
   * - func hold, slow / fast
     - +0.273 / +0.0687
     - +0.277 / +0.0678
   * - shift setup, slow / fast
     - +4.434 / +5.429
     - +4.434 / +5.429
   * - shift hold, slow / fast
     - +0.273 / +0.0687
     - +0.277 / +0.0678
   * - ACS loop, slow
     - +0.0196
     - +0.1411
   * - bit-0 error registers, setup slow / hold fast
     - +1.770 / +0.313
     - +1.141 / +0.334
   * - stage balance: error stage, spread (limit 0.893)
     - 3.381, 0.473 (finder 1 3.696)
     - 3.874, 0.651 (error 3.874)

The timing rows are ``eco/eco1/timing.tcl`` at sign-off's extraction. On
the release database they match the sign-off to within 3 ps.

.. list-table:: ASAP7 (ps), release 1.0 (asap7-final-4), ECO 1 routed (asap7-eco1-3) and repaired (asap7-release-1.1-r2)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1 routed
     - ECO 1 repaired
   * - cells added, nets touched, nets rerouted
     - 
     - 36, 26,900 (every signal net), 13,733 (36 new, 13,697 with other wiring)
     - the same, and 1 cell to a faster threshold voltage in its place
   * - func setup, slow / fast
     - +23.3 / +334.4
     - +20.7 / +334.2
     - +27.1 / +334.2
   * - func hold, slow / fast
     - +32.9 / +12.0
     - +34.2 / +12.0
     - +34.2 / +12.0
   * - shift setup, slow / fast
     - +602.9 / +782.3
     - +601.9 / +781.3
     - +601.9 / +781.3
   * - shift hold, slow / fast
     - +33.2 / +10.8
     - +33.0 / +10.6
     - +33.0 / +10.6
   * - ACS loop, slow
     - +23.3, ``gen_state[3].acs_metric[3]`` to ``gen_state[2].acs_metric[7]``
     - +20.7, ``gen_state[0].acs_metric[4]`` to ``gen_state[6].acs_metric[3]``
     - +27.1, ``gen_state[3].acs_metric[3]`` to ``gen_state[2].acs_metric[7]``
   * - bit-0 error registers, setup slow / hold fast
     - +225.8 / +37.1
     - +175.3 / +59.3
     - +175.3 / +59.3
   * - stage balance: spread (limit 150)
     - 83.9
     - 66.4 (BMU 3 762.5, BMU 2 696.0; error 730.1)
     - 66.4 (the same stages; ACS loop 872.4 with 27.1 of slack)

The full route redrew every wire of the release placement, and the ACS loop
came out 2.6 ps short of the release's +23.3 ps: its new worst path ends in
an OR3x1 that drives 11.9 fF of wire to its register. The router kept 13,167
nets exactly as they were. The repair step swapped that OR3x1 from LVT to
SLVT in its place, and the loop is back on the release's own worst path with
+27.1 ps. In the clean clone the ECO layout step rebuilt the routed database
bit-identical (sha1) to asap7-eco1-3's, and the repair made the same swap.

.. list-table:: Whole sign-off, release 1.0 and ECO 1
   :header-rows: 1

   * - Figure
     - vd_asap7 (asap7-final-4)
     - vd_asap7_eco1 (asap7-release-1.1-r2)
     - vd_ihp (ihp-final-5)
     - vd_ihp_eco1 (ihp-release-1.1-r2)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks), and in ``--release`` (30 checks, record 21 of 21)
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks), and in ``--release`` (31 checks, record 21 of 21)
   * - setup, worst of both modes (slow)
     - +23.3 ps
     - +27.1 ps (ACS loop; +20.7 ps before the repair step)
     - +0.0196 ns
     - +0.141 ns
   * - hold, worst of both modes (fast)
     - +12.0 ps
     - +12.0 ps
     - +0.0715 ns
     - +0.0706 ns
   * - port skew (limit)
     - 30.4 ps (50)
     - 30.8 ps
     - 115 ps (300)
     - 120 ps (300)
   * - static IR drop, worst rail (limit)
     - 1.63% (2%)
     - VDD 0.88%, VSS 1.63% (bumps)
     - 0.84% (3%)
     - 0.84% (3%)
   * - power, workload at typical
     - 14.63 mW
     - 14.6 mW
     - 65.62 mW
     - 65.68 mW
   * - DRC, LVS
     - clean (stock classes not judged), no deck
     - clean (258 rules; no LVS deck, metal traced)
     - clean
     - clean, 862 rules
   * - equivalence with the patched RTL, resynthesized
     - 
     - 3,240 of 3,240 registers, 58 of 58 outputs
     - 
     - 3,210 of 3,210 registers, 58 of 58 outputs
   * - frozen: cells moved, removed, resized, added; nets rerouted
     - 
     - 0, 0, 1 (goal 1), 36; 12,702
     - 
     - 0, 0, 0, 45; 209
   * - mutants, coverage
     - 30/30, 20/20; 100%
     - 30 of 30, 20 of 20
     - 30/30, 19/20; 100%
     - 30/30, 19/20; 100%

The project's checks on ihp-eco1-4 all passed: floorplan and scan check,
stage balance (0.651 ns), scan shift with SDF at slow and fast (8 chains,
0 mismatches) and the four-state reset simulation of the patched RTL on both
kits. In the clone at 6cfde0f they passed again on both repaired databases,
with the SLVT share of ASAP7 (0.2%).

What failed or was not checked
------------------------------

- ihp-eco1-1 put the error stage at 4.622 ns against the bound of 4.116 ns
  (above), with every new cell started on its register.
- ihp-eco1-2 stopped the sign-off in its netlist step, because yosys
  refused ``eco1_u_deep_out_error0_d_pin_new6`` as both a cell and a net.
  New cells are now named after their net with ``_cell`` added.
- ihp-eco1-3 failed the fanout items (above) and the committed views,
  which did not exist yet. Its other 28 checks passed.
- asap7-eco1-1 and asap7-eco1-2 did not route (above). Run 2 also stopped
  after routing, because its main script was edited on disk while it ran,
  and the tool reads its main script as it goes.
- The first whole runs of release 1.1 (asap7-release-1.1, ihp-release-1.1)
  passed, but ASAP7 kept +20.7 ps on the ACS loop, 2.6 ps under release 1.0,
  and missed the ECO's own target of at least +23.3 ps. The repair step
  (asap7-eco1-4) closed it, and release 1.1 is now made with that step
  (asap7-release-1.1-r2, ihp-release-1.1-r2).
- The repair step's first clean-clone run (ihp-eco1-5) wrote a database
  without the wires' minimum-area patches (above).
- The repair step swaps threshold voltages only. It has no sizing or
  buffering, which would change footprints or wires; on a kit with one
  flavour (IHP) it can only check its target.
- The router's own markers on the IHP release database (78 in a run with no
  edit) were located and classified after release 1.1 (below). None breaks
  a rule of the kit.
- On IHP the working build's ECO database and the clean clone's differ in a
  few wires. Their timing agrees to 0.1 ps and their models to 0.05 ps,
  so the committed models are the clone's. On ASAP7 the clone's is the only
  full-route ECO database.

Router markers on the IHP release 1.0 database
----------------------------------------------

When the detailed router starts on the release 1.0 database with nothing
changed, its first pass reports 78 spacing markers. We located them on a
copy of ``build/ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb`` and
measured each one in the release GDS. Every marker lies over a clock
buffer (73 over ``sg13g2_buf_16``, 5 over the clock gates ``sg13g2_slgcp_1``)
and names one of the 41 clock nets that carry a non-default rule from the
clock tree step (``CTS_NDR_0`` to ``CTS_NDR_12``, default width, spacing
0.36 um on Metal1 and 0.42 um on Metal2). The router's first pass::

   [INFO DRT-0199]   Number of violations = 78.
   Viol/Layer      Metal1 Metal2
   Metal Spacing       58     20

None of them breaks a rule of the kit. The gaps are 0.18 to 0.30 um on
Metal1 and 0.275 to 0.28 um on Metal2, so they meet M1.b (0.18 um) and M2.b
(0.21 um) of the SG13G2 Layout Rules, sections 5.16 Metal1 and 5.17
Metal(n=2-5). The wide-metal rules M1.e (0.22 um beside a line wider than
0.30 um over more than 1.0 um) and M2.e (0.24 um, 0.39 um) do not apply at
any marker. The markers break only the clock nets' own rule, which the kit's
deck has no way of knowing, so the deck is right to pass them.

Cause
~~~~~

Where the release route brings a rule net into a pin, it draws the last
segments at default width and spacing and writes them with the ``TAPER``
keyword. Every marker lies within 0.9 um of such a segment of its clock net.
When the router reads the database back it holds those segments to the
rule's spacing. Three runs show this:

- The first pass leaves the geometry of all 41 rule nets as it was, but the
  DEF that it writes has lost every ``TAPER`` keyword on them
  (``taper_first_pass.txt``).
- With the rule removed from the 41 nets before the route, the same pass
  reports ``Number of violations = 0``.
- ``drt::check_drc`` over the whole die reports no marker, with the filler
  in place or removed. The full-die checker does not hold these shapes to
  the rule's spacing.

.. list-table:: Markers of the release 1.0 database, router's first pass
   :header-rows: 1

   * - Class
     - Count
     - Router rule
     - Layer
     - Example place (um)
     - Nets and cells
     - Gap (um)
     - Verdict
   * - Clock via to supply
     - 56
     - Metal Spacing, 0.36 um
     - Metal1
     - (110.57, 737.94)
     - 27 rule nets against VDD (39) or VSS (17), at Via1 landings on
       ``sg13g2_buf_16`` and ``sg13g2_slgcp_1`` pins
     - 0.18 to 0.30
     - router only, meets M1.b and M1.e
   * - Clock via to cell pin
     - 2
     - Metal Spacing, 0.36 um
     - Metal1
     - (979.33, 43.98)
     - ``clknet_0_u_mid.out_clk`` against the output pin of
       ``clkbuf_2_1__f_u_mid.out_clk``
     - 0.25 to 0.30
     - router only, meets M1.b
   * - Clock wire to signal wire
     - 14
     - Metal Spacing, 0.42 um
     - Metal2
     - (326.64, 648.06)
     - ``clknet_0_u_shadow.level_previous_clk``, ``clknet_0_u_deep.out_clk``
       and ``clknet_1_1_2_clk_regs`` against ``net2536``, ``net2523``,
       ``_15996_``, ``_23923_``, ``_24861_`` and
       ``clknet_5_30__leaf_u_shadow.level_previous_clk`` on the next track
     - 0.275 to 0.28
     - router only, meets M2.b and M2.e
   * - Notch in one clock net
     - 6
     - Metal Spacing, 0.42 um
     - Metal2
     - (121.20, 739.18)
     - ``ring_clk_regs``, ``clknet_0_u_ring.ring_holding_clk``,
       ``clknet_0_u_shadow.level_previous_clk`` (3),
       ``clknet_2_2_1_clk_regs``, between a Via1 pad and its own wire
     - 0.28
     - router only, meets M2.b

The gap is the smallest gap of that layer that touches the marker's box in
the GDS. Where it is 0.18 um, it lies inside the buffer's own layout,
between a supply finger and the clock pin. Every marker with its place,
nets, gap and distance to the nearest ``TAPER`` point is in
``markers_release_1.0.tsv``, and the router's report is ``route_iter0.rpt``.

How ECO 1 met them
~~~~~~~~~~~~~~~~~~

The ECO's incremental route (``5_eco1.log`` of the current build) kept 58
Metal1 markers, as many as the release database shows, through its first
three passes and cleared them in the fourth::

   [INFO DRT-0199]   Number of violations = 383.
   Metal Spacing       58     49      2      0      0
   ...
   [INFO DRT-0199]   Number of violations = 193.
   Metal Spacing       58     40      0      0
   [INFO DRT-0199]   Number of violations = 1.

It did so by rerouting the rule nets at the markers and their neighbours.
Of the 166 nets whose DEF routing differs between release 1.0 and 1.1, 153
have new geometry and 13 differ only in the ``TAPER`` keyword, all 13 of
them rule nets. Of the 29 rule nets named in the markers, 27 have new
geometry, ``delaynet_5_clk`` differs only in the keyword and ``clk_regs``
came out as it was. The six signal nets beside the Metal2 markers all have
new geometry.

The release 1.1 database, read back the same way, gives 46 markers of the
same classes (30 clock via to supply, 15 clock wire to signal wire and 1
notch), all at ``TAPER`` segments and all within the kit's spacing
(``markers_release_1.1.tsv``)::

   [INFO DRT-0199]   Number of violations = 46.
   Viol/Layer      Metal1 Metal2
   Metal Spacing       30     16

An incremental route on release 1.1 will therefore again reroute clock nets
that its edits do not touch.

Commands
~~~~~~~~

The scripts are in ``eco/eco1/markers``. From a work folder ``build/ihp_markers``, with
OpenROAD 26Q2 and the KLayout Python module of ``$PYTHON_EXE``
(``M=../../eco/eco1/markers``)::

   M=../../eco/eco1/markers
   cp ../ihp/results/ihp-sg13g2/vd_ihp/base/6_final.odb release_1.0.odb
   MARKER_ODB=release_1.0.odb MARKER_FILLER=keep MARKER_REPORT=drc_with_filler.rpt \
     openroad -no_init -threads 3 -exit $M/check.tcl > check_with_filler.log
   MARKER_ODB=release_1.0.odb MARKER_FILLER=remove MARKER_REPORT=drc_without_filler.rpt \
     openroad -no_init -threads 3 -exit $M/check.tcl > check_without_filler.log

   cp release_1.0.odb /tmp/route_copy.odb
   MARKER_ODB=/tmp/route_copy.odb MARKER_REPORT=$PWD/route_iter0.rpt MARKER_NDR=keep \
     MARKER_DEF=/tmp/route_iter0.def openroad -no_init -threads 3 -exit $M/route_no_edit.tcl > route_iter0.log
   mv /tmp/route_iter0.def first_pass.def
   cp release_1.0.odb /tmp/route_copy.odb
   MARKER_ODB=/tmp/route_copy.odb MARKER_REPORT=$PWD/route_iter0_no_ndr.rpt MARKER_NDR=drop MARKER_DEF= \
     openroad -no_init -threads 3 -exit $M/route_no_edit.tcl > route_iter0_no_ndr.log
   cp ../ihp/results/ihp-sg13g2/vd_ihp/eco1/6_final.odb /tmp/eco1_copy.odb
   MARKER_ODB=/tmp/eco1_copy.odb MARKER_REPORT=$PWD/route_iter0_release_1.1.rpt MARKER_NDR=keep MARKER_DEF= \
     openroad -no_init -threads 3 -exit $M/route_no_edit.tcl > route_iter0_release_1.1.log

   MARKER_ODB=release_1.0.odb MARKER_LIST=ndr_nets.txt openroad -no_init -threads 3 -exit $M/ndr_nets.tcl > ndr_nets.log
   sort -o ndr_nets.txt ndr_nets.txt
   G=../ihp/results/ihp-sg13g2/vd_ihp
   $PYTHON_EXE $M/measure.py $G/base/6_final.gds route_iter0.rpt $G/base/6_final.def ndr_nets.txt > markers_release_1.0.tsv
   $PYTHON_EXE $M/measure.py $G/eco1/6_final.gds route_iter0_release_1.1.rpt $G/eco1/6_final.def ndr_nets.txt > markers_release_1.1.tsv
   python3 $M/taper.py $G/base/6_final.def first_pass.def ndr_nets.txt > taper_first_pass.txt
   python3 $M/taper.py $G/base/6_final.def $G/eco1/6_final.def ndr_nets.txt > taper_release_1.1.txt

``route_no_edit.tcl`` repeats the ECO's route (filler removed, global route
started and ended incrementally, ``detailed_route -or_seed 1``) with no
edit and ``-droute_end_iter 0``, which runs the first pass only. The
OpenROAD build has no ``check_drc`` command at top level, so ``check.tcl``
calls ``drt::check_drc``. A test shape of VSS placed 0.10 um from a Metal2
wire was reported by it as ``Metal Spacing`` (in a scratch copy, not kept).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The first pass is the router's own view and may rewrite wires. Here it
  kept every wire's geometry but dropped the ``TAPER`` keyword of the 41
  rule nets, on the scratch copy only.
- The route was run without the ECO's Liberty, SDC and parasitics setup,
  which the detailed router does not read.
- That the router drops the taper when it reads a database back is read
  from the DEF it writes and from the run without the rule. The router's
  source was not read.
- The kit's deck was not run again on the marker windows. The spacing
  rules M1.b, M1.e, M2.b and M2.e were measured at each marker as the deck
  writes them, and sign-off's DRC passed ``vd_ihp`` and ``vd_ihp_eco1`` as
  a whole. The
  45-degree rules, enclosure and minimum area were not measured at the
  markers.
- The markers' effect on timing was not estimated. Sign-off extracts the
  wires as drawn, so the coupling at the tapers is in its timing.
- The ECO log of the rebuild on the current machine (run ihp-release-1.1-r3)
  gives 383, 195, 193, 1 and 0 markers over the five passes, where the
  routing section above quotes 339, 204, 194, 1 and 0 from the earlier
  build. Both end clean with the same 209 nets counted rerouted.
