Project checks on the routed databases
======================================

The sign-off command does not measure the targets below, so the project's own
scripts do. ``make signoff`` runs each of them after the whole ``signoff
run`` of its kit, and its summary (``scripts/ci_summary.py``) fails on any
miss or on any step that left no status. A miss stands in ``signoff/pending``
under a key without a colon.

.. list-table:: Scripts and what they judge
   :header-rows: 1

   * - Script
     - Target
     - ``make signoff`` step
   * - ``scripts/reset_xsim.py``
     - four-state reset simulation in Icarus: no control output unknown
       after the resets
     - ``reset-xsim``
   * - ``scripts/check_floorplan.py``
     - L outline and its utilization, keep-outs, pin sides, signal and
       supply layers, scan chain count, lengths (at most 500), clocks and
       ends
     - ``floorplan-KIT``
   * - ``scripts/stage_balance.py``
     - feed-forward stages within 15% of the period at the slow corner
     - ``balance-KIT``
   * - ``scripts/scan_shift.py``
     - a shift through every chain of the final netlist
     - ``scan-KIT``
   * - ``scripts/vt_share.py``
     - SLVT cells at most 28% of all cells (ASAP7)
     - ``vt-asap7``

Results
-------

ASAP7 figures are from run asap7-final-2 (RTL a68bfc1), IHP figures from run
ihp-final-4 (RTL a68bfc1).

.. list-table::
   :header-rows: 1

   * - Check
     - vd_asap7
     - vd_ihp
   * - reset simulation
     - ``RESET XSIM PASS``
     - ``RESET XSIM PASS`` (670 core and 97 ring clocks)
   * - L utilization (routed)
     - 64.2% of the L core (26,781 cells, 3,779 um2), range 55% to 70%;
       58.0% at the start
     - 77.1% of the L core (33,298 cells, 500,787 um2), range 55% to 70%:
       PENDING (``utilization_ihp``); 57.7% at the start
   * - pin sides
     - 95 signal pins on their sides
     - 95 signal pins on their sides
   * - routing layers
     - signal wires M2 to M7 only, straps on M8 and M9 over the M5 to M7
       mesh, supply pins on M9
     - signal wires Metal2 to Metal5 only, straps on TopMetal1 and
       TopMetal2, supply pins on TopMetal2
   * - scan chains (floorplan check)
     - 8 chains, 456 x 6, 451, 53 (3,240 flops), chain 7 on ``ring_clk``,
       none ending on a synchronizer
     - 8 chains, 451 x 7, 53 (3,210 flops), chain 7 on ``ring_clk``,
       none ending on a synchronizer
   * - scan shift
     - ``SCAN SHIFT PASS``, 0 mismatches on every chain
     - ``SCAN SHIFT PASS``, 0 mismatches on every chain (flop models with
       0.1 ns clock-to-output delay)
   * - stage balance
     - 89 ps (finder 2 762 ps, error 673 ps), limit 150 ps
     - 0.701 ns (error 3.822 ns, BMU 3 3.121 ns), limit 0.893 ns
   * - SLVT share
     - 0.2% (RVT 81.8%, LVT 18.0%), limit 28%
     - not a target on IHP

Seen to fail
------------

Each script was run once on a bad input. The inputs were made under
``build/`` and none of them is committed.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - ``reset_xsim.py``
     - ``--override`` with a copy of ``rtl/vd_tap.sv`` whose
       ``out_valid_register`` holds its value in reset instead of clearing
     - ``UNKNOWN deep_valid = 0000000x after core edge 5``,
       ``RESET XSIM FAIL``, exit 1
   * - ``check_floorplan.py``
     - ``--signal-top M5`` on the routed ASAP7 database, which has signal
       wires on M6 and M7
     - ``FAIL signal wires  signal wires on M6, M7``, 2 failed
   * - ``vt_share.py``
     - ``--limit 0.1`` on the routed ASAP7 database
     - ``FAIL  SLVT share 0.2% ... limit 0.1%``
   * - ``stage_balance.py``
     - a database whose register names match no group, and the spreads
       above the limit
     - ``no register matches``, and ``FAIL spread`` (record
       *Stage balance*)
   * - ``scan_shift.py``
     - a broken chain, a flop on the wrong clock and a swapped chain list
     - ``SCAN SHIFT FAIL`` on each (test plan, Scan shift)

The layer check first ran on a routed database in asap7-final-2 and stopped
there: the odb module of OpenROAD 26Q2 has no ``dbWireShapeItr``. It now
decodes each net's wire with ``dbWireDecoder``, and the run above is the one
that showed that it fails.

A failing item of the floorplan check whose key (item and kit, such as
``utilization_ihp``) is a row of ``signoff/pending`` prints ``PENDING`` and
does not fail the run; a listed item that passes fails it, so that the row is
removed. Both were seen: the placed IHP database without the row fails
(``70.5% of the L core``, ``1 failed``), and a row ``utilization_asap7`` on
the routed ASAP7 database fails with ``nothing fails under the pending row
utilization_asap7: remove the row``.

``make signoff`` on these runs: the twelve steps of its summary passed
(final, signoff, floorplan, balance and scan on each kit, the SLVT share and
the reset simulation), with ``utilization_ihp`` pending. The steps ran one kit
at a time as ``make signoff-asap7`` and ``make signoff-ihp`` into
``build/signoff-project``, and the floorplan step of IHP was run again by hand
once the pending row was added.

Whole ``make signoff`` in a clean clone
---------------------------------------

``make -j2 signoff SIGNOFF_RECORD=`` ran in a fresh clone of commit 93988c1
with an empty build folder, both kits side by side (six and five flow
threads, sign-off at eight and six jobs). Without ``--record`` the sign-off's
record check compares the run's figures with ``runs/signoff.csv``. It took
1 hour 48 minutes (ASAP7 to GDS 89 minutes, IHP 70, with both flows sharing
the machine), and all twelve steps passed: SIGNOFF PASS for vd_asap7 (28
checks, record 21 of 21 within 2%) and vd_ihp (29 checks, record 21 of 21),
then the floorplan checks (``utilization_ihp`` pending), stage balance, scan
shift, SLVT share and reset simulation. The routed databases of both kits
(``5_route.odb`` and ``6_final.odb``) were bit-identical (sha1) to those of
runs asap7-final-2 and ihp-final-4, so those runs are what the committed
files build.

Checks added with the outline of the frozen RTL
-----------------------------------------------

Each check below was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/common/outline.py``
     - the ASAP7 synthesized netlist with one NAND2 input tied to ``1'b0``
     - exit 1, ``a pin of NAND2x1_ASAP7_75t_R ... is tied to the constant
       1'b0, which the floorplan would tie in a way this script does not
       count``
   * - ``vd_stage_targets_unset`` (``flow/ihp/stage_targets.tcl``), run by
       the IHP ECO round and final report
     - ihp-final-4's final database and SDC with one more 4.0 ns target, on a
       register that the unset does not name
     - ``stage_targets: 1 maximum delays of 4.0 ns are still set after the
       unset``, error. On the same database without it the worst setup slack
       went from -0.318 ns (targets set) to +0.334 ns (dropped).
   * - ``scripts/feed_points.py``
     - ``--kit ihp`` on the ASAP7 routed database
     - exit 1, ``feed_points: net VDD has no strap on TopMetal2``
   * - ECO stage (``make ihp-eco``)
     - the round at a 0.4 ns setup margin (ihp-eco-1), whose repair stopped
       with RSZ-0074
     - ``make: *** [flow/ihp/flow.mk:72: ihp-eco] Error 2``, no stamp written

   * - ``scripts/pin_table.py``
     - copies of the IHP routed database: all pin shapes removed; ``clk``
       moved 1 um inward; ``shallow_error1[0]`` moved into the notch; the die
       made a plain box; a missing file
     - exit 1 each, for example ``clk at (1.000, 369.920) is not on a die
       edge``, ``supply pin VDD has no shape`` and ``the die outline (4
       corners) is not an L notched at the north-east``

The die-edge code of ``pin_table.py`` and ``check_floorplan.py`` later moved
into one module, ``scripts/die_outline.py``. Both scripts then gave the same
tables and check lines as before on the IHP routed database (ihp-final-5),
and on a copy of the asap7-final-4 database with the die made a plain box
both failed again: ``pin_table: the die outline (4 corners) is not an L
notched at the north-east`` (exit 1), and ``FAIL die`` and ``FAIL pins`` (19
notch pins on no edge) from the floorplan check.

``scripts/scan_shift.py`` (SDF), ``scripts/check_abstract.py`` and
``scripts/check_liberty.py`` give their bad-input runs in the records *Scan
shift with SDF delays* and *Hand-off views*.

Whole ``make signoff`` in a clean clone on the outline of the frozen RTL
------------------------------------------------------------------------

``make -j2 signoff SIGNOFF_RECORD=`` ran in a fresh clone of commit 7bfa7cd
with an empty build folder, beside a CI rehearsal for its first 19 minutes.
It took 1 hour 40 minutes (ASAP7 to GDS 77 minutes, IHP 63, both flows
sharing the machine), and all fourteen steps passed:

.. list-table::
   :header-rows: 1

   * - Step
     - vd_asap7
     - vd_ihp
   * - final (ECO round included)
     - pass, 4,639 s, ECO round: nothing to repair
     - pass, 3,803 s, ECO round: nothing to repair
   * - views
     - pass, 108 s
     - pass, 87 s
   * - signoff (record compared with ``runs/signoff.csv``)
     - SIGNOFF PASS, 29 checks, rebuilt 3 of 3, record 21 of 21
     - SIGNOFF PASS, 30 checks, rebuilt 3 of 3, record 21 of 21
   * - floorplan and scan check, stage balance, scan shift with SDF
     - pass (75 ps spread, 8 chains at slow and fast)
     - pass (0.473 ns spread, 8 chains at slow and fast)
   * - SLVT share, reset simulation
     - pass
     - pass (reset simulation)

The filled, routed and final databases of both kits (``5_3_fillcell.odb``,
``5_route.odb``, ``6_final.odb``) were bit-identical (sha1) to those of
asap7-final-3 and ihp-final-5, and the rebuilt LEF and Liberty models equal
the committed ones. The GDS files differ in their bytes only, as each
stream-out writes its own date.

Release 1.0: ``make signoff`` in a clean clone
------------------------------------------------

``make -j2 signoff SIGNOFF_RECORD=`` ran in a fresh clone of commit ab451ac
(the release commit) with an empty build folder and the locked limits beside
it, sharing the machine for part of its time with a CI rehearsal and with
``--release`` runs on the working build folder. It took 1 hour 42 minutes
(ASAP7 to GDS 79 minutes, IHP 66, both flows sharing the machine), and all
fourteen steps passed:

.. list-table::
   :header-rows: 1

   * - Step
     - vd_asap7
     - vd_ihp
   * - final (ECO round included)
     - pass, 4,711 s, ECO round: nothing to repair at 10 / 5 ps
     - pass, 3,987 s, ECO round: nothing to repair at 0.25 / 0.03 ns
   * - views
     - pass, 174 s (early twins included)
     - pass, 73 s
   * - signoff (record compared with ``runs/signoff.csv``)
     - SIGNOFF PASS, 29 checks, rebuilt 5 of 5, record 21 of 21, 675 s
     - SIGNOFF PASS, 30 checks, rebuilt 3 of 3, record 21 of 21, 1,867 s
   * - floorplan and scan check (18 items each)
     - pass, 60.2% of the L core routed
     - pass, 66.3% of the L core routed
   * - stage balance, scan shift with SDF
     - pass (83.9 ps spread; 8 chains at slow and fast, 0 mismatches)
     - pass (0.473 ns spread; 8 chains at slow and fast, 0 mismatches)
   * - SLVT share, reset simulation
     - pass (0.2%)
     - pass (reset simulation)

The filled, routed and final databases of both kits were bit-identical (sha1)
to those of asap7-final-4 and ihp-final-5, and the LEF and the Liberty models
that the clone built equal the committed ones byte for byte (five files on
ASAP7, three on IHP). ``make views`` and ``make release`` followed in the same
clone (release notes).

Release 1.1: ``make signoff`` on a new machine
-----------------------------------------------

``make -j4 signoff`` ran on a new machine (15 cores, 48 GB) in a checkout of
commit 7a1b339 with an empty build folder, nothing else running, the flows'
thread counts pinned as committed (ASAP7 six, IHP five). With ``--record``
the whole sign-off runs write their figures into ``runs/signoff.csv``, and
the file came out unchanged for all four levels. It took 85 minutes (ASAP7 to
GDS 30 minutes, IHP 27, the ASAP7 ECO layout with its repair step 27), and
all 28 steps of its summary passed:

.. list-table::
   :header-rows: 1

   * - Step
     - vd_asap7
     - vd_ihp
     - vd_asap7_eco1
     - vd_ihp_eco1
   * - final or ECO
     - pass, 1,820 s
     - pass, 1,623 s
     - pass, 1,628 s; repair: one swap, ``_46086_`` OR3x1 LVT to SLVT, +20.7 to +27.1 ps
     - pass, 670 s
   * - views
     - pass, 101 s
     - pass, 39 s
     - pass, 101 s
     - pass, 37 s
   * - signoff (whole run, ``--record``)
     - SIGNOFF PASS, 28 checks, rebuilt 5 of 5, 361 s
     - SIGNOFF PASS, 29 checks, rebuilt 3 of 3, 786 s
     - SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 13 of 13, 280 s
     - SIGNOFF PASS, 30 checks, frozen 4 of 4, goals 13 of 13, 761 s
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 36, 0, 1, 0; 12,702
     - 45, 0, 0, 0; 209
   * - floorplan and scan check
     - pass, 60.2% of the L core
     - pass, 66.3%
     - pass, 60.2%
     - pass, 66.4%
   * - stage balance, scan shift with SDF
     - pass (83.9 ps; 8 chains, slow and fast)
     - pass (0.473 ns; 8 chains)
     - pass (66.4 ps; 8 chains)
     - pass (0.651 ns; 8 chains)
   * - SLVT share, reset simulation
     - pass (0.2%), pass
     - pass (reset simulation)
     - pass (0.2%), pass (patched RTL)
     - pass (patched RTL)

``make -j2 -k release`` then gave SIGNOFF PASS on all four levels, each with
its record check 21 of 21 against ``runs/signoff.csv``: vd_asap7 29 checks,
vd_ihp 30, vd_asap7_eco1 30 and vd_ihp_eco1 31, in 30 minutes. ``make
views-check`` passed on both releases (largest difference between model and
flat timing 1.3 ps). Database hashes of the earlier clone were not kept, so
the runs are compared by their figures and by the ECO repair's log, which is
the same line for line as in asap7-eco1-4.
