IHP power recovery (vd_ihp_lp)
==============================

The level ``vd_ihp_lp`` is release 1.1's function (the frozen RTL with ECO 1's
clamp patch) hardened again on IHP SG13G2 for at most 59.0 mW at typical with
release 1.1's workload, in release 1.1's outline and with its pins, clocks,
modes and port budgets. The flow is the release's, with the settings of
``flow/ihp/lp.mk`` in the flow variant ``lp`` beside the release results.

Breakdown of release 1.1 (run ihp-lp-breakdown)
-----------------------------------------------

Before any change, the power of release 1.1's routed database was split with
sign-off's own figures: ``make ihp-lp-breakdown`` reads the per-cell table
that sign-off's power check wrote for ``vd_ihp_eco1``
(``power/instances.tsv``: internal, switching and leakage of every cell at
typical, with the activity that it annotated from the workload run) and its
clock and register groups, and ``scripts/power_whatif.tcl`` adds, in an
OpenROAD session loaded the same way (sign-off's database export, its typical
SPEF, its port loads and its activity file), the connectivity, the pin and
wire capacitance of every net, the clock pins' own power and the priced
what-ifs below. ``scripts/power_breakdown.py`` puts every cell into exactly
one part and fails unless the parts add up to sign-off's total within 1%.
The session's own total was 65.6812 mW, sign-off's 65.6814 mW.

::

   Parts of 65.68 mW (sign-off: 65.68 mW; internal 45.76, switching 19.91, leakage 7.0 uW)

   part                                       cells  internal switching  leak uW  total mW  share
   clock tree                                   876    14.200     6.765     1.04    20.966  31.9%
   registers                                   3210    26.562     3.181     2.27    29.745  45.3%
   logic                                      23118     3.852     6.979     2.91    10.835  16.5%
   repair buffers                              2913     1.126     2.985     0.55     4.111   6.3%
   hold buffers                                  24     0.021     0.004     0.01     0.025   0.0%
   ties, antenna diodes, fill                 78524    -0.000     0.000     0.19     0.000   0.0%

   clock tree by master (extra: switching on the nets' wire capacitance)
     sg13g2_buf_16                              693    13.547     6.753     0.99    20.302   extra 2.199
     dummy load sg13g2_buf_16                    12     0.290     0.000     0.02     0.290   extra 0.000
     dummy load sg13g2_buf_8                     20     0.243     0.000     0.01     0.243   extra 0.000
     dummy load sg13g2_inv_4                     32     0.052     0.000     0.01     0.052   extra 0.000
     sg13g2_slgcp_1                               9     0.025     0.012     0.00     0.037   extra 0.001
     dummy load sg13g2_inv_2                     31     0.026     0.000     0.00     0.026   extra 0.000
     dummy load sg13g2_inv_1                     79     0.017     0.000     0.00     0.017   extra 0.000

   registers by master (extra: internal power of the clock pin alone)
     sg13g2_sdfrbpq_1                          3048    25.349     2.933     2.15    28.284   extra 15.581
     sg13g2_sdfrbpq_2                           162     1.213     0.248     0.13     1.461   extra 0.699

   logic by unit reached (extra: switching on wire capacitance)
     u_acs                                     8646     1.619     2.957     1.15     4.577   extra 1.018
     u_bmu                                     6939     1.378     2.343     0.91     3.721   extra 0.817
     u_survivor                                3398     0.484     1.013     0.37     1.498   extra 0.381
     u_mid                                      798     0.108     0.193     0.09     0.301   extra 0.103
     u_shallow                                  822     0.107     0.193     0.10     0.300   extra 0.105
     u_deep                                     798     0.105     0.176     0.09     0.281   extra 0.089
     u_finder                                   378     0.051     0.105     0.04     0.156   extra 0.056
     u_shadow                                  1278     0.000     0.001     0.15     0.001   extra 0.000
     u_ring                                      52     0.000     0.000     0.00     0.000   extra 0.000
     ports only                                   6     0.000     0.000     0.00     0.000   extra 0.000
     u_input                                      2     0.000     0.000     0.00     0.000   extra 0.000

   repair buffers by origin and master (extra: switching on wire capacitance)
     place sg13g2_buf_1                        1659     0.280     1.316     0.18     1.596   extra 0.637
     place sg13g2_buf_2                         245     0.082     0.360     0.05     0.443   extra 0.242
     place sg13g2_buf_8                          93     0.133     0.244     0.07     0.377   extra 0.193
     place sg13g2_buf_4                          99     0.076     0.266     0.03     0.342   extra 0.203
     rebuffer sg13g2_buf_1                      444     0.141     0.174     0.05     0.315   extra 0.088
     rebuffer sg13g2_buf_16                      34     0.118     0.109     0.05     0.228   extra 0.095
     rebuffer sg13g2_buf_8                       59     0.118     0.109     0.04     0.227   extra 0.080
     fanout sg13g2_buf_8                         16     0.046     0.056     0.01     0.102   extra 0.025
     fanout sg13g2_buf_1                         56     0.008     0.088     0.01     0.097   extra 0.059
     input sg13g2_buf_1                          18     0.006     0.072     0.00     0.077   extra 0.064
     output sg13g2_buf_1                         58     0.021     0.056     0.01     0.077   extra 0.030
     rebuffer sg13g2_buf_2                       60     0.028     0.039     0.01     0.068   extra 0.021
     place sg13g2_buf_16                         22     0.037     0.013     0.03     0.051   extra 0.004
     fanout sg13g2_buf_2                         12     0.008     0.039     0.00     0.047   extra 0.017
     fanout sg13g2_buf_4                          9     0.013     0.030     0.00     0.044   extra 0.012
     rebuffer sg13g2_buf_4                       10     0.006     0.008     0.00     0.014   extra 0.005
     scan_port_buffer sg13g2_buf_2               16     0.004     0.004     0.00     0.007   extra 0.001
     eco1_fanout sg13g2_buf_2                     2     0.000     0.000     0.00     0.000   extra 0.000
     input sg13g2_buf_16                          1     0.000     0.000     0.00     0.000   extra 0.000

   hold buffers by master
     sg13g2_dlygate4sd3_1                        24     0.021     0.004     0.01     0.025   extra 0.000

   switching on wire capacitance: signal nets 4.345 mW, clock nets 2.200 mW

How to read it:

- The clock tree's cells are those that sign-off's power check puts in its
  clock group: every cell with a clock on its output. The tree builder
  characterized a single buffer (``CTS-0097 Characterization used 1 buffer(s)
  types``, ``CTS-0051 Sink buffer is sg13g2_buf_16``), so all 693 tree
  buffers, 382 of them at the leaves, are ``sg13g2_buf_16``. Their internal
  power, 13.5 mW, is the largest single item after the registers' clock
  pins. Switching of the tree's nets is 6.8 mW, of which 2.2 mW is wire and
  the rest pin capacitance (register clock pins and the next buffers' inputs;
  a buf_16 input is 17 fF, a register clock pin 2.9 fF).
- The registers' clock pins take 16.28 mW of internal power by themselves
  (every other register pin held still in the what-if session; 5.07 uW a
  register). The plan's estimate of about 12 mW was low. This part is fixed
  by the function: every register is clocked every cycle except those behind
  the nine clock gates, which the function does not allow to gate more.
- The logic's share of each unit is by the registers that its output
  reaches, through logic and buffers; a cell that reaches several units is
  shared equally. The ACS and the BMU carry most of it.
- Repair buffers are told by the name prefix of the step that added them
  (checked stage by stage on the release databases): ``place`` 2,118 from
  repair_design during timing-driven global placement (Liberty's fanout
  limit of 8 above all), ``fanout`` 93 from repair_design after placement,
  ``rebuffer`` 607 from setup repair (118 after the tree, 489 at global
  route), 77 port buffers, 16 scan-port buffers and ECO 1's two. There are 24
  hold buffers (``sg13g2_dlygate4sd3_1``), all from repair after the tree.
- Leakage is 7.0 uW in all.

Priced levers
-------------

Each what-if changes masters on release 1.1's routed wires, placement and
activity, reads the total, and undoes the change, so it prices a lever
before any implementation; timing is not part of it::

   what-ifs on the routed wires (scripts/power_whatif.tcl), against 65.681 mW
     clock_leaves_buf_8                         382 cells    60.270 mW  saves  5.411 mW
     clock_leaves_buf_4                         382 cells    57.354 mW  saves  8.327 mW
     clock_leaves_buf_2                         382 cells    55.975 mW  saves  9.706 mW
     clock_trunk_buf_8                          311 cells    63.176 mW  saves  2.505 mW
     clock_trunk_buf_4                          311 cells    61.894 mW  saves  3.787 mW
     clock_leaves_buf_4_trunk_buf_8             693 cells    54.905 mW  saves 10.777 mW
     clock_leaves_buf_4_trunk_buf_4             693 cells    53.607 mW  saves 12.074 mW
     clock_dummy_loads_removed                  174 cells    65.421 mW  saves  0.260 mW
     registers_drive_1                          162 cells    65.437 mW  saves  0.244 mW
     logic_drive_1_bound                       3091 cells    64.525 mW  saves  1.156 mW
     repair_buffers_drive_1_bound               603 cells    65.073 mW  saves  0.609 mW

.. list-table:: Levers, priced from the breakdown (6.68 mW needed)
   :header-rows: 1

   * - Lever
     - Priced
     - How
     - Limit at risk
   * - Tree buffer masters: leaves at buf_4, trunk at buf_8
     - 10.78 mW
     - what-if above
     - clock slew at slow, skew and so hold, mean arrival (listed for the
       parent past 0.1 ns)
   * - Tree without dummy loads
     - 0.26 mW
     - what-if above
     - skew between leaf clusters
   * - Registers of drive 2 at drive 1
     - 0.24 mW at most
     - what-if above
     - setup on the paths that repair upsized them for
   * - Downsizing logic (short stages toward the long ones) and the stage
       targets set again
     - 1.16 mW at most (every logic cell of drive 2 to 8 at drive 1); the
       records priced the stage targets at about 1 mW
     - what-if above
     - stage balance (0.893 ns), setup, the ACS loop
   * - Repair buffers at drive 1
     - 0.61 mW at most
     - what-if above
     - setup, slew
   * - Unit guides off (legalized wire 1,165k to 921k um)
     - 0.91 mW at most: 4.35 mW of signal-wire switching times the 21% less
       wire
     - breakdown, scaled by wire length
     - stage balance, setup, congestion
   * - Hold repair (chain order, margin)
     - 0.025 mW at most: 24 hold buffers in all
     - breakdown
     - hold at fast
   * - Clock latency
     - not a lever (design review P3)
     -
     -

The tree's masters alone are priced above the 6.68 mW needed, so the job
goes on to implementation. The design review's estimate (P1: about 2.7 mW
priced) rested on a count of 73 buf_16 buffers; the database has 705
(693 in the tree and 12 dummy loads).

The sum check of ``scripts/power_breakdown.py`` was seen to fail on bad
input: with the rows of ``clkbuf_leaf_1*`` taken out of a copy of the table
it stopped with "the parts add up to 62.120 mW, sign-off read 65.681 mW",
and on a malformed row with "unparsed line in instances.tsv".

Attempt 1: tree of buf_4 and buf_8 (run ihp-lp-1)
-------------------------------------------------

Settings (``flow/ihp/lp_settings.mk`` as first committed): the tree builder
picks from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, ``sg13g2_buf_4`` at the sink
clusters, ``sg13g2_buf_16`` as root buffer, no dummy loads; the rest is
release 1.1's flow. Synthesis gave release 1.1's netlist byte for byte
(``1_2_yosys.v`` equal to the ECO 1 synthesis that equivalence reads, 32,537
cells), so the placement's input is release 1.1's.

Judged after the tree and at global route, each with the workload's activity
from release 1.1's sign-off on the pins that the two databases share
(``scripts/power_estimate.tcl``; new buffers get propagated activity):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 database
     - Attempt 1
   * - After the tree, placement parasitics
     - 65.61 mW (tree 21.10)
     - 56.22 mW (tree 10.94)
   * - At global route, its parasitics
     - 68.31 mW (tree 21.87)
     - 58.94 mW (tree 11.69)
   * - Mean ``clk`` arrival after the tree, slow / fast (flow report)
     - 2.076 / 0.999 ns
     - 2.169 / 1.005 ns
   * - Setup repair at global route
     - 489 buffers
     - 471 buffers, 847 cells sized up

The release database's estimate at global route is 2.6 mW above what
sign-off read on its routed successor (68.31 against 65.68 mW), so the
estimate runs about 4% high. The tree builder still put ``sg13g2_buf_16`` on
215 of its 697 buffers: every buffer of H-tree levels 0, 5 and 6 and some of
levels 1 and 2, the 12 delay buffers and the two register-tree roots, 3.57 mW
at global route. It takes the root buffer for those, so the root buffer
setting reaches far beyond the root.

Global routing: no overflow, 30.2% of the resources, 1,923k um.

The ACS-loop split ran before global routing and found no gate to clone::

   acs_split: 589 compare gates, 1 above 50 fF or 600 ps with less than 570 ps of slack
   acs_split: _30573_ (42.4 fF, 611 ps, slack 475 ps) left as it is, a clone would gain 11 ps
   acs_split: 0 clones, 0 nets to route again

In release 1.0's routed database the gate that ECO 1 cloned carried 76 fF and
1,028 ps of slew through two loads 90 um apart. Here the loop's worst path at
global route (+0.226 ns, flow parasitics, after repair) starts at the metric
register and crosses four fanout buffers of the metric bit
(``place9385`` to ``place9381``, 1.3 ns) before its XOR; no compare gate
carries a load that a clone would relieve. The same query run on the
global-route database with its parasitics also found none (``_31705_``,
50.2 fF, gain 1 ps; ``_31886_``, 54.5 fF, gain -142 ps).

Attempt 1 routed (12.4 min of detailed routing on 5 threads, 0 markers).
Its ECO round, on the flow's nominal extraction with the release's margins
(0.25 ns setup, 0.03 ns hold), read +0.179 ns of setup and +0.070 ns of
hold, and repaired nothing: the worst endpoints were the scan-enable pins
that the flow leaves free (``u_ring.ring_holding[19]/SCE``), whose fanout
buffers ``place9426`` to ``place9429`` repair could not rebuffer
(RSZ-0075), and sign-off does not time those paths at this period. The
whole ``signoff run`` of that database (output folder
``build/signoff/vd_ihp_lp_a1``, views not yet built) failed setup, besides
the views and the record::

   fail setup/func/slow_1p08V_125C: -0.064894 ns (at least 0), u_acs.gen_state[3].u_state.acs_metric[10]$_DFF_P_/Q to u_acs.gen_state[4].u_state.acs_decision[0]$_DFF_P_/D; 3 of 6429 endpoints miss, by 0.1577 ns in all

Everything else passed, power at 55.03 mW (clock group 10.78 mW against
20.97), leakage 6.4 uW, hold +0.075 ns, IR VDD 0.72% and VSS 0.67%, the
frozen check with 0 changes to pins, pin order and outline. The failing
path::

     6  108.8040    0.6914    0.8170    3.0423 ^ u_acs.gen_state[3].u_state.acs_metric[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     6   96.5270    0.3140    0.5690    3.6114 ^ place9186/X (sg13g2_buf_2)
     5   28.4489    0.2054    0.3127    3.9241 v _30403_/Y (sg13g2_inv_1)
     ...
     2   21.2977    0.3263    0.4091    6.0978 v _37390_/Y (sg13g2_nand3b_1)
     3   87.3967    1.3241    1.2011    7.2990 ^ _44782_/Y (sg13g2_o21ai_1)
                    1.3244    0.0189    7.3179 ^ u_acs.gen_state[4].u_state.acs_decision[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.6076    7.2530   library setup time

An ``o21ai_1`` (the kit's only size) drives 87 fF at 1.32 ns of slew into
the decision register, whose setup time grows to 0.61 ns with that slew.
The flow read the same path 0.24 ns better than sign-off. Cause of the miss:
the ECO round judged with nominal parasitics and was blocked by paths that
sign-off does not time, so the release's margin did not reach the loop.
Fix, for the next attempts: the ECO round extracts as sign-off does (via
resistances as sign-off sets them, capacitance 12% up at slow and 12% down
at fast; ``VD_ECO_CORNER_FACTORS`` and ``VD_ECO_CUT_RESISTANCE`` in
``flow/common/eco.tcl``, default unchanged for the releases), holds scan
enable low as sign-off's functional mode does (``flow/ihp/lp_eco_pre.tcl``),
and repairs to +0.15 ns of setup, the ACS loop's aim
(``flow/ihp/lp_eco.mk``).

Attempt 2: no buf_16 in the tree (run ihp-lp-2)
-----------------------------------------------

Cause taken from attempt 1's tree: the root buffer setting put buf_16 on 215
tree buffers. Change: root buffer ``sg13g2_buf_8``, so the tree takes only
buf_4 and buf_8; everything else as attempt 1, from attempt 1's placed
database (placement is before the change).

.. list-table::
   :header-rows: 1

   * - Stage
     - Attempt 1
     - Attempt 2
   * - After the tree, placement parasitics
     - 56.22 mW (tree 10.94)
     - 54.92 mW (tree 9.65: 384 buf_4, 313 buf_8)
   * - At global route, its parasitics
     - 58.94 mW
     - 57.49 mW
   * - Mean ``clk`` arrival after the tree, slow / fast
     - 2.169 / 1.005 ns
     - 2.133 / 0.973 ns
   * - Arrival spread after the tree, slow
     - 0.238 ns
     - 0.273 ns
   * - Worst slack after the tree's repair, with the stage targets
     - -0.588 ns
     - -0.524 ns
   * - Setup repair at global route
     - 471 buffers, 847 sized up
     - 354 buffers, 688 sized up

Global routing: no overflow, 30.2%, 1,922k um. The split again found no gate
to clone (the same line as attempt 1).
