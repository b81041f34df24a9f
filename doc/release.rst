Release 1.3
===========

Release 1.3 is ``vd_ihp_lp``, the IHP build at lower power for the tape
ASIC, which carries sixteen instances, one per track. It has release 1.1's
function (the frozen RTL with ECO 1's clamp patch), its latency in clocks,
clocks, modes, uncertainties and port budgets, and its outline, pins, pin
order, supply pins and the parent's feed points. It was implemented afresh
from that RTL through the release's IHP flow with the settings of
``flow/ihp/lp.mk``. Releases 1.0, 1.1 and 1.2 are unchanged, and ``make
signoff`` builds them as before and the level beside them.

**Release 1.3 misses the stage balance** (1.056 ns against 0.893 ns, which
the sign-off command does not check), so it is not signed off against the
requirements although ``signoff run`` passes it; see the known limitations.

The change
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - Clock tree
     - 693 ``sg13g2_buf_16``, 174 dummy loads
     - 384 ``sg13g2_buf_4`` at the sink clusters, 313 ``sg13g2_buf_8``, no
       dummy loads (``flow/ihp/lp_settings.mk``)
   * - ACS loop
     - ECO 1's clone of the loaded compare XNOR
     - the same query before global routing; it found no gate to clone
   * - Last repairs
     - ECO 1's repair step
     - ECO round on the routed database at sign-off's extraction, scan
       enable held low, setup margin 0.15 ns, incremental route
       (``flow/ihp/lp_eco.mk``, ``lp_eco_pre.tcl``)
   * - Power at typical, workload
     - 65.68 mW
     - 53.60 mW (leakage 6.3 uW)

Sign-off
--------

Run ihp-lp-2 gave SIGNOFF PASS in a whole ``signoff run --record`` (30
checks): power 53.60 mW against the 59.0 mW goal, setup +0.167 ns at slow
(the ACS loop), hold +0.080 ns at fast, port-register skew 156 ps (limit
300 ps), IR VDD 0.69% and VSS 0.65% at the parent's feed points, the frozen
check against release 1.1's routed database (0 changes to pins, pin order
and outline), equivalence with the synthesized patched RTL, DRC and LVS
clean. The project's checks on the routed database: floorplan and scan
check, scan shift with SDF at slow and fast and the reset simulation pass;
the stage balance fails. The record is *IHP power recovery*.

The release runs were made in a clean clone of f3c2193 with an empty
build folder, pulled to b856c6a (no build input changed): ``make signoff``
passed 42 of 43 steps (the stage balance of vd_ihp_lp failed) with
``runs/signoff.csv`` unchanged and every routed database equal to the
working build's, and after ``make views``, ``signoff run --release`` gave
SIGNOFF PASS on all six levels: vd_asap7 (29 checks), vd_ihp (30),
vd_asap7_eco1 (30), vd_ihp_eco1 (31), vd_asap7_1g2 (30) and vd_ihp_lp (31,
the record check included). Release 1.3 is built from the build inputs of
b856c6a.

Views
-----

``make views`` builds the level's views into ``build/views/lp/ihp``: GDS,
LEF, Liberty at slow and fast, netlist, SPEF and both SDCs. The models are
committed in ``views/lp/ihp``. The LEF equals release 1.0's byte for byte,
and ``make views-check`` passes on the level's models (within 1.1 ps of the
flat block).

Known limitations
-----------------

- Stage balance missed: error stage 3.973 ns, select stage 2.917 ns, a
  spread of 1.056 ns against 0.893 ns. The cause is a long wire between the
  deep tap and the sample line, which lies in two pieces across the die;
  the fix would be a placement guide, not tried. The miss stands in
  ``signoff/pending`` as ``stage_balance_ihp_lp``.
- The mean ``clk`` arrival at slow is 0.102 ns later than release 1.1's and
  ``ring_clk``'s 0.137 ns earlier; the integration notes list both.
- More endpoints lie within 0.5 ns of the period than on release 1.1 (110
  against 49).
- IHP density is not checked. The models are functional-mode only.

Release 1.2
===========

Release 1.2 is the 1.2 GHz ASAP7 grade, ``vd_asap7_1g2``, for the nearline
drive whose channel runs at 2.4 Gb/s. It has release 1.1's function, the
frozen RTL with ECO 1's clamp patch, and its latency in clocks (13, 19 and
41), its outline, pins, pin order and the parent's feed points. It was
implemented afresh from that RTL through the release's flow, with the grade
settings of ``flow/asap7/grade_1g2.mk``. Releases 1.0 and 1.1 are unchanged,
and ``make signoff`` builds them as before and the grade beside them.

The change
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Core clock in ``func``
     - 1.0 ns
     - 0.828 ns (limit 0.833 ns)
   * - ACS loop cells
     - RVT and LVT, one SLVT gate
     - add-compare-select in SLVT from synthesis on (6,668 gates)
   * - Grid
     - ``pdn.tcl``
     - ``grid_1g2.tcl``: M8 shifted under the VSS bumps, M7 at 5.4 um, edge
       straps on M5 and M6; M9 and the supply pins unchanged
   * - Repairs from the clock tree on
     - setup margin 0
     - setup margin 25 ps
   * - Bench cases
     - ``tests/cases/asap7``, ``asap7_ratio4``, ``eco1/asap7``
     - ``tests/cases/asap7_1g2`` (828 ps, 10 ns ring) and
       ``asap7_1g2_ratio4`` (828 ps, 3,312 ps)

Sign-off
--------

Run asap7-1g2-2 gave SIGNOFF PASS in a whole ``signoff run --record``
(29 checks): setup +17.6 ps at SS, hold +7.3 ps at FF, port-register skew
22.8 ps (limit 41.4 ps), IR VDD 1.12% and VSS 1.16% at the parent's feed
points, 18.39 mW at TT with the workload (limit 19 mW, leakage 0.080 mW),
SLVT 24.1% (limit 28%), the frozen check against release 1.1's routed
database and equivalence with the synthesized patched RTL. The project's
checks passed on the routed database (floorplan and scan, stage balance
58.1 ps against 124.2 ps, scan shift with SDF at SS and FF, SLVT share,
four-state reset simulation). The record is *1.2 GHz ASAP7 grade*.

The release runs were made from clean checkouts with empty build folders.
In asap7-release-1.2 (a clone of 1371f04 pulled to f871b27) and again in
asap7-release-1.2-r2 (a checkout of f871b27 on a new machine), ``make
signoff`` passed 36 of 36 steps with ``runs/signoff.csv`` unchanged, and
after ``make views``, ``signoff run --release`` gave SIGNOFF PASS on all
five levels: vd_asap7 (29 checks), vd_ihp (30), vd_asap7_eco1 (30),
vd_ihp_eco1 (31) and vd_asap7_1g2 (30, the record check included). Release
1.2 is built from the build inputs of f871b27.

Views
-----

``make views`` builds the grade's views into ``build/views/1g2/asap7``: GDS,
LEF, Liberty at SS and FF with their early twins, netlist, SPEF and both
SDCs with the period written in as 828 ps. The models are committed in
``views/1g2/asap7``. The LEF equals release 1.0's byte for byte, so the grade
has no abstract of its own, and ``make views-check`` passes on the grade's
models (within 1.2 ps of the flat block).

Known limitations
-----------------

- Hold at FF is +7.3 ps, on a scan input, against release 1.1's +12.0 ps.
- The grade's ECO round routes incrementally and fails on any router marker
  left. In the first attempt that route left 148 markers whose cause was not
  found. The released grade needed no ECO repair.
- ASAP7 DRC runs on 36 of 98 windows with the stock-block classes not
  judged, and ASAP7 has no LVS deck. The models are functional-mode only.

Release 1.1
===========

Release 1.1 is ECO 1 on the release 1.0 databases of both kits
(``vd_asap7_eco1`` and ``vd_ihp_eco1``). The six output errors are clamped
to -127 to 127 eighths instead of -128 to 127, so the code ``1000_0000``
becomes ``1000_0001`` (interface, *Branch metric and errors*). On IHP the
XNOR on the ACS loop's worst path is cloned to split its load, and on ASAP7
one OR3x1 of the ACS loop takes SLVT in place of LVT in its own place, so
that the loop keeps release 1.0's margin. Ports,
pins, outline, latency and throughput are those of release 1.0, and every
release 1.0 cell keeps its place. The RTL and model changes are patches in
``eco/eco1``, which make applies to a copy, so ``rtl/`` and the release 1.0
flow are unchanged and ``make signoff`` still rebuilds release 1.0 bit for
bit before it makes the ECO. Its build inputs are those of commit 6cfde0f; the commits after it up to the release change only the sign-off record, pictures and documents.

The first release 1.1 run was made in a fresh clone with the locked limits
beside it and nothing in ``build/``. Release 1.0 was rebuilt there from the
RTL (both final databases bit-identical to asap7-final-4 and ihp-final-5),
and then the four chains of ``make signoff`` ran, each kit's pair side by
side as its release database was ready (``make -j2 -k signoff-asap7
signoff-asap7-eco1``, then the IHP pair): the views, the whole ``signoff
run --record`` of every level and the project's checks on all four
databases. A first IHP build in the clone was thrown away after two make
runs had worked on it at once. That run left the ASAP7 ACS loop at +20.7 ps,
under release 1.0's +23.3 ps.

The ECO then gained its repair step, and the same clone was pulled to
commit 6cfde0f. The two ECO chains of ``make signoff`` ran again, side by
side, with release 1.0's own chains left out as unchanged (``make -k
-o signoff-final-asap7 signoff-asap7-eco1``, and the same for IHP): make
reran only the steps whose inputs' content had changed (the ECO's timing,
layout, repair and final steps, the views, the whole sign-off and the
project's checks). Both ECO layouts came out as in the first run, the ASAP7
routed database bit-identical. The committed models equal the ones built
there (``rebuilt``: 0 entries differ). ``signoff run --release`` then ran on
both ECO levels.

The change
----------

- ``eco/eco1/rtl.patch``: bit 0 of each error is forced for a difference of
  -128 or less, formed beside the saturation from the difference.
- ``eco/eco1/model.patch``: the model clamps at -127, and the ``extremes``
  case gains pairs at exactly -128 and below on all six outputs
  (``tests/cases/eco1``). They fail on release 1.0 and pass on the patched
  RTL (test plan, *Error clamp of ECO 1*).
- Layout (``make asap7-eco1``, ``make ihp-eco1``): a script on each release database
  finds the difference nets of the six bit-0 registers by function, adds
  the forcing gates in free sites beside them (36 cells on ASAP7, 42 on
  IHP, plus the IHP ACS clone and two fanout buffers), moves and removes no
  release cell, and routes: the touched nets only on IHP, every signal net
  on ASAP7, whose incremental route left markers that the router stopped
  working on.
- Repair (``eco/eco1/repair.tcl``, a step of the same targets): every
  function-mode endpoint at the slow corner must reach the release 1.0
  ACS-loop figure plus 1.7 ps, by threshold-voltage swaps that keep each
  cell's place and footprint. On ASAP7 one swap (``_46086_``, OR3x1 LVT to
  SLVT) took the loop from +20.7 to +27.1 ps; IHP needed none.
  The run record *ECO 1: symmetric error clamp* (``runs/eco1.rst``) gives
  the steps, the tool's lines and the before-and-after figures.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vd_asap7_eco1: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS vd_ihp_eco1: 31 passed; not applicable: macros, levels, faults

Both ``--release`` runs (at 35a8b1a, on the databases of 6cfde0f) include
the frozen check against the release 1.0 database, equivalence with the
resynthesized patched RTL, the committed views (with the release 1.0 LEF)
and the record check (21 of 21 figures each). In the second run the whole
runs gave SIGNOFF PASS on vd_asap7_eco1 (29 checks) and vd_ihp_eco1 (30
checks); in the first, ``make signoff`` had passed on release 1.0 and on both
ECO levels (vd_asap7_eco1 after its models were committed). The project's
checks passed on both repaired ECO databases: floorplan and scan check,
stage balance, scan shift with SDF at slow and fast (8 chains each, 0
mismatches), SLVT share (ASAP7, 0.2%) and the four-state reset simulation
of the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - vd_asap7_eco1
     - vd_ihp_eco1
   * - setup, slow corner (worst of both modes); release 1.0
     - +27.1 ps (ACS loop); +23.3 ps
     - +0.141 ns (ACS loop); +0.0196 ns
   * - hold, fast corner
     - +12.0 ps
     - +0.0706 ns
   * - port skew (limit)
     - 30.8 ps (50)
     - 120 ps (300)
   * - static IR drop, worst rail (limit)
     - 1.63% on VSS (2%)
     - 0.84% on VDD (3%)
   * - power, workload at typical
     - 14.64 mW
     - 65.68 mW
   * - cells added; nets rerouted (sign-off count)
     - 36; 12,702 (every signal net routed again)
     - 45; 209 (45 new)
   * - cells moved, removed, resized
     - 0, 0, 1 (threshold voltage)
     - 0, 0, 0
   * - stage balance spread (limit)
     - 66.4 ps (150)
     - 0.651 ns (0.893)
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20

Views of release 1.1
--------------------

``make views`` builds them into ``build/views/eco1/KIT`` with the same
commands as release 1.0. In the clone, in both runs, ``make views-check-eco1`` read the
LEF back into a parent with a neighbour in the notch (0 overlaps, 95 pins
on their sides) and compared the models with the flat ECO blocks, all
within 1.3 ps on both kits. The Liberty models (with the ASAP7 early twins) are
committed in ``views/eco1/KIT``. The LEF is release 1.0's byte for byte, and
the ECO levels' ``rebuilt`` check compares the built LEF with
``views/KIT/indigobird_vd.lef``. The models name ``make views-KIT`` as their
generator, because the ECO target runs that target of the views makefile on
the ECO database. The GDS, netlist, SPEF and SDC are built as for release
1.0; the SDC files are unchanged.

Limitations of release 1.1
--------------------------

- The ASAP7 ECO routes every signal net again, so its margins come from a
  new route of the release placement, not from release 1.0's wires. Every
  endpoint was timed in both modes at both corners, and sign-off checked
  slew, capacitance and port skew again.
- The IHP route is incremental, but the router also rerouted 168 nets that
  the ECO did not touch, 29 of them clock nets, to clear markers that it
  reports on the release database itself.
- The exact -128 probes reach the mid and deep taps only through gapped
  traffic, where all three taps decide alike; a stream without gaps reaches
  them only through rare ties (test plan).
- The IHP error stage is now the longest feed-forward stage (3.874 ns, spread
  0.651 ns against 0.893).
- The repair step only swaps threshold voltages, so on IHP, whose kit has
  one, it can only check its target.
- Release 1.1 was made in the clone of its first run after a pull, so make
  reran only the steps whose inputs had changed; release 1.0's databases and
  its sign-off are those of that clone's first run.
- Everything listed for release 1.0 below still holds, apart from the IHP
  ACS-loop margin.

Release 1.0
===========

Release 1.0 of Indigobird-VD is the frozen RTL (``rtl/`` at commit a68bfc1)
hardened on both kits, with the hand-off views built from the signed-off
routed databases. Its commit is ab451ac. The release was made in a fresh clone
of that commit, with the locked limits beside it and nothing in ``build/``:

1. ``make -j2 signoff SIGNOFF_RECORD=``: both kits from synthesis to GDS,
   ECO stages included, the hand-off views, the whole ``signoff run`` of each
   level with its figures compared with ``runs/signoff.csv``, and the
   project's own checks on each routed database;
2. ``make views``: the hand-off views again, from the same databases;
3. ``make release``: ``signoff run signoff/vd_asap7.toml --release`` and the
   same for vd_ihp, each into its own output folder.

``make signoff`` took 1 hour 42 minutes, and all fourteen of its steps
passed: both flows (ASAP7 79 minutes, IHP 66, each ECO round finding nothing
to repair), the views, SIGNOFF PASS on each level with the committed views
rebuilt (5 of 5 files on ASAP7, 3 of 3 on IHP) and the figures within 2% of
``runs/signoff.csv`` (21 of 21 each), then the floorplan and scan check, the
stage balance, the scan shift with SDF at both corners, the SLVT share and
the reset simulation (record *Project checks on the routed databases*,
*Release 1.0*). The filled, routed and final databases of both kits were
bit-identical to those of runs asap7-final-4 and ihp-final-5, the layouts
that the README's targets cite. ``make views`` then took 6 minutes for both
kits.

The documents that record the release (this file, the README and the run
records) were committed after ab451ac and change no file that the build
reads.

Verdicts
--------

``make release`` ran both ``--release`` runs side by side in the clone
(``-j 8`` and ``-j 6``, 14 minutes for both; runs asap7-release-1.0 and
ihp-release-1.0 in the run table). Their last lines::

   SIGNOFF PASS vd_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS vd_ihp: 30 passed; not applicable: frozen, macros, levels, faults

Both runs included the record check (21 of 21 figures within 2% of
``runs/signoff.csv``) and the rebuilt views. At a release of over 10,000
cells the sign-off leaves out the IHP deck's extra rules (``note: the kit's
extra rules were not run``); the whole run of ``make signoff`` in the same
clone ran them and passed. Figures of the release runs, the same as those of
asap7-final-4 and ihp-final-5:

.. list-table::
   :header-rows: 1

   * - Figure
     - vd_asap7
     - vd_ihp
   * - setup, slow corner (worst of both modes)
     - +23.3 ps (ACS loop)
     - +0.0196 ns (ACS loop)
   * - hold, fast corner
     - +12.0 ps
     - +0.0715 ns
   * - static IR drop at the parent's feed points (worst rail, limit)
     - 1.63% on VSS (2%); VDD 0.87%
     - 0.84% on VSS (3%); VDD 0.78%
   * - power, workload at the typical corner
     - 14.63 mW
     - 65.62 mW
   * - cells at synthesis; cell area as the sign-off counts it
     - 26,802, 3,791 um2
     - 32,460, 502,718 um2
   * - die area
     - 8,823 um2
     - 1,142,985 um2
   * - DRC, LVS
     - clean (deck on 36 of 98 windows; no LVS deck, metal traced)
     - clean (density not checked)
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20

Before the clone's runs, the same two ``--release`` runs on the working build
folder (same databases, at ``-j 3``) also gave SIGNOFF PASS on both levels.

Views handed over
-----------------

``make views`` writes every view of a kit into ``build/views/KIT``. The LEF
and the Liberty models are also committed in ``views/KIT``, where each names
the make target that wrote it, and the sign-off's ``rebuilt`` check compares
them with the ones built. The GDS, netlist and SPEF are built, never
committed. Sizes in bytes, from the release clone:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - vd_asap7
     - vd_ihp
     - Committed
   * - layout
     - ``indigobird_vd.gds``
     - 36,011,774
     - 33,802,624
     - no
   * - abstract
     - ``indigobird_vd.lef``
     - 17,588
     - 18,201
     - ``views/KIT/``
   * - slow model
     - ``indigobird_vd_slow.lib``
     - 92,088
     - 87,628
     - ``views/KIT/``
   * - fast model
     - ``indigobird_vd_fast.lib``
     - 91,848
     - 87,629
     - ``views/KIT/``
   * - early twins of the models
     - ``indigobird_vd_slow_min.lib``, ``indigobird_vd_fast_min.lib``
     - 92,092 and 91,847
     - none (one model serves both)
     - ``views/asap7/``
   * - routed netlist
     - ``indigobird_vd.v``
     - 4,392,155
     - 6,258,248
     - no
   * - parasitics
     - ``indigobird_vd_slow.spef``, ``indigobird_vd_fast.spef``
     - 40,931,536 each (one set of rules)
     - 29,471,364 and 29,487,480
     - no
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - 3,705 and 3,732
     - 3,983 and 3,400
     - ``constraints/KIT/``

The LEF and every model that the clone built equal the committed ones byte
for byte. The GDS is the flow's stream-out and differs from another
stream-out of the same database only in its date.

How a parent uses them (integration notes, *Views*):

- the LEF for placement and routing; its obstructions cover the L on every
  routing layer, and no pin or shape lies in the notch;
- at each corner the model for setup and hold; on ASAP7 read the model with
  ``read_liberty -max`` and its early twin (``_min``) with
  ``read_liberty -min``; on IHP one model serves both;
- the netlist with the SPEF of a corner, and ``shift.sdc``, for flat timing
  and for the shift mode, which the models do not cover;
- the GDS for the parent's stream-out.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/asap7/func.sdc``, ``constraints/ihp/func.sdc``
     - functional mode: ``clk`` at 1.0 ns (ASAP7) or 5.952 ns (IHP),
       ``ring_clk`` at 10 ns or 40 ns, asynchronous to each other;
       port budgets of the interface document; 5% derates; the crossings
       and the resets bounded by ``set_max_delay``, each with its reason
   * - ``constraints/asap7/shift.sdc``, ``constraints/ihp/shift.sdc``
     - scan shift mode: ``scan_en`` at 1, both clocks at the shift rate
       (10 ns on ASAP7, 40 ns on IHP), the functional ports at their
       functional budgets, and the scan ports at a fifth (ASAP7) or a
       quarter (IHP) of the shift period
   * - ``signoff/vd_asap7.toml``, ``signoff/vd_ihp.toml``
     - the sign-off configuration of each level: port budgets, the parent's
       feed points as ``power.sources``, the committed views under
       ``[[rebuilt]]``; each includes the locked limits
       ``signoff/vd_*.limits.toml``

Run records
-----------

The figures of this release come from the runs below; ``runs/README.rst``
lists every run, and ``runs/signoff.csv`` holds the whole sign-off figures of
asap7-final-4 and ihp-final-5.

.. list-table::
   :header-rows: 1

   * - Record
     - What it holds
   * - *Outline at the RTL freeze and closure on it* (``runs/resizing.rst``)
     - the outlines from the frozen RTL, utilization per stage, each closure
       step of both kits, sign-off tables of asap7-final-3 and ihp-final-5
   * - *ASAP7 grid at the parent's feed points* (``runs/asap7_feed.rst``)
     - the M8 pitch, the drop at the parent's bumps, and asap7-final-4,
       the signed-off ASAP7 layout
   * - *Hand-off views* (``runs/views.rst``)
     - the views, the LEF read back into a parent with a neighbour in the
       notch, each model against the flat block, the early twins
   * - *Scan shift with SDF delays* (``runs/scan_shift.rst``)
     - all eight chains of both routed netlists at the slow and fast corner
   * - *Stage balance* (``runs/stage_balance.rst``)
     - the pipeline stages' worst paths against the period
   * - *Project checks on the routed databases* (``runs/project_checks.rst``)
     - the project's scripts, the clean-clone rebuilds and their bad-input
       runs
   * - *ASAP7 first pass to a routed GDS*, *IHP first pass to a routed GDS*,
       *ASAP7 placement*, *IHP placement*, *First synthesis and the survivor
       depth*
     - the runs that shaped the flows

Known limitations
-----------------

Nothing is on the pending list, and both ``--release`` runs passed. What
follows are limits of what was checked, and margins that a user should know.

- The IHP ACS loop has +0.020 ns of setup at the slow corner. The flow's own
  timing reads +0.285 ns on the same path, because it extracts at nominal
  capacitance while the sign-off takes the slow corner 12% higher. The loss
  sits in one XNOR of the compare (``sg13g2_xnor2_1``, the kit's only size)
  driving 76 fF; an ECO round at a larger margin stopped in rebuffering
  (RSZ-0074), so the path was left as signed off.
- The ECO stage reroutes every signal net when it repairs anything (about 40
  minutes on ASAP7); rerouting only the touched nets crashed the router. On
  both release layouts it found nothing to repair.
- The Liberty models cover the functional mode only, carry no on-chip
  variation derate (the parent derates the block's arcs as its own cells),
  and were compared with the flat block at the SDC's port loads and with
  ideal input slews. The ASAP7 early twins take the longest early path to
  each output; on this block all outputs agree with the flat minimum within
  1.3 ps.
- The LEF has a rectangular ``SIZE`` (LEF has no L); its obstructions are cut
  to the L, so a tool that works from the box alone still sees the notch as
  taken. No parent was placed or routed: the halo, the keep-out and the feed
  points have not been tried in a parent.
- The ASAP7 feed points assume the parent's bump grid of the integration
  notes (a bump every 50 um per rail, in two rows); a grid at another offset
  gives other points and must be checked again. The drop figures are static
  and include only the block's own grid.
- ASAP7 DRC: the kit's deck ran on 36 of the die's 98 windows, and 30,543
  markers in 17 rules that stock blocks break too are not judged. ASAP7 has
  no LVS deck: the GDS's metal and vias were traced to the cells' pins, and
  no device was extracted. IHP DRC did not check density.
- Power comes from a zero-delay simulation of the workload at the typical
  corner, so glitch power is left out.
- The scan shift simulation (Icarus, SDF at the slow and fast corner) does no
  timing checks; the shift margins rest on the sign-off's shift-mode slack.
- IHP mutant 105 (``acknowledge_sync`` stuck at 1) survives; the test plan
  argues why the bench cannot see it at the ports. Other draws of the same
  configurations drew other mutants (ASAP7 survivors 23 and 95 in one draw),
  and which input moves the draw was not found.
- The requirements estimated about 45,000 ASAP7 cells; the design is 26,802
  at synthesis, and nothing was added to reach a size.
