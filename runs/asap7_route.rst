ASAP7 first pass to a routed GDS
================================

``asap7-final`` took RTL d877262 from synthesis through the guided placement,
the clock tree, routing and the final report. Slacks below are the flow's own,
at SS for setup and FF for hold, with 5% derate and 30 ps setup uncertainty.

Unit guides
-----------

The placement without guides (RTL 6f372ce) put the ring and shadow at the west
edge and spread the ACS east of the notch corner. The global placer could not
take regions on the L-shaped core: it counted the notch into each region's
fixed area, reported a utilization of -15.8% for the ring region and diverged
after 2,040 iterations (GPL-0305). The guides therefore hold each unit's
registers in a box through global placement only.

.. list-table:: Placement, RTL 6f372ce
   :header-rows: 1

   * - Figure
     - Without guides
     - With guides
   * - Worst setup slack
     - +82.9 ps
     - +70.7 ps
   * - Worst hold slack (before the tree)
     - -10.6 ps
     - -10.6 ps
   * - Estimated wire length
     - 89,464 um
     - 106,723 um

Pictures: ``pictures/vd_asap7_place_unguided.png`` and
``pictures/vd_asap7_place_guided.png`` (both at 6f372ce) and
``pictures/vd_asap7_place.png`` (d877262, +55.8 ps).

Clock tree
----------

The first tree at d877262 left the taps' output registers late, because the
tree builder padded each clock gate's clock pin with delay buffers to the
register latency and then added the gate's own subtree on top::

   u_mid.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)    324.2
   clkbuf_1_1__f_u_mid.out_clk/Y (BUFx24_ASAP7_75t_R) 403.3

The hook now removes one delay buffer ahead of the mid and the shallow gate
(FLW-0941), before the SDC is read again.

.. list-table:: Tree of RTL d877262, func mode, estimated parasitics
   :header-rows: 1

   * - Figure
     - First tree
     - Trimmed
   * - Mean latency SS / TT / FF
     - 322 / 239 / 193 ps
     - 321 / 239 / 193 ps
   * - Skew SS
     - 81.2 ps
     - 54.4 ps
   * - Port registers from the mean, SS
     - 53.5 ps
     - 27.1 ps
   * - Port registers from the mean, TT / FF
     - 29.2 / 20.9 ps
     - 23.0 / 20.7 ps
   * - Clock-pin slew at TT
     - 27.5 ps
     - 27.5 ps
   * - Hold buffers after the tree
     - 483
     - 478

Global and detailed routing
---------------------------

Global routing had no overflow and repaired one setup endpoint and 11 hold
endpoints. ``pin_access`` took 220 s of the stage's 6.6 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              153926         80914           52.57%             0 /  0 /  0
   M3              215409         87671           40.70%             0 /  0 /  0
   M5              159037          5469            3.44%             0 /  0 /  0
   Total           900864        221695           24.61%             0 /  0 /  0

.. list-table:: Flow slack, RTL d877262
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
   * - Detailed placement, ideal clocks
     - +55.8 ps
     - 0
     - -10.5 ps
   * - After the tree and repair
     - +28.4 ps
     - 0
     - +15.1 ps
   * - Global route and repair
     - +12.6 ps
     - 0
     - +15.2 ps

The detailed router's first pass left 8,734 markers, most of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    499      0     58      0     34      0      0
   Recheck             10   1908      0   1086      0    197      0     20
   Short                0    777     20    123      1     23      5      6
   eolKeepOut           0   2892      0    235      0    118      0      3

.. list-table:: Run times on six threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2.3 min
   * - Floorplan
     - 2.0 min
   * - Placement
     - 9.4 min
   * - Clock tree and repair
     - 3.7 min
   * - Global route and repair
     - 6.6 min
   * - Detailed route
     - 52 min (8,734, 1,030, 688, 3 and 0 markers after each pass)
   * - Final report and GDS
     - 4.7 min

Final
-----

The first final report stopped at ODB-1111 when it deleted the notch's system
obstructions; ``final_report_pre.tcl`` now passes over them. The flow's final
report gave +5.2 ps of setup slack and +8.6 ps of hold slack. With the
extracted SPEF the deep tap's output registers sit 36.5 ps after the mean at
SS (signoff's port skew item passes, against 5% of the period).

``signoff --only timing,layout`` failed one item: ``electrical``
port_buffers, the eight ``scan_out`` ports, which the scan stitching connects
straight to the last flop of each chain after the flow has buffered the
ports. Slack, clocks, routing, grid, power and drop passed (setup +5.2 ps,
hold +7.9 ps, 14.56 mW).

``signoff --only size,structure,crossings`` passed on the same netlist (25,060
cells against the 90,000 that the limits plan), and ``--only gatesim`` passed
all 22 items (the eleven bench runs on the synthesized and the final netlist).
``--only equiv,rtl`` then passed as well (rtl compared with scan_en at 0, the
scan outputs left out as listed under ``[[inserted]]``). ``signoff --only decks`` passed LVS (the GDS's metal
and vias traced to every cell pin) and DRC on 36 of the die's 91 windows,
where 22,448 markers fall in the 17 rules that stock ASAP7 blocks break too
and are not judged.

Second pass (RTL a68bfc1)
-------------------------

``asap7-final`` took RTL a68bfc1 (the finder's metric copy one clock behind
the loop, finder 3 folded into select) from synthesis to GDS on six threads,
with the scan port buffers that ``global_route_pre.tcl`` now adds (run
asap7-final-2). An earlier rerun of d877262 with the port buffers was stopped
in detailed routing when this RTL change was adopted, and decided nothing.

.. list-table:: asap7-final-2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS after the tree (SS, flow)
     - +38.8 ps
   * - Hold WNS after the tree (FF, flow)
     - +15.1 ps
   * - Global route
     - no overflow (M2 52.6%, M3 41.1%, total 24.7%), 10 hold endpoints
       repaired, no setup repair needed
   * - Detailed route markers after each pass
     - 9,056, 1,069, 766, 17, 0
   * - Sign-off setup, SS
     - +5.6 ps (ACS loop, ``acs_metric[6]`` to ``acs_metric[0]`` of state 0)
   * - Sign-off hold, FF
     - +11.2 ps (a scan shift path into ``tap_delay1_pair``)
   * - Port registers from the mean, SS
     - 16.7 ps (at most 50)
   * - Clock-pin slew, TT
     - 23.9 ps (at most 60)
   * - Static drop, VSS / VDD
     - 0.55% / 0.53%
   * - Power, workload at TT
     - 14.58 mW
   * - Cells placed, cell area, utilization of the L core
     - 26,781, 3,779 um2, 64.2%
   * - Stage balance (flow SPEF)
     - 89 ps (limit 150)
   * - Run time, synthesis to GDS
     - 70 min, 45 of them in detailed routing

``signoff run signoff/vd_asap7.toml -j 8 --record`` first failed one item,
``pending/port_buffers``: the port buffers now pass, so the pending row had to
go. With the row removed, the whole run gave SIGNOFF PASS for vd_asap7 in 11
minutes at eight jobs: 27 checks passed, both modes at SS, TT and FF, and
frozen, macros, antenna (the kit has no antenna rules), rebuilt, levels,
faults and record had nothing to judge. DRC ran on 36 of the die's 91 windows,
where 22,694 markers fall in the 17 rules that stock ASAP7 blocks break too
and are not judged.

The layer check of ``scripts/check_floorplan.py`` stopped on this database
the first time (see the record *Project checks on the routed databases*).
Picture: ``pictures/vd_asap7_routed.png``, M2 to M7, drawn by
``scripts/layout_picture.py`` from the GDS.
