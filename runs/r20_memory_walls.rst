.. ==================================================================
.. r20_memory_walls.rst
.. Full run with the clock tree cut at the memories
.. ==================================================================

=====================================================================
Run r20: clock tree regions cut at the memories
=====================================================================

1 Run
=====

Run r20 is ``make THREADS=14 signoff`` in a fresh clone of commit e350092,
with an empty HOME, started at 22:25 UTC on 2026-12-28. It carries the
memory cuts and the last-level share rule of that commit (section 3) on the
flow of run r19 with the slew-split repairs of commits cffd775 and f709569.
Its placement gave the same clock stage as the trial of section 3 (the same
counts of buffers, halvings and cuts in the clock stage's log). Stage times,
fourteen threads:

============== ======== ============
Stage          Time (s) Peak (MB)
============== ======== ============
1_synth        107      1,164
4_pdn          141      1,237
5_place        202      1,876
6_1_tree       22       1,546
6_2_shift      217      3,257
6_3_repair     377      3,791
7_grt          451      5,140
8_route        1,752    25,717
8_eco_shift    208      6,302
8_eco          315      6,566
8_eco_route    1,805    26,272
8_eco_vt       191      4,626
9_final        254      7,152
9_timing_shift 138      6,040
============== ======== ============

The whole ``signoff run --record`` then took 5,127 s and ended **SIGNOFF
PASS**: 27 checks passed, none failed (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable). The project's checks followed in
the same ``make signoff``.

2 Why r19's latest branches were late
=====================================

All figures in this section were read in OpenSTA at SS in the func mode,
from the PLL pin, with the SDC's derates, by scripts that were not kept in
the repository, on r19's final database with the flow's own extraction
(``9_final.spef``); they agree with ``check-clocks`` on that database
(latest register 362.3 ps).

The latest registers of r19 hang under the third-level buffer
clk_core_1_0_0 at (203.6, 53.5) um, west of the channel-store memory of
antenna 2, bank 0 (x = 215.8 to 232.5 um, y = 2.2 to 86.2 um). Three of its
six loads are last-level buffers in the channel east of that memory, at x =
241.1 um. Its routed net rises on M5 from the buffer to y = 74.1 um, crosses
the memory on M6 there, and runs down the channel on M5 to y = 18.1 um: about
114 um from the buffer's pin to its farthest load, against 73 um between
them in x and y. The loads in the channel see their inputs 23 to 26 ps after
the buffer's output, with 75 to 81 ps of slew, and their registers are the
block's latest:

================= ============ ============ ============ ==============
Last-level buffer Place (um)   Input (ps)   Slew (ps)    Latest (ps)
================= ============ ============ ============ ==============
clk_core_1_0_0_1  241.1, 18.1  291.5        81.4         362.3
clk_core_1_0_0_5  241.1, 64.0  285.1        64.8         360.5
clk_core_1_0_0_2  241.1, 43.7  288.9        74.7         357.7
================= ============ ============ ============ ==============

The buffer's output is at 265.7 ps; its loads west of the memory see their
inputs at 268.6 to 274.3 ps. The next latest branch, clk_core_1_3_4_1 at
354.6 ps, is the same case at antenna 1's bank 2 (x = 278.7 to 295.5 um):
its third-level buffer stands at x = 271.0 um and two of its loads at x =
308.4 um, across the memory. After these come last-level buffers with 20 or
21 leaf drivers at 351.6 to 353.1 ps.

The tree splits each region at the median of its longer side (``split_parts``
in ``flow/cts.tcl``), and a region that a memory crosses keeps loads on both
sides of it. The last level's halving at a memory (commit f26dd9f) only
moves a last-level buffer whose own centre lies over a memory; the levels
above have no such rule.

3 Routed trials on r19's placement
==================================

Two changes were routed on copies of r19's databases up to placement
(``make route`` with a build folder of its own, from the clock stage on),
and read with ``checks/check_clocks.tcl`` in func at SS on ``8_route.odb``
(before the ECO stages, extracted by the check). r19's tree on the same
placement read 361.4 ps in the routed trial of the r19 record, section 4.

Memory cuts alone (the flow of commit c39d88e with the cut of commit e350092
but without its last-level share rule, run from the working tree before
that commit), fourteen threads: the tree took 216 buffers (227 in r19), with 10
cuts at a memory. Stage times: tree 22 s, shift 213 s, repair 384 s, global
routing 437 s (no overflow, 18.21% of resources), detailed routing 1,857 s at
26.2 GB with no violation left.

============================== ============= =============
Figure, func at SS             r19's tree    Memory cuts
============================== ============= =============
Insertion, latest flop         361.4 ps      358.5 ps
Skew                           62.9 ps       61.4 ps
Memories' insertion            333.6 ps      335.9 ps
============================== ============= =============

The latest register is now ``u_detector.g_cand[2].term_i[3][9]_reg``, under
clk_core_1_3_2_2, a last-level buffer with 29 leaf drivers over 16.7 by 28.9
um: its leaf drivers' inputs come 28.7 ps after its output (read in OpenSTA on
the trial's extraction, written to SPEF). A cut at a memory leaves the two
sides unequal (each keeps at least a quarter), and ten last-level buffers
then drove 22 to 30 leaf drivers, where the median splits of r19 gave at
most 21. The next latest were clk_core_0_3_3_3 (25 leaf drivers, 25.7 ps,
356.3 ps) and clk_core_1_0_3_3 (22, 18.5 ps, 354.7 ps); last-level buffers
with 20 or 21 leaf drivers took about 15 ps. The memory crossings were gone
from the latest branches.

So commit e350092 also halves a last-level part with more leaf drivers than
an even split gives it: the leaf drivers over the number of last-level parts
that the levels' ways make (2,604 over 128, so 21). At the clock stage on
r19's placement the tree then has 228 buffers, 2 parts halved for their
count and 10 third-level parts halved above them, and at most 21 leaf
drivers under a last-level buffer. That tree was not routed as a trial; run
r20 routes it (section 4).

Third-level nets on M6 and M7: r19's tree (the flow of commit c39d88e), with
its third-level nets added to ``UPPER_CLOCK_NETS`` on make's command line so that they take the upper levels' double spacing
and global-routing guides on M6 and M7 (52 nets on the rule against 11),
eight threads at a lower priority beside the memory-cut trial.
Stage times: tree 21 s,
shift 215 s, repair 382 s, global routing 522 s (no overflow, 18.26% of
resources), detailed routing 4,185 s at 24.9 GB (eight threads, sharing the
machine with the other trial and with run r20), with no violation left.

============================== ============= =============
Figure, func at SS             r19's tree    Third level
                                             on M6 and M7
============================== ============= =============
Insertion, latest flop         361.4 ps      351.7 ps
Skew                           62.9 ps       52.9 ps
Memories' insertion            333.6 ps      333.4 ps
============================== ============= =============

The crossing loads of clk_core_1_0_0 now see their inputs at 277.7 to 280.0
ps with 43 to 49 ps of slew (against 288.2 to 290.8 ps and 75 to 81 ps), and
its latest register reads 350.3 ps (361.4 ps); clk_core_1_3_4's branch reads
351.7 ps (353.9 ps). Of the 51 first- to third-level subtrees, 37 read
earlier than with r19's routing (by up to 5.5 ps besides the 11.1 ps of
clk_core_1_0_0), and 14 later, by up to 3.5 ps. The latest register is
``u_despreader.wr_data[141]_reg`` under clk_core_1_3_4_1, and the top is
flat: the latest registers under the next three last-level buffers read
351.5, 350.6 and 350.3 ps. This trial ended while run r20 was already in
detailed routing, so its change is not in r20; r17's record, section 8, had
read no gain from routing the third and the last level on M6 and M7 on r17's
tree, which had no such crossing.

4 The run
=========

The clock tree of commit e350092 has 228 buffers over 2,604 leaf drivers:
1 last-level part halved at a memory, 5 over 40 um, 2 over 21 leaf drivers,
10 third-level parts halved above them, and 10 cuts at a memory. After
global routing the flow read setup -0.3 ps at SS and hold -13.5 ps at FF,
with no overflow; detailed routing and the ECO's routing ended with no
violation.

``check_clocks.tcl`` in func at SS on ``8_route.odb``, before the ECO stages,
read 354.6 ps at ``u_despreader.wr_data[348]_reg`` (r19's tree on the same
placement: 361.4 ps), skew 55.1 ps, memories 340.0 ps. Read in OpenSTA on
that database's extraction, the top is flat: the latest registers under the
six latest last-level buffers read 354.6, 353.1, 352.4, 352.3, 351.5 and
351.3 ps, with 12 to 21 leaf drivers each and their leaf drivers' inputs 6.8
to 12.6 ps after the buffers' outputs; no branch crosses a memory. The
right-hand first-level buffer clk_core_1 takes its input 6.0 ps after
clk_core_0 (136.5 against 130.5 ps: 109 um of tap net against 65 um), and
the second-level buffers of the right half now drive five or six loads (four
to seven over the die), with
third-level inputs at 228.5 to 233.1 ps on the latest branches.

The flow's figures after the final stage: setup +6.4 ps at SS and hold +5.4
ps at FF in func, TNS 0; shift setup +4,758.1 ps at SS and hold +5.4 ps at
FF; 182,945 cells, 28,112.5 um2, SLVT 2.6%. Sign-off's slack: 42 of 42
items, setup +6.4 ps and hold +5.4 ps (``runs/signoff.csv``); electrical 13
of 13; IR VDD 1.85% (13.0 mV at a channel-store memory), VSS 1.81% (12.7 mV
at clk_core_1_0_2_0), VDDPLL 0.76%, VSSPLL 0.80%; drc, lvs and routing pass.

The project checks, in the same ``make signoff``: ``check-scan`` passes (64
chains, 29,941 flops, 12 lockup latches, 30,017 links traced, seed
pine_needle), ``check-reset`` passes on the RTL and the gate netlist, and
``check-clocks``:

====================== ========= ========= ========= ========= =========
Figure                 SS        TT        FF        r19 SS    Limit
====================== ========= ========= ========= ========= =========
func insertion         355.0 ps  287.4 ps  254.9 ps  362.3 ps  350 ps
func skew              54.5 ps   47.6 ps   46.0 ps   62.6 ps   80 ps
shift insertion        374.8 ps  299.6 ps  263.5 ps  382.6 ps  350 ps
shift skew             54.5 ps   47.6 ps   60.8 ps   62.6 ps   80 ps
memories, func         340.5 ps  277.5 ps  246.0 ps  334.5 ps  350 ps
memories, shift        360.3 ps  289.7 ps  254.6 ps  354.8 ps  350 ps
clock-pin slew         n/a       46.3 ps   n/a       47.2 ps   60 ps
reference slew         9.3 ps    6.5 ps    5.1 ps    9.3 ps    25 ps
====================== ========= ========= ========= ========= =========

The latest register at SS is ``u_despreader.wr_data[348]_reg`` in both
modes; the earliest is ``u_trs.u_cordic.angle[12]_reg`` (300.5 ps in func).
In shift at FF the earliest is ``u_cfg_sync.busy_q_reg`` at 202.7 ps, an
APB-tree register.

``check-layout`` passes every item: the trunk (3 nets, 3 M6 segments at
0.160 um or wider, none narrower; M6 103.0 um, M7 82.7 um), the reserved M7
tracks (1,913 of 5,738 blocked, no shape on them), the PLL keep-out and box,
the reference route (two BUFx6f), SLVT 2.6% and utilization 57.0%. ``make
signoff`` exits with status 2 on the failed clock checks, after every check
has run.

``make views`` in the clone after ``make signoff`` built the hand-off views
in about five minutes (01:50 to 01:55 UTC), and ``make check-views`` passed
every item (426 signal pins in the LEF, 1,913 reserved M7 tracks open, and
576 slacks a corner between the flat timing and the models within 2.0 ps at
SS, TT and FF); the models put the ``core_clk_out`` edge 95.6 to 104.7 ps
after the PLL pin at SS.

So against the rule of the item: shift skew is met at every corner in a
full run, shift insertion at SS (374.8 ps) is below the 395.5 ps stated
before, and func insertion at SS (355.0 ps) is 2.4 ps later than the 352.6
ps stated before, which a listed miss may not exceed.

5 What remains
==============

* Func insertion at SS: 355.0 ps against r17's 352.6 ps and the 350 ps
  limit. The routed trial of section 3 with the third-level nets on M6 and
  M7 read 351.7 ps before the ECO stages on r19's tree; the same routing on
  the tree of commit e350092 (the flow of e350092 with the same
  ``UPPER_CLOCK_NETS`` on make's command line; a routed trial on r20's
  placed databases, six threads at a lower priority beside r20, from the
  clock stage to detailed
  routing: global routing setup -0.0 ps at SS and hold -13.5 ps at FF,
  detailed routing 4,839 s with no violation left) read 358.6 ps at
  ``u_despreader.wr_data[348]_reg``, skew 59.7 ps, memories 343.5 ps, 4.0 ps
  later than r20's own routing. So the two changes do not add, and the M6
  and M7 routing gains on r19's tree only where its nets crossed a memory.
  Neither trial is a full run.
* The first-level halves start 6 ps apart (section 4), and the cuts put the
  right half's second-level buffers at five or six loads; the next change to
  judge on a routed trial is a tap that balances the two first-level nets,
  or r19's tree with the third level on M6 and M7 as a full run.

6 Other runs of this record's session
=====================================

Besides the runs of sections 2 to 5, these were made and decided something;
none of them is a full run, and their scripts were not kept in the
repository.

* The clock stage alone (``flow/cts.tcl`` with ``make tcl``, 22 s) on a copy
  of r19's placement, for each form of the cut, read with the clock stage's
  estimate (placement wires, clock wires as M5) in OpenSTA at SS in func,
  latest register under each last-level buffer:

  ========================================= ======= ====== ====== ======= =======
  Clock stage on r19's placement            Buffers Median 90%    97%     Latest
  ========================================= ======= ====== ====== ======= =======
  r19's tree (commit 01557b7's rules)       227     377.8  389.5  398.7   414.4
  Cut along the longer side only            205     377.6  391.4  403.4   407.9
  Cut along either side (the routed trial   216     377.6  395.0  400.5   403.6
  of section 3)
  Commit e350092 (with the share rule)      228     377.8  392.7  397.1   403.6
  ========================================= ======= ====== ====== ======= =======

  With the cut along the longer side only, clk_core_1_0_0 still drove loads
  on both sides of antenna 2's bank 0 (at x = 181.2, 196.1 and 241.1 um) and
  clk_core_1_3_4 on both sides of antenna 1's bank 2, since those regions
  were halved along their other side; so the cut looks along either side.
  The share rule left at most 21 leaf drivers under a last-level buffer (30
  without it). The estimate does not see a net's climb over a memory, and
  was used for the tree's shape only.
* Global-route estimates: ``global_route`` as the flow's global-routing stage
  runs it, with ``estimate_parasitics -global_routing``, on r19's clock-stage
  databases, to judge trees without detailed routing. On r19's
  ``6_cts.odb`` the latest register read 436.8 ps, under clk_core_1_0_0; on
  r19's ``6_1_tree.odb`` 433.0 ps, under clk_core_1_3_4, with
  clk_core_1_0_0's branch at 419.0 ps; on the memory cut's ``6_1_tree.odb``
  434.9 ps. The routed trials read 361.4 and 358.5 ps for those two trees, in
  the other order, so global-route estimates were not used to choose.
* Local CI, ``.ci/run`` with an empty HOME in a fresh clone of commit
  fc9f612 (this record's first text): passed in 748 s. It does not run the
  clock stage.
