.. ==================================================================
.. r14_release.rst
.. Release run from a fresh clone
.. ==================================================================

=====================================================================
Run r14: the release run from a fresh clone
=====================================================================

1 Run
=====

Run r14 is ``make THREADS=14 signoff`` and then ``make THREADS=14 views`` in a
fresh clone of commit 070a1ac, with an empty HOME, on the frozen RTL of commit
c68834b. Every stage ran from synthesis, on fourteen threads; nothing was taken
from an earlier build. ``make signoff`` runs every stage, then the whole
``signoff run signoff/pinedale_csi.toml --record -j 14`` and the project's
checks. The run started at 19:07 UTC.

It differs from run r13 (``runs/r13_release.rst``) in the clock stage only,
where r13's two worst drops stood (r13 record, section 4):

- a tree buffer with no quiet spot within 12 um takes the column midway
  between a VDD and a VSS strap that both cross its own row segment (commit
  694e07b);
- a tree buffer whose centre lies over a memory or its halo takes the nearest
  free spot midway between such a strap pair on any row segment with room for
  it (commit 070a1ac, section 2).

Its ``signoff/pending`` holds no ``ir`` row. Commit db48c1d, which makes
``make ir`` connect every cell to its supply nets, changes no stage.

The stage times and peak memory are given below.

============== ======== ======== ============
Stage          Threads  Time (s) Peak (MB)
============== ======== ======== ============
1_synth        14       219      1,071
2_scan         14       10       539
3_floorplan    14       20       612
4_pdn          14       252      1,234
4_pdn_grid     14       80       n/a
5_place        14       334      1,774
6_1_tree       14       38       1,414
6_2_shift      14       367      3,238
6_3_repair     14       643      3,752
7_grt          14       892      5,043
8_route        14       2,997    26,183
8_eco_shift    14       322      6,263
8_eco          14       436      6,168
8_eco_route    14       2,932    25,779
8_eco_vt       14       270      4,601
8_eco_vt_apply 14       6        703
9_final        14       357      7,135
9_gds          14       34       2,015
============== ======== ======== ============

The placement's timing reports (40 s and 38 s) are not in the table. From
synthesis to GDS took 2 h 52 min (19:07 to 22:00 UTC).

Clock-stage trials of commit 603bd4e on r13's placement (one or two threads
each) ran beside the stages from the clock stage to global routing, which
therefore took longer than in r13 (global routing 892 s against 678 s).

2 Tree buffers over the memories
================================

On r13's placement the tree's top-down split puts the centre of eight
BUFx24 tree buffers over a memory or its halo, where no row is. Up to commit
694e07b such a buffer took the column between straps nearest its centre at
that y, and the legalizer then moved it to the nearest free row: 3.6 to
19.8 um, clk_core_1_0_0_1 to the west end of the 11 um channel segment from
234.522 to 245.484 um, fed from one side, where r13 read its worst VDD drop
(18.5 mV). Eight of r13's eleven worst tree buffers in sign-off's ``ir`` were
these buffers. Each now takes the nearest spot midway between a VDD and a VSS
strap that both cross a row segment with room for the cell, and a spot is
given once. The stage's log in this run:

::

   cts: a BUFx24_ASAP7_75t_SL centred over a memory at (224.6, 44.6) um takes the pair spot 17.3 um away
   cts: a BUFx24_ASAP7_75t_SL centred over a memory at (223.2, 52.7) um takes the pair spot 18.7 um away
   cts: a BUFx24_ASAP7_75t_SL centred over a memory at (311.8, 47.2) um takes the pair spot 23.3 um away
   cts: core tree of 170 buffers over 2542 leaf drivers, 22 beyond 12 um of a quiet spot, 0 of them moved out of a segment with no strap pair, 8 centred over a memory

This run's placement reads r13's timing (setup -7.6 ps, TNS -118.1 ps, hold
+34.1 ps) and its clock stage logs the same memory buffer positions and spot
moves as the trial of commit 070a1ac on r13's placement. On that placement, at
the tree stage (placement wires, SS), all 174 tree
buffers stand within 0.6 um of their spot, the latest flop is at 425.7 ps and
the spread 82.2 ps (421.6 and 78.0 ps with 694e07b alone), and ``make ir``
reads 7.2 mV at clk_core_1_0_0_1 (11.9 mV before) and 7.9 mV at most at a tree
buffer.

3 Stages
========

Placement read setup -7.6 ps (TNS -118.1 ps) with ideal clocks and hold
+34.1 ps, as r13 did. The clock stage ended at setup -0.1 ps SS and hold
-3.1 ps FF, and global routing at setup +0.1 ps SS and hold -6.4 ps FF with
the flow's extra 30 ps of hold uncertainty at the memories, with no overflow
(18.07% of resources, 1,621,574 um).

Detailed routing ended clean after its tenth pass (52,833, 7,208, 4,859, 263,
58, 28, 17, 8, 8 and 0 markers) in 50 minutes at 26.2 GB.

The timing ECO's shift step took the test clock's chain out and built it again
on the extracted wires:

::

   test_clock_balance: core tree 28869 flops, mean arrival 340.7 ps; APB tree 491 flops, 142.2 ps; gap 198.4 ps
   test_clock_balance: HB4xp67_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 1, 198.5 ps of delay against a gap of 198.4 ps
   scan_hold: 1641 scan inputs below 10 ps, 1641 hold cells inserted
   [INFO RSZ-0032] Inserted 1801 hold buffers.

At its start the functional step read setup +7.6 ps SS and hold -13.6 ps FF
(TNS -38.5 ps); it changed 3,546 cells and buffered no port. Its routing
removed the wires of all 178,427 routed nets, kept their guides, and ended clean after
its ninth pass (53,350, 6,972, 4,599, 174, 39, 28, 18, 18 and 0 markers) in
49 minutes at 25.8 GB.

The threshold swap read the rerouted database at setup +5.6 ps SS, above its
5.0 ps margin, and swapped nothing:

::

   eco_vt: setup WNS 5.6 ps at the start, margin 5.0 ps
   eco_vt: func hold WNS 1.4 ps, 0 swaps taken back
   eco_vt: 0 cells on SLVT twins; setup WNS 5.6 ps (from 5.6), hold WNS 1.4 ps

The final stage's extracted timing is given below.

::

   setup_wns_slow_ps        5.6
   hold_wns_slow_ps         24.6
   setup_wns_fast_ps        220.4
   hold_wns_fast_ps         1.4
   setup_tns_ps             0.0
   hold_tns_ps              0.0
   cells                    182194
   cell_area_um2            27860.8
   slvt_pct                 2.7

4 Sign-off
==========

The whole ``signoff run signoff/pinedale_csi.toml --record -j 14`` started at
22:00 UTC on the routed database and ended SIGNOFF PASS after 8,370 s (2 h
20 min), with 27 checks passing and none failing; lock is N/A in the clone,
which has no locked copy beside it to compare, and antenna is N/A, since the
kit has no antenna rules.

::

   PASS  size         2 of 2 items passed, 45 s
   PASS  bench        15 of 15 items passed, 68 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  placement    4 of 4 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 783 s
   PASS  gatesim      20 of 20 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  lvs          7 of 7 items passed, 2576 s
   PASS  rtl          7 of 7 items passed, 2962 s
           note: not a full proof: 675 of 92549 compare points rest on 20000 random cycles (...)
   PASS  electrical   13 of 13 items passed, 3131 s
   PASS  parasitics   3 of 3 items passed, 3136 s
   PASS  slack        42 of 42 items passed, 3144 s
   PASS  corners      11 of 11 items passed, 3144 s
   PASS  crossings    9 of 9 items passed, 3199 s
   PASS  power        5 of 5 items passed, 5217 s
   PASS  exceptions   3 of 3 items passed, 6594 s
   PASS  constrained  19 of 19 items passed, 6594 s
   PASS  clocks       13 of 13 items passed, 6595 s
   PASS  sdc          22 of 22 items passed, 6595 s
   PASS  grid         11 of 11 items passed, 7066 s
   PASS  macros       15 of 15 items passed, 7702 s
   PASS  ir           4 of 4 items passed, 7719 s
   PASS  routing      6 of 6 items passed, 8370 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=96765 core_area_um2=94058 cell_area_um2=27861 wire_length_um=1.3362e+06 power_mw=113.11 period_ns=8.138 setup_slack_ns=0.005644 hold_slack_ns=0.001365 ...
   SIGNOFF PASS pinedale_csi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack: setup +0.005644 ns (func, SS), hold +0.001365 ns (FF, in
both modes, at u_report.g_entry[11].word[28]_reg); each of the 42 items
(setup, hold, recovery, ports, pulse width and period for each mode and
corner) has a positive worst slack. The drc deck ran on 206 of the
die's 1,026 windows and found no marker in a rule that stock blocks keep;
100,888 markers lie in 25 rules that stock blocks break too. Power is
113.1 mW. The whole run's ``ir`` (4 of 4 items) read the same drops as the
run of ``ir`` alone below.

The static drop of each net, from ``signoff run signoff/pinedale_csi.toml
--only ir --out build/signoff_ir -j 2``, run in the clone beside the whole
sign-off on the same final database (PASS, 4 of 4 items, 1,827 s), is given
below against r13's sign-off.

====== ====== ==================================== ====================================
Net    Limit  r13                                  r14
====== ====== ==================================== ====================================
VDD    2%     18.5 mV, 2.64%, at clk_core_1_0_0_1  12.9 mV, 1.84%, at a channel-store
                                                   macro (356.876, 44.064) um
VSS    2%     19.8 mV, 2.82%, at clk_core_1_1_0_0  12.7 mV, 1.81%, at clk_core_1_0_0_2
                                                   (241.866, 17.28) um
VDDPLL 2%     5.3 mV, 0.76%                        5.3 mV, 0.76%
VSSPLL 2%     5.6 mV, 0.80%                        5.6 mV, 0.80%
====== ====== ==================================== ====================================

No cell reads over 14 mV on either net, and the median cell reads 1.1 mV. The
three buffers of r13's misses now read as follows.

==================== ============================ ============================
Buffer               r13                          r14
==================== ============================ ============================
clk_core_1_0_0_1     18.5 mV VDD at (235.44,      9.0 mV VDD, 10.6 mV VSS at
                     52.65) um                    (241.866, 52.65) um
clk_core_1_1_0_0     19.8 mV VSS at (294.30,      11.5 mV VSS at (288.63,
                     21.60) um                    21.60) um
clk_core_1_2_3_1     14.2 mV VDD at (225.29,      8.6 mV VDD at (219.402,
                     184.41) um                   184.41) um
==================== ============================ ============================

The worst VDD point, the channel-store macro u_chstore.g_antenna[3].g_bank[2],
read 12.9 mV in r13 as well; the worst tree buffer on VDD is clk_core_1_1_0_1,
10.8 mV. The margins left are 1.1 mV on VDD and 1.3 mV on VSS.

5 Project checks
================

The project's checks ran in the clone beside sign-off, on the same final
database (``make check-clocks``, ``check-layout``, ``check-scan`` and
``check-reset`` from 22:01 UTC, on four threads). ``check-clocks`` reads the
final database with the extracted wires read back from SPEF, one session for
each mode and corner. Its figures are given below.

================================ ============ ============ ============ ========
Figure                           SS           TT           FF           Limit
================================ ============ ============ ============ ========
Insertion, func, latest flop     369.0 ps     304.9 ps     273.6 ps     350 ps
Skew, func                       66.4 ps      61.1 ps      60.1 ps      80 ps
Insertion, shift, latest flop    385.8 ps     315.6 ps     281.4 ps     350 ps
Skew, shift                      66.4 ps      74.4 ps      97.7 ps      80 ps
Register clock-pin slew                       54.8 ps                   60 ps
Reference route slew             9.3 ps       6.5 ps       5.1 ps       25 ps
================================ ============ ============ ============ ========

Against r13, insertion rose by 4.4 ps at SS in func (364.6 ps) and skew by
5.0 ps (61.4 ps). The eight tree buffers of section 2 now stand 7.5 to
23.3 um from their loads' centre; at the tree stage on r13's placement the
same change had moved the latest flop by 4.1 ps (421.6 to 425.7 ps) and the
spread by 4.2 ps. At FF in shift the APB tree's earliest flop,
u_cfg_sync.status_q[45]_reg, sees the edge at 183.7 ps against 281.4 ps for
the latest core flop, as in r13 (DR-18).

``check-layout``: SLVT 4,928 of 182,194 cells (2.7%), utilization 0.568, the
reference route through two BUFx6f, the 1,913 reserved M7 tracks and the PLL
keep-out and box pass; the trunk item fails, with 104.4 um of M6 and 84.1 um
of M7 on the three trunk nets at the default 0.032 um width (DR-15).
``check-scan`` shifts all 64 chains (29,311 flops, 457 and 458 links, 11
lockup latches) through on the final netlist, seed pine_needle, and passes.
``check-reset`` passes on the RTL and the gate netlist.

``make signoff`` then ran all four checks after sign-off and printed the same
figures and misses: ``check-clocks`` failed insertion at SS in func (369.0 ps)
and in shift (385.8 ps at the flops, 362.3 ps at the memories' clock pins) and
shift skew at FF (97.7 ps), ``check-layout`` failed the trunk width, and
``check-scan`` and ``check-reset`` passed. Each of these misses is an item of
``signoff/pending``. ``make signoff`` ended at 00:40:45 UTC with exit status 2
after 19,993 s (5 h 33 min), and the ``make views`` that followed found the
views of section 6 up to date (5 s).

6 Views
=======

``make views`` built the views in the clone in 541 s and ``make check-views``
checked them in 422 s, both from the final database while sign-off ran:

- the LEF (2.7 MB): size as the die, 426 signal pins matching the layout, the
  1,913 reserved M7 tracks open over the whole die, M1 to M7 obstructed, and
  102, 110, 3 and 3 supply pin shapes of VDD, VSS, VDDPLL and VSSPLL at their
  feed points: pass;
- the timing models at SS, TT and FF (237 kB each, each written in an
  OpenROAD session of its own corner): 574 slacks each against the flat
  block, largest difference 0.0 ps in every arc type: pass; ``core_clk_out``
  at 94.6 to 103.7 ps after the PLL pin at SS, 77.7 to 84.6 ps at TT and 68.7
  to 74.7 ps at FF;
- the GDS (342 MB), the netlists (23 MB and 109 MB), the SPEF (333 MB each),
  the SDC of each mode and the PLL views, copied.

7 Verdict and what stays open
=============================

Release 1.0 is commit 070a1ac. Sign-off passed every check (SIGNOFF PASS,
27 checks), ``ir`` among them, which r13 had failed; the project's checks fail
only the three items that ``signoff/pending`` lists with their figures:
clock insertion at SS (369.0 ps in func and 385.8 ps in shift, against
350 ps; DR-14), shift skew at FF (97.7 ps against 80 ps; DR-18) and the
trunk's planned M6 width (DR-15). ``make views`` built the hand-off views from
the same final database, and ``make check-views`` passed on them.

Left open with their causes: the three items above; the IR margins of 1.1 mV
on VDD and 1.3 mV on VSS; the PLL bump sites (DR-19) and the M7 islands of the
stacks (DR-21), which sign-off's sampled drc does not flag; and the 675 of
rtl's 92,549 compare points that rest on random cycles. Commit 603bd4e, after
the release, sizes the shift chain on both corners (section 6.1 of the
specification); it is judged at the clock stage only.

8 After the release: the shift chain of commit 603bd4e, routed
================================================================

The ECO stages of commit 603bd4e (``eco_shift.tcl``, ``eco.tcl``,
``eco_route.tcl``, ten threads, in a scratch build) ran on a copy of this
run's ``8_route.odb``. The shift step rebuilt the test clock's chain on the
extracted wires with both corners loaded as four SLVT HB4xp67 and one
HB1xp67 (APB tree 360.1 to 377.0 ps late at SS, core 316.4 to 383.9 ps), with
865 hold buffers against this run's 1,801; the ECO route ended clean in
4,242 s. ``check-clocks`` on that database, with extracted wires read back
from SPEF, reads shift skew 76.3 ps at SS, 60.2 ps at TT and 59.2 ps at FF
(this run: 66.4, 74.4 and 97.7 ps), shift insertion 395.8 ps at SS (385.8 ps)
at an APB register, and func insertion 368.1 ps and skew 65.8 ps at SS. The
threshold swap, final stage and sign-off were not run on it, so it is no
sign-off result.

9 Trials of this session that decided a change
==============================================

Each ran in a scratch build on r13's databases, with the flow at the commit
named.

``make ir`` on r13's final database (commit db48c1d's ir.tcl, six threads),
against r13's sign-off ``ir`` at the same cells; this is why the ``ir``
pending row was dropped only with section 2's change, and why sign-off's own
``ir`` was run beside the whole run (section 4):

========================= ==================== ==================== =====================
Database                  VDD worst            VSS worst            Sign-off, r13
========================= ==================== ==================== =====================
r13 final                 12.3 mV at           11.2 mV at           18.5 and 19.8 mV at
                          clk_core_1_0_0_1     clk_core_1_1_0_0     the same cells
070a1ac tree stage on     13.4 mV at a logic   9.8 mV               n/a
r13's placement           row end; 7.9 mV at
                          most at a tree
                          buffer
========================= ==================== ==================== =====================

At the twelve worst tree buffers of each net sign-off read 1.2 to 2.2 times
``make ir``'s figure. The first tree-stage run stopped on a missing reports
folder and was run again; the table gives the second.

Shift-mode chain at the clock stage (``cts_shift.tcl`` on the tree of commit
070a1ac, r13's placement, hold repair off unless stated; ``check-clocks`` in
shift on placement wires):

============================== ========== ========== ========== ===============
Chain rule and cells           Skew SS    Skew TT    Skew FF    Chain
============================== ========== ========== ========== ===============
Mean at SS, RVT (r14's rule)   82.2 ps    94.9 ps    124.2 ps   2 HB4, 2 HB1
Both corners, RVT              111.9 ps   75.9 ps    93.3 ps    3 HB4, 1 HB1
Both corners, SLVT (603bd4e)   83.1 ps    75.9 ps    79.2 ps    5 HB4
============================== ========== ========== ========== ===============

RVT delay cells cannot place the APB tree inside the core tree's window at
both corners, so 603bd4e takes SLVT ones. Two earlier runs of the two-corner
rule are not in the table: they left each rejected delay cell in the
database, disconnected at its output but loading the chain, because
``insert_buffer`` had appended a number to the names used to remove it
(fixed in 603bd4e before the runs above). With hold repair on, the SLVT rule
added 13,511 hold buffers against 13,442 for r14's rule.
