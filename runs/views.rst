Hand-off views
==============

The hand-off views of each kit are built by ``make views`` (targets in
``flow/common/views.mk``) from the routed results of the flow. The scripts
were written on the previous layouts (runs asap7-final-2 and ihp-final-4).
The figures below come from the final layouts, runs asap7-final-4 and
ihp-final-5 (131.76 x 66.96 um and 1,482.24 x 771.12 um boxes), built with
``make views-asap7 views-ihp`` and checked with ``make views-check-asap7
views-check-ihp``. The bad-input table was run on the previous layouts, and
the rows for the early models on asap7-final-3.

What is built
-------------

Every view is written from ``6_final.odb``. The parasitics are extracted
afresh for each corner with the kit's OpenRCX rules, as the sign-off does.
ASAP7 has one set of rules, so its slow and fast SPEF are the same
extraction. IHP's rules are nominal, so the slow SPEF has every capacitance
12% up and the fast one 12% down. Each Liberty model is written in its own
session, with one corner's cells and SPEF loaded, from the func SDC without
its driving cells and port loads. Each ASAP7 corner also gets an early twin
of its model (below).

.. list-table:: Files in build/views/KIT (bytes)
   :header-rows: 1

   * - File
     - vd_asap7
     - vd_ihp
     - Committed
   * - ``indigobird_vd.gds``
     - 36,011,774
     - 33,802,624
     - no
   * - ``indigobird_vd.lef``
     - 17,588
     - 18,201
     - ``views/KIT/``
   * - ``indigobird_vd_slow.lib``
     - 92,088
     - 87,628
     - ``views/KIT/``
   * - ``indigobird_vd_fast.lib``
     - 91,848
     - 87,629
     - ``views/KIT/``
   * - ``indigobird_vd_slow_min.lib``, ``indigobird_vd_fast_min.lib``
     - 92,092 and 91,847
     - none
     - ``views/asap7/``
   * - ``indigobird_vd.v``
     - 4,392,155
     - 6,258,248
     - no
   * - ``indigobird_vd_slow.spef``
     - 40,931,536
     - 29,471,364
     - no
   * - ``indigobird_vd_fast.spef``
     - 40,931,536
     - 29,487,480
     - no
   * - ``func.sdc``, ``shift.sdc``
     - 3,705 and 3,732
     - 3,983 and 3,400
     - already in ``constraints/KIT/``

``make views-update`` copies the LEF and both models into ``views/KIT/``.
Their first line names the make target that wrote them, and they hold no
date or path. Two runs of ``make views`` on the same database gave
byte-identical LEF, Liberty and netlist files on both kits, and ``signoff run
--only rebuilt`` with the committed copies against the second run passed
(3 of 3 items on each kit). The views took 1 min 44 s (ASAP7) and 1 min 4 s
(IHP) before the ASAP7 early twins, which add about 3 minutes. On
asap7-final-4 the whole sign-off's ``rebuilt`` check compared the five
committed ASAP7 files with the rebuilt ones (5 of 5 passed).

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` draws one obstruction over the
whole box on every layer that the block uses (20 layers on ASAP7, 11 on
IHP), so the notch reads as taken. ``flow/common/abstract.py`` cuts every
obstruction to the rectangles of the die outline, two for the L. We did not
use an OVERLAP obstruction, because neither kit's technology LEF defines
that layer, and OpenROAD then drops every obstruction of the macro
(``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced`` and 0 of
42 rectangles read).

``scripts/check_abstract.py`` reads the kit's technology and cell LEF and the
block's LEF into OpenROAD, places the block in a parent and a 64.80 x 32.40
um (ASAP7) or 710.88 x 355.32 um (IHP) box in the notch, and checks the
shapes of the block against it and against the port table.

.. list-table:: make views-check, abstract
   :header-rows: 1

   * - Item
     - vd_asap7
     - vd_ihp
   * - obstructions read
     - 40 of 40 on 20 layers
     - 22 of 22 on 11 layers
   * - L covered, routing layers
     - 9 of 9 up to M9, 6,723.1 um2
     - 7 of 7 up to TopMetal2, 890,395.0 um2
   * - supply pins
     - VDD and VSS, 12 shapes each on M9
     - VDD 23 and VSS 25 shapes on TopMetal2
   * - signal pins on side, layer, window and order
     - 95, no fault
     - 95, no fault
   * - shapes overlapping the neighbour
     - 0
     - 0

Each check took about 2 s.

Liberty models against the flat block
-------------------------------------

``scripts/check_liberty.py`` times the routed netlist with the kit's cells
and the corner's SPEF, and then the model alone in a parent, each in its own
``sta`` session with the func SDC without driving cells and without the 5%
derates. ``write_timing_model`` writes its arcs without the SDC's derates (on
the previous ASAP7 layout a model written with and without them came out
identical), and the parent derates the block's arcs as it does its own
cells, so the flat timing leaves them out too. Port delays count from the
clock pin in both, because the model's arcs do. For every data port it
compares the worst setup and hold slack of inputs and the worst max and min
slack of outputs. The limit is 2% of the clock period (20 ps on ASAP7, 119 ps
on IHP for ``clk``), the spread within which the sign-off's record check takes
a slack as unchanged. The resets are left out, because the SDC bounds them
with ``set_max_delay`` and a model carries no exception.

.. list-table:: Largest model minus flat slack (ps), 180 port checks at each corner
   :header-rows: 1

   * - Kit and corner
     - Input setup
     - Input hold
     - Output max
     - Output min
   * - vd_asap7 slow, without the early twin (asap7-final-3)
     - +0.0
     - -0.0
     - +1.3
     - +24.9 (``scan_out[1]``), fail
   * - vd_asap7 fast, without the early twin (asap7-final-3)
     - -0.0
     - +0.0
     - +1.0
     - +13.0 (``scan_out[0]``)
   * - vd_asap7 slow, with the early twin (asap7-final-4)
     - +0.0
     - +0.0
     - +1.3
     - -1.2 (``shallow_valid``)
   * - vd_asap7 fast, with the early twin (asap7-final-4)
     - -0.0
     - +0.0
     - +1.0
     - -0.9 (``shallow_valid``)
   * - vd_ihp slow
     - -0.0
     - +0.0
     - +1.3
     - -1.0
   * - vd_ihp fast
     - -0.0
     - -0.0
     - +1.0
     - -1.0

The IHP models pass. On asap7-final-3 the ASAP7 slow model alone failed on
output hold: 38 of its 180 checks lay beyond 20 ps, all minimum
clock-to-output arcs, for example ``deep_error0[3]`` (flat 378.3 ps, model
398.4 ps). The cause is in the kit's cells: ASAP7's Liberty gives input pins
a ``rise_capacitance_range`` and ``fall_capacitance_range``, and OpenSTA
takes the low end on early paths and the high end on late ones, so within
one corner the early clock and data reach an output about 20 ps sooner than
the late ones (the clock pin of ``u_deep.out_error0[3]`` at 246.4 ps early
and 261.2 ps late at SS). An output arc of a Liberty model has one table,
and ``write_timing_model`` fills it from the late paths, which is optimistic
for hold at the parent. IHP's ranges have equal ends, so its models have no
such gap.

Each ASAP7 corner therefore has an early twin, ``indigobird_vd_CORNER_min.lib``,
for the parent to read with ``read_liberty -min`` beside the model read with
``-max``. ``flow/common/early_model.py`` copies the kit's Liberty files into
the views folder with every range closed to its low end (4,188 ranges with
two different ends in 15 files; run-time copies, deleted after use), a
session with those cells and the corner's SPEF writes a model whose late
paths are the early ones, and the early twin is the late model with every
output pin's group taken from it (66 output pins). The input setup and hold
arcs stay those of the late model, which times hold with the late capture
clock as the flat block does. ``check_liberty.py --min-models`` reads both in
the model's session. On asap7-final-4 all 180 checks at each corner lie
within 1.3 ps of the flat block.

The first models also counted the SDC's port load into every output table,
on top of the parent's load. Removing ``set_load`` from the model's SDC fixed
that.

The whole ``make views-check`` took under a minute on each kit.

Failures on bad inputs
----------------------

Each check was run on damaged copies of these views, and each one failed.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - LEF as ``write_abstract_lef`` writes it (ASAP7)
     - ``FAIL obstruction`` in the notch on all 20 layers, ``FAIL L``, 20
       shapes overlap the neighbour
   * - ``shallow_error1[0]`` moved 0.096 um into the notch
     - ``FAIL pins`` (outside the L, not on the notch_north edge),
       ``FAIL neighbour`` (1 shape)
   * - an M3 obstruction added in the notch
     - ``FAIL obstruction``, ``FAIL L`` on M3, ``FAIL neighbour``
   * - ``rst_n`` and ``in_valid`` pins swapped
     - ``FAIL pins`` (``in_valid before rst_n on west``)
   * - a VDD strap extended into the notch
     - ``FAIL supply``, ``FAIL neighbour``
   * - an OVERLAP obstruction added
     - ``FAIL read`` (0 of 42 rectangles read), ``FAIL L``
   * - ASAP7 slow model, ``in_valid`` setup constraint 50 ps larger
     - ``in_valid setup: flat 590.4, model 557.9 ps``, -32.5 ps
   * - IHP fast model, ``mid_valid`` rising clock-to-output 0.2 ns larger
     - ``mid_valid max: flat 1941.5, model 1732.1 ps``, -209.4 ps
   * - ASAP7 (asap7-final-3), the slow late model copied as the slow early
       twin, the fast twin deleted (``--min-models``)
     - ``FAIL slow min`` +24.9 ps (``scan_out[1]``), 38 beyond 2%;
       ``FAIL fast .../indigobird_vd_fast_min.lib is missing``
   * - ``early_model.py collapse`` on IHP's slow Liberty
     - exit 1, ``no capacitance range with two different ends in the
       libraries; an early model is not needed``
   * - ``early_model.py merge`` with one output pin renamed in the early model
     - exit 1, ``the models' output pins differ: ['deep_error0[3]',
       'deep_errorX']``

Not run
-------

The bad-input runs used the previous layouts. The Liberty models are
compared in func mode only, at the port load of the SDC and with ideal input
slews, since the models' setup and hold arcs are single values without a slew
index. No placer was run on the parent, so the check shows only that no shape
of the block lies in the notch. Note that LEF has no L-shaped size, so a tool
that works from the macro's box still sees the notch as taken. The early
twin's output table is still the longest of the early paths to each output,
so an output reached by paths of different lengths would keep their
difference; on this block no output differs from the flat minimum by more
than 1.3 ps.
