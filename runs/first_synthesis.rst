First synthesis and the survivor depth
======================================

Runs ``asap7-synth-1`` and ``ihp-synth-1`` synthesized the full RTL at
``SURVIVOR_STEPS`` = 24 with the flow settings of each kit (ASAP7: Yosys
without ABC's default script, no adder map, RVT and LVT; IHP: ABC's area
script, which maps for delay). Cells are counted from the flow's
``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Kit
     - Cells
     - Buffers and inverters
     - Logic cells
     - Flops
     - Cell area
     - Plan
   * - ASAP7
     - 25,719
     - 4,593 and 2,221
     - 18,904
     - 2,678
     - 3,218 um2 (3,413 with scan flops)
     - about 45,000
   * - IHP
     - 31,586
     - 6,198 buffers from ABC, 3,359 inverters
     - 22,025
     - 2,624
     - 413,841 um2 (374,296 without ABC's buffers, with scan flops)
     - about 30,000

The IHP floorplan removes ABC's buffers, which leaves 25,386 cells. Both
kits therefore come out below their planned sizes, ASAP7 by about 43%. One
survivor step costs about 16 row flops with their multiplexers and 12
sample-line flops, 120 cells or so, so the range of 16 to 32 steps moves the
counts by under 4%. The value that brings both counts nearest their plans is
the top of the range, and ``SURVIVOR_STEPS`` was set to 32 for both kits. The
deep tap's latency is then 41 clocks.

No logic was added for size. The planned sizes of the requirements stay as
they are, and the measured counts stand in the README. Note that the locked
limits plan 90,000 cells (ASAP7) and 60,000 (IHP), twice the requirements'
figures.
