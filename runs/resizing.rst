Outline at the RTL freeze and closure on it
===========================================

Both outlines were sized from the first synthesis at 24 survivor steps. On the
frozen RTL (a68bfc1, 32 steps) the same L held 62.4% (ASAP7) and 67.7% (IHP)
of its core at the floorplan, and IHP routed at 77.1%, outside our 55% to 70%
band. The locked limits now bound the die area (8,600 to 9,150 um2 and
1,110,000 to 1,180,000 um2), so both outlines were sized again.

Outline
-------

``flow/common/outline.py`` now counts the cells as the floorplan holds them.
Flops take their scan twin's area, and each pin that a tie net drives gets a
tie cell of its own, because the floorplan's ``repair_tie_fanout`` makes one a
pin. On IHP the synthesized buffers are left out, since the floorplan removes
them. The script then takes whichever of the two row counts next to the ideal
H lands nearer 58%. The plan derives both outlines.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 before
     - ASAP7 now
     - IHP before
     - IHP now
   * - Cell area counted by the script
     - 3,413 um2 (24 steps, no ties)
     - 3,672.5 um2
     - 374,296 um2 (24 steps, no ties)
     - 439,679 um2
   * - Cell area at the floorplan
     - 3,673 um2
     - 3,673 um2
     - 439,751 um2
     - 439,751 um2
   * - Die box
     - 127.44 x 64.80 um
     - 131.76 x 66.96 um
     - 1,376.64 x 718.20 um
     - 1,482.24 x 771.12 um
   * - Die area
     - 8,258 um2
     - 8,823 um2
     - 988,703 um2
     - 1,142,985 um2
   * - L core
     - 5,886 um2
     - 6,299 um2
     - 649,249 um2
     - 757,770 um2

The script's count matches the floorplan exactly on ASAP7 and is 72 um2 short
on IHP, where eight tie cells on constant outputs are not counted. The ASAP7
ring guide took the west end of the ring pins from a fixed x of 6.4 um, and
the IHP shadow guide started 50 um below the core's north edge. Both now
follow the outline (the ring pins' position and 7.6% of the core height).

Utilization of the L core
-------------------------

.. list-table:: Cell area of the L core (``scripts/check_floorplan.py``)
   :header-rows: 1

   * - Stage
     - ASAP7 (asap7-final-3)
     - IHP (ihp-final-5)
   * - Floorplan
     - 58.3% (3,673 um2)
     - 58.0% (439,751 um2)
   * - Placed
     - 57.4% (3,614 um2)
     - 60.4% (457,994 um2)
   * - Clock tree
     - 60.1% (3,788 um2)
     - 65.2% (494,132 um2)
   * - Routed
     - 60.2% (3,791 um2)
     - 66.3% (502,511 um2)

IHP grows 14% from the floorplan to routing, as before (tree buffers, hold
and setup repair), and now ends inside the band. ASAP7 grows 3%.

IHP closure
-----------

ihp-final-5 ran from the floorplan to GDS without a stop. Global routing had
no overflow (Metal2 61%, Metal3 54% of capacity). The stage balance script
read 0.344 ns of spread at global route and 0.473 ns on the routed SPEF
(finder 1 3.696 ns, rebuild 3.223 ns, limit 0.893). Detailed routing ended
with 0 markers after four passes.

The flow's final report now times without the stage targets, and read
+0.285 ns of setup and +0.074 ns of hold. The first whole sign-off run read
+0.020 ns on the same ACS-loop path at the slow corner::

   _37539_/Y (sg13g2_xnor2_1)   fanout 3, 76.0 fF, slew 1.028 ns, delay 0.802 ns
   u_acs.gen_state[5].u_state.acs_metric[3] -> u_acs.gen_state[1].u_state.acs_metric[10]
   0.0196   slack (MET)

So the loop lost 37 ps against ihp-final-4 (+0.057 ns). Most of the path is
the same adder chain. The loss sits in one XNOR of the compare, which has
only a single drive strength in the kit and drives 76 fF of wire toward the
three selects. The ECO stage was first run with a setup margin of 0.4 ns to
win that back. Its rebuffering stopped on the routed database::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _37539_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9623/X'
   and net 'net9622' at grid (205200, 673200): found route to 1 pins, expected 8

The margin now sits at 0.25 ns, below the flow's slack, so the ECO round finds
nothing to repair on IHP and passes the routed database on unchanged. The
loop's margin at sign-off is +0.020 ns.

That no-op round (ihp-eco-2) first wrote its database after extraction. The
sign-off then failed routing::

   fail rules/Min_Area/Metal2: 8459 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

The round now copies the routed database when it finds nothing to repair, and
writes it ahead of extraction when it repairs.

ASAP7 closure
-------------

asap7-final-3 ran from the floorplan to GDS without a stop. After the tree
the flow read +43.5 ps of setup and +14.6 ps of hold. Global routing had no
overflow (M2 53%, M3 41% of capacity) and no setup violation, and hold repair
added 10 buffers. Detailed routing ended with 0 markers. The stage balance
script read 77 ps of spread at global route and 75 ps on the routed SPEF
(finder 2 751 ps, error 676 ps, limit 150).

The flow's final report read +25.5 ps of setup. The whole sign-off run read
the same +25.5 ps at SS on the ACS loop, from ``acs_metric[3]`` of state 3 to
``acs_metric[7]`` of state 2, and +11.8 ps of hold at FF. The loop gained
20 ps against asap7-final-2 (+5.6 ps). We did not trace that gain to one cell
or wire.

The first ECO round (asap7-eco-1) ran with a hold margin of 10 ps, took the
flow's +8.8 ps as a miss and inserted one hold buffer (8.8 to 11.2 ps on the
flow's extraction). Rerouting only the touched nets had failed on the router
side on the previous layout::

   Error: net1840 54 pin not visited #guides = 322
   Error: checkConnectivity break, net _00004_
   Signal 11 received

so the round routes every signal net again from fresh guides. It was stopped
in detailed routing, because the same round also wrote the database after
extraction, which drops the router's min-area patches (ihp-eco-2 below shows
what that does). Since sign-off reads 3 ps more hold than the flow, the hold
margin is now 5 ps and the round finds nothing left on ASAP7.

.. list-table:: ASAP7 sign-off, asap7-final-3 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0255
     - +0.2801
     - +0.3341
     - +0.0322
     - +0.0213
     - +0.0118
   * - shift
     - +0.6070
     - +0.7219
     - +0.7851
     - +0.0322
     - +0.0213
     - +0.0118

No endpoint fails, so the TNS is 0 in every mode and corner.

.. list-table:: IHP sign-off, ihp-final-5 (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.0196
     - +1.6938
     - +2.1231
     - +0.2720
     - +0.1471
     - +0.0716
   * - shift
     - +4.4340
     - +5.0716
     - +5.4050
     - +0.2720
     - +0.1471
     - +0.0715

No endpoint fails, so the TNS is 0 in every mode and corner.

Sign-off and the project's checks
---------------------------------

The whole runs ``signoff run signoff/vd_KIT.toml -j 6 --record`` gave SIGNOFF
PASS on both levels and renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - vd_asap7 (asap7-final-3)
     - vd_ihp (ihp-final-5)
   * - Checks passed
     - 27
     - 28
   * - Port skew at the port registers
     - 30.1 ps (limit 50)
     - 115 ps (limit 300)
   * - Clock slew
     - 25.1 ps
     - 73.4 ps
   * - Static IR drop
     - 1.03% over every supply pin
     - 0.84% at the parent's 29 feed points
   * - Power, workload
     - 14.63 mW
     - 65.62 mW
   * - DRC
     - 0 (36 of 98 windows, 22,918 stock-rule markers not judged)
     - 0 (density not checked)
   * - LVS
     - traced (the kit has no LVS deck)
     - clean
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (survivor 105)
   * - Floorplan and scan check
     - all pass, 60.2% routed
     - all pass, 66.3% routed
   * - Stage balance
     - 75 ps (limit 150)
     - 0.473 ns (limit 0.893)
   * - Scan shift with SDF, slow and fast
     - 8 chains, 0 mismatches
     - 8 chains, 0 mismatches
   * - SLVT share
     - 0.2%
     - not applicable

The views were rebuilt from these databases, and ``signoff run --only
rebuilt`` compared them with the committed copies (3 of 3 items on each kit).

What was not run
----------------

No parent placement was run on the abstracts. The IHP ECO round at a 0.4 ns
margin was not retried with another repair sequence.
