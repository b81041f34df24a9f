Integration notes
=================

Indigobird-VD is delivered as one flat hard block per kit, ``indigobird_vd``
in both. The disk SoC places one ASAP7 block per read channel, and the tape
ASIC sixteen IHP blocks, one per track. This note lists what the parent must
provide and what it can rely on. The port behaviour is specified in the
interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7
     - IHP
     - Note
   * - ``clk``
     - 1.0 GHz
     - 168 MHz
     - half the channel bit rate, enters at the west edge
   * - ``ring_clk``
     - 100 MHz
     - 25 MHz
     - asynchronous to ``clk``, at most a quarter of its frequency
   * - both in scan shift
     - 100 MHz
     - 25 MHz
     - 

Both clocks must run while either reset is low, because every register has a
synchronous reset or none. The port budgets of the plan count from the mean
arrival of ``clk`` (or ``ring_clk``) at the block's registers, so the parent
times its side against that arrival.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each must be held
low for at least four clocks of its domain (four ``ring_clk`` periods for
``ring_rst_n``). ``rst_n`` clears the datapath and keeps the target.
``ring_rst_n`` clears the ring register and the target, so all levels read
zero until the next update. After a scan test both must be applied, because
the chains leave scan data in the handshake and the configuration.

Target ring
-----------

The ring ports of the sixteen tape blocks form one daisy chain: ``ring_out``
of one block drives ``ring_in`` of the next, and ``ring_shift``,
``ring_update``, ``ring_clk`` and ``ring_rst_n`` go to all of them. The
controller shifts 24 bits per block, the last block's word first and the least
significant bit of ``g0`` first, and then pulses ``ring_update`` once. Updates
must be at least 16 ring clocks apart.

Scan
----

There are eight chains of at most 500 flops, on ``scan_in[7:0]`` and
``scan_out[7:0]``, shifted with ``scan_en`` high. Chains 0 to 6 are on
``clk`` and chain 7 on ``ring_clk``. The chain lengths and order of each build
are in its run records. ``scan_en`` must be low in functional mode.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on the top
layer of its grid (M9 on ASAP7, TopMetal2 on IHP) along its straps. The
parent connects to those pins. Static drop inside the block must stay within
2% (ASAP7) or 3% (IHP) of the supply on each rail, and the parent's own drop
adds to it.

Views
-----

The hand-off views of each build are its GDS, LEF, Liberty at the slow and
fast corners, the gate netlist, SPEF and the SDC of each mode
(``constraints/KIT/func.sdc`` and ``shift.sdc``). They come from the routed
database, which is not built yet, so only the SDCs exist today. The SDCs
source ``/opt/signoff/sdc.tcl`` for the mean clock arrival. A parent that
lacks it replaces each ``at_mean_arrival`` with ``-clock`` and the measured
arrival.
