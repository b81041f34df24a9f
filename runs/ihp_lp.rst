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

Attempt 2 routed in 12 minutes to 0 markers. Its ECO round, with sign-off's
extraction and scan enable held low (``flow/ihp/lp_eco.mk``,
``flow/ihp/lp_eco_pre.tcl``), read::

   before  setup    0.0065  hold    0.0699  slew    0  cap    0
   nets changed: 19, nets routed again: 0
   after   setup    0.1671  hold    0.0698  slew    0  cap    0

Repair resized 4 cells up and swapped pins on 2 (it could not rebuffer the
loop's XOR ``_30604_`` or the metric register ``acs_metric[7]``, RSZ-0075).
The 19 changed nets had lost their wires in the resizing already, and the
incremental route ended with 0 markers. The round's after-figure equals
sign-off's setup slack to the picosecond. The final database is
bit-identical when the stage runs again (sha1 11ef63d4).

Whole sign-off of attempt 2 (run ihp-lp-2, ``signoff run
signoff/vd_ihp_lp.toml --record``, before the level's models were
committed): every check passed but ``rebuilt``, which had no committed
models to compare yet. Power 53.60 mW (clock group 9.50 mW), leakage
6.3 uW, setup +0.167 ns at slow (ACS loop, ``gen_state[3].acs_metric[6]``
to ``gen_state[4].acs_metric[8]``), hold +0.080 ns at fast, both modes; IR
VDD 0.69% and VSS 0.65%; the frozen check 0 changes to pins, pin order and
outline; equivalence 3,210 of 3,210 registers and 58 of 58 outputs; DRC 862
rules clean; LVS 0 opens and 0 shorts.

Stage balance: missed
~~~~~~~~~~~~~~~~~~~~~

``scripts/stage_balance.py`` on attempt 2's final database (final report's
extraction) fails::

   select             10    2.917    2.354  u_finder.finder2_metric[61]$_DFF_P_ -> u_deep.select_bits[0]$_DFF_P_
   error              57    3.973    1.191  u_deep.rebuild_level0[0]$_DFF_P_ -> u_deep.out_error1[1]$_SDFF_PN0_
   spread 1.056 (error 3.973 - select 2.917), limit 0.893 (15% of 5.952)
   FAIL spread 1.056 exceeds 0.893

Attempt 1 failed it the same way (error 4.016, select 2.942, 1.074 ns).
Release 1.1 passes it at 0.651 ns, with the error stage at 3.874 ns and the
select stage at 3.459 ns: the error stage is about as long here, the select
stage 0.54 ns shorter. The error stage's worst path crosses 24 single-load
buffers in series (``rebuffer10197`` to ``rebuffer10218``, buf_2 then
buf_1, 2.6 ns), which the setup repair at global route strung along the
wire from the deep tap's rebuild registers to its error logic; release 1.1
has such chains too (18 and 8 buffers). The placement picture shows why
the wire is long: the sample line (purple) lies in two pieces, one north of
the upper arm and one along the east of the lower arm, and the taps' error
logic joins the line to the rebuild registers across the die.

What was tried, each judged on attempt 2's database and none kept:

- An error-stage bound in the ECO round (3.7 ns, then 4.25 ns, of data path
  and setup, at sign-off's extraction). At 3.7 ns the round stopped in
  rebuffering (RSZ-0074, a global route that reached 1 of 2 pins of
  ``u_deep.rebuild_level0[0]``); at 4.25 ns with setup repair held to
  sizing and pin swaps, 11 cells sized up took the bound's slack only from
  -0.245 to -0.195 ns.
- Removing the chains in the ECO round: ``remove_buffers`` inside the
  round's incremental global route stops with GRT-0703.
- Removing the chains after global routing (in a trial session on the
  global-route database): the whole wire falls on one gate (``_49543_``
  nor2_2, 175 fF, 1.12 ns of slew), and the setup repair after it strung
  302 new buffers and left the chains.
- Thinning each chain to every fourth buffer as buf_4: the error stage's
  worst arrival at global route went from 4.07 to 4.38 ns on
  ``out_error1[6]``; no better.

The select stage is made of drive-1 gates with one buf_8 fanout buffer,
so downsizing it toward the error stage, the plan's lever, gains at most
about 0.2 ns, not enough to be sure of the 0.16 ns needed with the margin
that the extraction's difference asks for; it was not tried. The cause is
the placement of the sample line against the taps, and the fix is a
placement one (a guide that keeps the sample line's deep end beside the
deep tap, or the taps' error logic beside the line), which needs a new
placement and so a new attempt. It stays open: release 1.3 is made from
attempt 2's database, and the README says that the level misses the stage
balance.

Release 1.1 against vd_ihp_lp
-----------------------------

Both columns are whole sign-off runs (``vd_ihp_eco1`` of release 1.2's
build, ihp-lp-2), split by ``make ihp-lp-breakdown`` (with
``IHP_LP_BREAKDOWN_LEVEL=vd_ihp_lp`` for the level), the slack bands and
mean arrivals by ``scripts/slack_spread.py`` from sign-off's timing facts,
the stage balance by ``scripts/stage_balance.py`` on each final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - vd_ihp_lp
   * - Power at typical, workload
     - 65.68 mW
     - 53.60 mW (-12.08 mW, -18.4%)
   * - Internal / switching / leakage
     - 45.76 / 19.91 mW / 7.0 uW
     - 35.84 / 17.75 mW / 6.3 uW
   * - Clock tree (cells, mW, area)
     - 876, 20.97 mW, 33,732 um2 (693 buf_16, 174 dummy loads, 9 gates)
     - 706, 9.50 mW, 13,234 um2 (384 buf_4, 313 buf_8, 9 gates)
   * - Registers
     - 3,210, 29.74 mW (clock pins 16.28)
     - 3,210, 29.57 mW (clock pins 16.14); 132 of drive 2 against 162
   * - Logic
     - 10.84 mW, 213,867 um2
     - 10.83 mW, 213,021 um2
   * - Repair buffers
     - 2,913, 4.11 mW, 27,521 um2
     - 2,867, 3.67 mW, 26,635 um2
   * - Hold buffers
     - 24 (``dlygate4sd3_1``), 0.025 mW
     - 22, 0.025 mW
   * - Cells placed, cell area
     - 33,389, 503,157 um2
     - 33,192, 480,841 um2
   * - Wire length (routed)
     - 1,454k um
     - 1,427k um
   * - Setup at slow, func / shift
     - +0.141 / +4.434 ns
     - +0.167 / +4.201 ns
   * - Hold at fast, func / shift
     - +0.071 / +0.071 ns
     - +0.080 / +0.080 ns
   * - ACS loop at sign-off
     - +0.141 ns (after ECO 1's XNOR clone; +0.020 ns before it)
     - +0.167 ns, ``gen_state[3].acs_metric[6]`` to ``gen_state[4].acs_metric[8]``;
       the split found no gate to clone, so before and after are the same
   * - Stage balance (0.893 ns)
     - 0.651 ns (error 3.874, rebuild 3.223)
     - **1.056 ns, missed** (error 3.973, select 2.917)
   * - Port registers from the mean arrival (300 ps)
     - 120 ps
     - 156 ps
   * - Mean ``clk`` arrival, slow / fast
     - 1.962 / 0.839 ns
     - 2.064 / 0.834 ns (+0.102 / -0.005 ns)
   * - Mean ``ring_clk`` arrival, slow / fast
     - 0.882 / 0.377 ns
     - 0.745 / 0.313 ns (-0.137 / -0.064 ns)
   * - IR drop at the parent's feed points, VDD / VSS
     - 0.84% / 0.78%
     - 0.69% / 0.65%
   * - Outline, pins, pin order
     - 
     - 0 changes each (frozen check); LEF equal to release 1.0's

Endpoint setup slack at slow, func mode, endpoints per band (ns)::

   band                 vd_ihp_eco1       vd_ihp_lp
   < 0                            0               0
   0 to 0.1                       0               0
   0.1 to 0.2                     1               7
   0.2 to 0.3                     6               7
   0.3 to 0.5                    42              96
   0.5 to 0.75                  130             106
   0.75 to 1                     83              58
   1 to 1.5                     142              91
   1.5 to 2                     425             333
   2 to 3                       997            1202
   >= 3                        4693            4619

More endpoints sit below 0.5 ns (110 against 49): the tree of smaller
buffers has more spread (0.274 ns of skew against 0.224) and the ECO round
repaired only to +0.15 ns.

Levers, priced and measured (sign-off against sign-off):

.. list-table::
   :header-rows: 1

   * - Lever
     - Priced
     - Measured
   * - Tree masters (buf_4 leaves, buf_8 trunk, buf_8 root) and no dummy
       loads
     - 10.78 + 0.26 mW
     - clock group 20.97 to 9.50 mW, -11.46 mW; the whole level -12.08 mW
       (repair buffers -0.44, registers -0.18, logic -0.01)
   * - Held back: registers at drive 1, logic downsizing, repair buffers
       at drive 1, unit guides, hold repair
     - 0.24, 1.16, 0.61, 0.91, 0.03 mW at most
     - not used; on vd_ihp_lp the same what-ifs price 0.03, 0.93 and
       0.37 mW

Project checks on ihp-lp-2's database: floorplan and scan check pass
(utilization 63.4% of the L, start 58.0%, 8 chains of at most 451 flops);
stage balance fails (above); scan shift with SDF at slow and fast passes on
all 8 chains with 0 mismatches; the four-state reset simulation of the
patched RTL passes (670 core and 97 ring clocks; it simulates the RTL, not
the database); gate-level simulation is sign-off's own (``gatesim``, 24
items). Mutants and coverage ran in the whole sign-off: 30 of 30, and 19 of 20
control mutants caught with the twentieth counted as proved equivalent
(sign-off's note names it: 105, ``acknowledge_sync`` stuck at 1 in
``u_ring``), 100% of lines and branches.

Not done or not checked: a third attempt (the stage balance needs a new
placement, see above); IHP density; the held-back levers.

Release 1.3 in a clean clone (run ihp-release-1.3)
--------------------------------------------------

A clone of f3c2193 with an empty build folder built release 1.0 of both
kits first (``make asap7-final``, ``make ihp-final``, each alone, and the
level up to its tree), was pulled to 236e047 (the level's committed models
and record rows; no build input changed) and ran ``make -j4 signoff``:
42 of 43 steps passed, the failure being ``balance-ihp-lp`` (above), and
``runs/signoff.csv`` came out unchanged. Routed databases equal to the
working build's (sha1): vd_ihp_lp 11ef63d4, vd_ihp_eco1 d4e97582, vd_ihp
3a10bab0, vd_asap7 cdee6ef4, and the level's tree database f57bec56. Pulled
to b856c6a (records only), ``make views`` and ``make -j3 release`` gave
SIGNOFF PASS on all six levels in 14 minutes: vd_asap7 (29 checks),
vd_ihp (30), vd_asap7_eco1 (30), vd_ihp_eco1 (31), vd_asap7_1g2 (30) and
vd_ihp_lp (31; record check 19 of 19 figures, rebuilt models 0 entries
different, LEF equal to release 1.0's, frozen 0 changes, 53.6 mW).

A CI rehearsal on b856c6a in a clean clone with an empty HOME, beside the
release build, passed 15 of 15 steps in 14 minutes.

