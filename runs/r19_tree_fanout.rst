.. ==================================================================
.. r19_tree_fanout.rst
.. Full run with the clock tree's fanout rules and the centred shift balance
.. ==================================================================

=====================================================================
Run r19: tree fanout, clock multiplexer and centred shift balance
=====================================================================

1 Run
=====

Run r19 started as ``make THREADS=14 signoff`` in a fresh clone of commit
01557b7, with an empty HOME, at 17:05 UTC. Every stage from synthesis ran on
fourteen threads up to detailed routing, which took 1,851 s at 25.7 GB and
ended with no router marker; global routing gave the same figures as the
routed trial of section 4. The ECO stage then stopped on a fault of the
ECO's slew split (section 5), at 18:25 UTC, with exit status 2.

The split was mended in commits cffd775 and f709569. The clone was moved to
f709569, and ``make signoff`` was started again; since ``flow/eco_cells.tcl``
is also an input of the clock stage's content stamp, make began the clock
stage again (it rewrote ``6_1_tree.odb``) and was stopped after 20 s, since
the clock stage does not call the mended procedures and there was no time
left in the session for the stages from the clock tree on. The stages from
the ECO on were then run by hand on the clone's ``8_route.odb``, in the
Makefile's order and with its scripts at f709569, fourteen threads each
(``make tcl SCRIPT=...``): the ECO's shift step (220 s; it ran once at
cffd775, whose change it does not call, and was not run again), the ECO
with the slew split, its routing, the threshold swap, the final stage, the
GDS and the shift timing report. So the layout of this record was not made
by one ``make signoff``, and the whole sign-off run was not made on it in
this session; its figures below are the flow's and the project checks'.

2 Why r18's core tree was late
==============================

All figures in this section were read in OpenSTA at SS in the func mode,
from the PLL pin, with the SDC's derates, by scripts that were not kept in
the repository. Routed figures are on r18's final database with the flow's
own extraction (``9_final.spef``); clock-stage figures are on the clock
stage's database (``6_1_tree.odb``) with placement wires and every clock
wire taken as M5, as the clock stage estimates them.

On r18's routed layout 2,055 registers are clocked later than 350 ps and 620
later than 360 ps, so the miss is not one branch. The latest register's path:

=================================== ======== ========= ========= ===========
Stage                               Cell     In (ps)   Cell (ps) Wire (ps)
=================================== ======== ========= ========= ===========
Multiplexer                         AO22x2   1.6       26.9      1.2
Trunk stage 0                       INVx4    29.7      16.7      9.9
Trunk stage 1                       INVx13   56.4      17.0      10.6
Trunk stage 2                       INVx13   84.0      10.9      10.4
Trunk stage 3 (tap)                 INVx13   105.4     20.5      14.7
Level 1, clk_core_1                 BUFx24   140.6     36.4      12.5
Level 2, clk_core_1_1               BUFx24   189.6     34.5      9.9
Level 3, clk_core_1_1_0 (6 loads)   BUFx24   234.0     32.9      16.0
Level 4, clk_core_1_1_0_3 (20)      BUFx24   282.8     39.6      10.2
Clock gate, 16 registers            ICGx5    332.6     37.2      5.1
Register clock pin                                     374.9
=================================== ======== ========= ========= ===========

Two causes show in it, one at the top of the tree and one at its third
level.

The top. The trunk's stages stand at fixed points since the trunk rows
(commits ab75897 and 38f70a7), chosen beside the clock multiplexer as runs
r14 to r17 placed it, but the placer still places the multiplexer. On r18's
placement, with the registers that commit 4afa68f added, it stood at (56.6,
36.7) um, 9.6 um from the first stage at (52.3, 45.1) um. To compare, the
clock stage of commit 83d0d13 (r17's flow and RTL) was built again here from
synthesis on two threads (r17 itself ran on fourteen, so its placement may
differ in detail); there the multiplexer stood at (50.9, 44.8) um, beside the
first stage. At the clock stage:

=================================== ============== ==============
Figure, clock-stage estimate        83d0d13        r18 (ec6b680)
=================================== ============== ==============
First stage's input                 23.7 ps        29.8 ps
First stage's input slew            21.4 ps        32.1 ps
Second stage's input                56.2 ps        64.9 ps
Level-1 inputs                      151.8, 162.5   161.4, 172.4
Leaf drivers, last-level halvings   2,542, 7       2,604, 9
Latest register under each          377.9 median,  388.0 median,
last-level buffer                   391.8 at 90%,  401.2 at 90%,
                                    406.5 latest   432.8 latest
=================================== ============== ==============

So about 10 ps of the estimate's rise sits above the first level, from the
multiplexer's distance and the slower edge it gives the trunk. On the routed
layouts the first stage's input reads 29.7 ps in r18 against 25.8 ps in the
routed trial of the r17 record, section 5.

The third level. The clock stage halves a last-level region whose centre
lies over a memory, and each half gets a buffer (commit f26dd9f); each
halving gives the third-level buffer above a fifth or sixth load on a net
that spans its whole region. On r18's routed layout the third-level buffers
with four loads clock their last-level buffers' inputs at 256 to 266 ps, and
the branches below them reach at most 353.2 ps but one. With more loads:

================ ===== =================== ===============
Level-3 buffer   Loads Level-4 inputs (ps) Latest (ps)
================ ===== =================== ===============
clk_core_1_1_0   6     278.2 to 283.6      374.9
clk_core_1_0_0   5     264.1 to 271.2      372.6
clk_core_1_3_3   6     266.4 to 272.7      365.7
clk_core_0_3_3   6     262.5 to 272.6      364.3
clk_core_1_0_1   5     261.3 to 264.4      364.3
clk_core_1_2_3   5     263.2 to 271.0      357.9
================ ===== =================== ===============

The one exception with four loads, clk_core_0_3_1 (362.9 ps), has
last-level regions 44 to 50 um wide. Thirteen last-level regions are wider
than 40 um on their longer side (up to 59.2 um, clk_core_1_0_0_2, whose
leaf wire takes 19.5 ps), and they are among the latest branches. The
despreader's and the rank engine's gates under clk_core_1_1_0_3 are the
latest leaf drivers; the registers that commit 4afa68f added to the
despreader and the TRS unit put two more halvings (9 against 7) near the
memories.

The changes of this run follow from that (commit 01557b7):

* the clock stage sets the core clock multiplexer against the west side of
  the trunk's first stage, on its row, and fixes it there;
* a last-level region wider than ``LAST_LEVEL_SPAN`` (40 um) is halved, as
  one over a memory is;
* a third-level region whose last level would take more than its four ways
  is halved at its own level, and each half gets a buffer and a last level of
  its own, so that no third-level buffer drives more than four loads unless a
  half still needs its halvings. The tree keeps four levels.

At the clock stage on r18's placement these read (same estimate as above):

======================================== ============ =========== ===========
Clock stage on r18's placement           Median (ps)  90% (ps)    Latest (ps)
======================================== ============ =========== ===========
r18's flow                               388.0        401.2       432.8
Region rules                             387.6        399.4       424.3
Region rules and the multiplexer         377.7        389.5       414.4
======================================== ============ =========== ===========

With the rules the tree has 227 buffers against 179: 7 regions halved at a
memory, 5 for their width and 9 third-level regions halved. The width rule
alone read 437.1 ps latest, and the third-level rule alone 424.3 ps.

3 Why r18's shift skew missed
=============================

The ECO's shift step takes the delay chain on the APB multiplexer's test
input out and builds it again on the extracted wires of the routed database,
while the new chain's own nets have no wires. Read in that step's way (slow
and fast corner loaded, late arrivals at the slow, early at the fast), r18's
databases give:

========================================= ================= =================
Database                                  APB tree, slow    APB tree, fast
========================================= ================= =================
``8_eco_shift.odb`` (chain unrouted)      377.7 to 394.9 ps 187.6 to 197.5 ps
``8_eco.odb`` (after the ECO's routing)   398.5 to 416.2 ps 200.3 to 210.3 ps
Core tree on ``8_eco.odb``                324.0 to 395.1 ps 184.0 to 234.7 ps
========================================= ================= =================

Routing the chain moved the APB tree 20.8 to 21.3 ps later at SS and 12.7 to
12.8 ps at FF. At SS, 7.8 ps of it is at the first delay cell's input (the
test_clk net routed again, 43.3 ps of slew against 36.5 ps) and 12.5 ps in
the six delay cells, each 1.2 to 3.3 ps slower with its routed output wire.
The balance had kept cells while the APB window's overshoot of the core
window fell, and that measure falls as the APB window nears either end of
the core window: it stopped with the APB tree at the core tree's late end at
SS (2.1 ps over it) and at its early end at FF (4.3 ps inside), so the routed
chain put it 21 ps above the core tree at SS.

The shift step now keeps a cell while it brings the middle of the APB
window nearer the middle of the core window at the worse corner, with the
APB arrivals taken ``TEST_CLOCK_ROUTE_ALLOWANCE_PS`` later (21 ps at SS and
13 ps at FF, the figures above) for the chain's wires, and logs the two
trees' joint spread with that allowance. On a copy of r18's routed database
(``8_route.odb``, seven threads) the step chose four HB4xp67 and no HB1xp67,
put the APB tree at 344.5 to 361.6 ps at SS and 171.0 to 180.9 ps at FF, and
gave a joint spread of 70.1 ps at SS and 50.3 ps at FF with the allowance,
which is the core tree's own spread.

4 Routed trial on r18's placement
=================================

Before the full run, the clock stage of commit 01557b7 ran on copies of
r18's databases up to placement (``make route`` with its build folder,
fourteen threads), to detailed routing. Its clock-stage database is the same
file as the flow's at 01557b7 (equal checksums); only a comment in
``flow/cts_shift.tcl`` changed after it started. Stage times: tree 22 s,
shift 203 s, repair 360 s, global routing 450 s, detailed routing 1,804 s at
25.8 GB, no router marker. After global routing setup read +0.7 ps at SS and
hold -15.8 ps at FF (r18: 0.0 and -16.9 ps), with no overflow.

``checks/check_clocks.tcl`` in func on that ``8_route.odb`` (before the ECO
stages, extracted by the check):

============================== ============= ============= =============
Figure, func                   SS            TT            FF
============================== ============= ============= =============
Insertion, latest flop         361.4 ps      298.5 ps      267.1 ps
Skew                           62.9 ps       59.9 ps       59.0 ps
Memories' insertion            333.6 ps      272.3 ps      241.6 ps
Register clock-pin slew        n/a           49.0 ps       n/a
============================== ============= ============= =============

Read pin by pin in OpenSTA on the same database (its extraction written to
SPEF), 231 registers are later than 350 ps, 132 later than 355 ps and 67
later than 360 ps (r18's final layout: 2,055, 1,064 and 620). The level-1
inputs come at 129.7 and 135.6 ps, against 135.2 and 140.6 ps in r18, and
the first trunk stage's input at 26.8 ps with a 20.3 ps slew. The latest
register, ``u_chstore.g_antenna[2].g_bank[0].capture[79]_reg``, hangs under
clk_core_1_0_0, a third-level half that still has six loads: three of them
are halved last-level regions of five leaf drivers each, at x = 241.1 um
beside the channel-store memory of antenna 2, bank 0, up to 46 um from the
buffer at (203.6, 53.5) um. Its net reaches them 25.8 ps after its output,
with an 81.4 ps slew, and its branches read 357.0 to 361.4 ps, 7 ps after
any other.

Two changes to that were tried at the clock stage alone, on the same
placement, and not taken; neither was routed:

======================================== ======== ======== ======== =========
Clock-stage estimate, latest register    Median   90%      97%      Latest
under each last-level buffer (ps)
======================================== ======== ======== ======== =========
Commit 01557b7                           377.7    389.5    395.8    414.4
Halving third-level regions again until  378.1    395.0    403.0    418.4
each fits in four (344 buffers, 36
halvings)
Each third-level buffer moved to the     377.6    391.0    399.8    411.0
middle of its loads' bounding box
======================================== ======== ======== ======== =========

The repeated halving made the second level's fanout larger everywhere; the
move gained at the latest branch of the estimate and lost at the 90th and
97th percentiles. The estimate does not rank the latest branches of the
routed layout (section 2 of the r17 record found the same), and there was
no time for a second routed trial before the full run had to start.

5 The ECO stage's stop
======================

The ECO's slew split (``flow/eco_cells.tcl``, ``split_slow_nets``, first in
a full run in r18) took its limit from ``sta::max_slew_check_limit``, the
limit of the block's worst slew check. In r18 that was a cell's 320 ps; in
r19, whose worst cell slew lay further from its limit, it was the PLL's own
25 ps on ``ref_clk`` (9.3 ps there, judged by ``check-clocks``), so the step
listed 333,276 input pins as within 10% of a 25 ps limit. It then looked up
the first of their nets by name in the database and stopped, since Yosys's
name ``u_rank.pivots$func$rtl/csi_rank.v:396$672.$result[1]`` is escaped
otherwise there.

Commit cffd775 judges standard-cell input pins only, against the cells'
Liberty default_max_transition read from the slow corner's files, and takes
each net through its timing object. It required one value, and stopped the
ECO stage again: the SIMPLE files give 4000 ps and the others 320 ps.
Commit f709569 takes the smallest and logs the set. The ECO stage then split
2 nets, with load pins at 291.9 and 296.1 ps against a bound of 288.0 ps.

6 The layout's figures
======================

The flow's own figures after the final stage (``9_final.txt`` and
``9_final_shift.txt``): setup +10.9 ps at SS and hold +6.6 ps at FF in func,
TNS 0; shift setup +4,758.0 ps at SS; 183,189 cells, SLVT 2.5%. The ECO's
routing took 1,891 s at 25.9 GB and left no router marker, and the stages
from the ECO to the shift report took 2,812 s by hand (19:08:44 to 19:55:36 UTC).

``make check-clocks`` on the final database (four threads, in the clone):

====================== ========= ========= ========= ========= =========
Figure                 SS        TT        FF        r18 SS    Limit
====================== ========= ========= ========= ========= =========
func insertion         362.3 ps  299.3 ps  267.8 ps  374.9 ps  350 ps
func skew              62.6 ps   59.7 ps   58.7 ps   71.1 ps   80 ps
shift insertion        382.6 ps  311.9 ps  276.8 ps  416.2 ps  350 ps
shift skew             62.6 ps   59.7 ps   73.7 ps   92.2 ps   80 ps
memories, func         334.5 ps  273.0 ps  242.3 ps  368.9 ps  350 ps
memories, shift        354.8 ps  285.7 ps  251.2 ps            350 ps
clock-pin slew         n/a       47.2 ps   n/a       52.0 ps   60 ps
reference slew         9.3 ps    6.5 ps    5.1 ps    9.3 ps    25 ps
====================== ========= ========= ========= ========= =========

The latest register at SS is ``u_chstore.g_antenna[2].g_bank[0].capture[21]_reg``
under clk_core_1_0_0, as in the routed trial (361.4 ps there), and the
earliest ``u_trs.u_cordic.angle[12]_reg`` (299.7 ps). In shift the APB tree
now lies inside the core tree's window at SS and TT; at FF its earliest
register, ``u_regs.pll_fbdiv_q[9]_reg``, is the block's earliest (203.1 ps),
6 ps below the core tree's, as the shift step's log foretold (offset 24.5 ps
early at the fast corner, joint spread 55.5 ps there with the allowance);
73.7 ps leaves 6.3 ps of the 80 ps.

``make check-layout`` (two threads, in the clone) passes every item: the
trunk (3 nets, 3 M6 segments at 0.160 um or wider, none narrower), the
reserved M7 tracks, the PLL keep-out and box, the reference route, SLVT 2.5%
and utilization 57.0%. ``check-scan`` and ``check-reset`` were not run on
this layout.

So against the rule of the item: shift skew is met again at every corner,
shift insertion at SS (382.6 ps) is below the 395.5 ps stated before, and
func insertion at SS (362.3 ps) is 9.7 ps later than the 352.6 ps stated
before, which a listed miss may not exceed. The cause of the last 10 ps is
the clk_core_1_0_0 half of section 4.

``signoff run signoff/pinedale_csi.toml --only slack,clocks,electrical -j 6``
with its own output folder was started on the final database in the clone
at 19:57 UTC. By 20:36 UTC it had printed ``PASS slack 42 of 42 items
passed`` (1,538 s) and ``PASS electrical 13 of 13 items passed`` (1,537 s);
``clocks`` had not ended when the session had to land its work, and the
run's slack figures, printed at its end, are not known. This is no
sign-off: the other checks were not run on this layout.

7 What remains
==============

* A full ``make signoff`` of commit f709569 or later, in a fresh clone, with
  the whole sign-off run and the project's checks. This session had no time
  left for one after the ECO stage's stop.
* Func insertion at SS: 9.7 ps over r17's figure. The next changes to judge
  on a routed trial are the two of section 4 that were read at the clock
  stage only, or a rule that bounds the distance from a third-level buffer
  to its farthest load rather than the count of its loads.
* ``flow/eco_cells.tcl`` is also an input of the clock stage's content
  stamp, so a change to the ECO's procedures runs the clock stage and every
  stage after it again.

8 Other runs of this record's session
=====================================

Besides the runs of sections 2 to 6:

* The first start of section 4's routed trial (commit 01557b7's region rules
  without the multiplexer's placement, on r18's placed databases, fourteen
  threads) was stopped in global routing, after its clock stage (setup
  -0.1 ps at SS, hold -5.6 ps at FF), when section 2's multiplexer finding
  came in; the trial of section 4 was then started again with both changes.
  It gave no routed figure.
* Local CI, ``.ci/run`` with an empty HOME in a fresh clone: commit 01557b7
  passed in 784 s (beside r19, at low priority), and commit 9c7345c, which
  adds the slew-split repairs of cffd775 and f709569 and this record's first
  text, passed in 762 s. Neither runs the ECO stage.
