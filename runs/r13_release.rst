.. ==================================================================
.. r13_release.rst
.. Release run from a fresh clone
.. ==================================================================

=====================================================================
Run r13: the release run from a fresh clone
=====================================================================

1 Run
=====

Run r13 is ``make THREADS=14 signoff`` and then ``make THREADS=14 views`` in a
fresh clone of commit e155f94, with an empty HOME, on the frozen RTL of commit
c68834b. Every stage ran from synthesis, on fourteen threads; nothing was taken
from an earlier build. ``make signoff`` runs every stage, then the whole
``signoff run signoff/pinedale_csi.toml --record -j 14`` and the project's
checks. The run started at 12:12 UTC.

It differs from run r11 (``runs/r11_rebuild.rst``) in three things, each from
a miss of r11's sign-off or of its clock check:

- the threshold swap chooses its swaps in one session and applies them to a
  fresh read of the routed ECO database, because extraction strips the
  router's patches from every wire of the session's database (commit c570ec8;
  r11 record, section 7);
- a tree buffer takes a quiet spot only within 12 um of its loads' centre, and
  otherwise r10's column midway between straps on its own row (commits
  2d9c643, 18577b2 and 9be400e; r11 record, section 6);
- each memory's clock buffer stands midway between a VDD and a VSS strap that
  both cross its channel's row segment, two rows apart where two memories
  share a channel (commit f2a11b2, section 2).

Run r12 (flow of commit 18577b2, on r11's placement) reached global routing
only; its clock stage was started again on the flow of f2a11b2 and stopped
after two minutes, when the release run took its place.

The stage times and peak memory are given below.

============ ======== ======== ============
Stage        Threads  Time (s) Peak (MB)
============ ======== ======== ============
1_synth      14       198      1,096
2_scan       14       10       539
3_floorplan  14       14       611
4_pdn        14       220      1,234
4_pdn_grid   14       74       n/a
5_place      14       265      1,775
6_1_tree     14       29       1,410
6_2_shift    14       315      3,239
6_3_repair   14       533      3,760
7_grt        14       678      5,038
8_route      14       2,897    26,245
8_eco_shift  14       335      6,260
8_eco        14       443      6,167
8_eco_route  14       3,162    26,587
8_eco_vt     14       342      4,603
9_final      14       452      7,136
9_gds        14       42       2,015
============ ======== ======== ============

The power grid stage and synthesis ran beside a local CI run of the same
commit (23 minutes, passed), and the placement's timing reports (36 s and
31 s) are not in the table. From synthesis to GDS took 2 h 52 min.

2 Memory clock buffers
======================

Run r11's worst VDD drop, 16.1 mV (2.30%), was the BUFx12f that clocks the
channel-store macro u_chstore.g_antenna[1].g_bank[0] from (225.6, 261.1) um.
The memories' clock pins lie at their top corners, so that buffer stood in the
top row of the 11 um channel between two north macros, against the macro's
halo. The channel's row segment runs from 215.244 to 226.206 um and is crossed
by one VDD strap (215.664 um) and one VSS strap (223.152 um): the buffer's VDD
rail was fed from one side, 10 um away. The next memory buffers read 12.1 to
12.5 mV, against 1.1 mV for the median cell.

The clock stage now puts each memory's clock buffer midway between a VDD and
a VSS strap that both cross the row segment of its pin, at the pair nearest
the pin, so that each rail has a stack of its net 3.7 um away. Where two
memories share a channel, the second buffer goes two rows down, onto rails of
its own (flow/cts.tcl, memory_spot). The stage's log gives each position:

::

   cts: clk_core_memory_2 at (218.922, 260.550) um, clock pin at (213.214, 260.700) um
   cts: clk_core_memory_3 at (218.922, 260.010) um, clock pin at (228.270, 260.700) um
   cts: clk_core 519 leaf buffers for 5970 registers, 17 memories, 4 of their buffers off a strap pair's column
   cts: core tree of 170 buffers over 2542 leaf drivers, 22 beyond 12 um of a quiet spot

The four left on their pins' x are the south macros' buffers at y = 85.7 um,
whose row segment holds no strap pair. On the placement of this run, at the
tree stage (placement wires, SS), the memory clock pins read 372.3 to 393.1 ps,
inside the flops' 343.5 to 418.7 ps.

3 Stages
========

Placement read setup -7.6 ps (TNS -118.1 ps) with ideal clocks, hold +34.1 ps,
25,596 um2 of cells and 54.0% utilization, as r10 and r11 did. The clock stage
ended at setup -0.4 ps SS and hold -2.5 ps FF, and global routing at setup
+0.1 ps SS and hold -6.6 ps FF with the flow's extra 30 ps of hold uncertainty
at the memories, with no overflow (18.07% of resources, 1,621,463 um).

Detailed routing ended clean after its ninth pass (52,962, 7,106, 4,754, 232,
88, 15, 9, 9 and 0 markers) in 48 minutes at 26.2 GB.

The timing ECO's shift step took the test clock's chain out and built it again
on the extracted wires:

::

   test_clock_balance: core tree 28869 flops, mean arrival 340.7 ps; APB tree 491 flops, 142.7 ps; gap 198.0 ps
   test_clock_balance: HB4xp67_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 1, 198.4 ps of delay against a gap of 198.0 ps
   scan_hold: 1539 scan inputs below 10 ps, 1539 hold cells inserted
   [INFO RSZ-0032] Inserted 1846 hold buffers.

At its start the functional step read setup -4.2 ps SS (TNS -7.2 ps) and hold
-11.9 ps FF; it changed 3,487 cells and buffered no port. Its routing removed
the wires of all 178,397 routed nets, kept their guides, and ended clean after
its ninth pass (53,521, 7,596, 4,870, 281, 96, 54, 8, 8 and 0 markers) in
53 minutes at 26.6 GB.

The threshold swap read the rerouted database at setup -7.2 ps SS, swapped 76
cells on six endpoints to SLVT and took none back:

::

   eco_vt: setup WNS -7.2 ps at the start, margin 5.0 ps
   eco_vt: round 1, 6 endpoints under 5.0 ps, 76 cells swapped, setup WNS 8.6 ps
   eco_vt: func hold WNS 6.9 ps, 0 swaps taken back
   eco_vt_apply: 76 cells swapped

The final stage's extracted timing is given below.

::

   setup_wns_slow_ps        8.6
   hold_wns_slow_ps         28.1
   setup_wns_fast_ps        227.0
   hold_wns_fast_ps         6.9
   setup_tns_ps             0.0
   hold_tns_ps              0.0
   cells                    182037
   cell_area_um2            27850.7
   slvt_pct                 2.8

4 Sign-off
==========

The whole ``signoff run signoff/pinedale_csi.toml --record -j 14`` started at
15:04 UTC on the routed database and ended SIGNOFF FAIL after 8,171 s (2 h 16 min), with 26 checks passing. Every check
passed but ``ir``; lock is N/A in the clone, which has no locked copy beside
it to compare, and antenna is N/A, since the kit has no antenna rules.

::

   PASS  size         2 of 2 items passed, 63 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  crossings    9 of 9 items passed, 518 s
   PASS  gatesim      20 of 20 items passed, 959 s
   PASS  equiv        6 of 6 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  lvs          7 of 7 items passed, 2581 s
   PASS  rtl          7 of 7 items passed, 3371 s
           note: not a full proof: 675 of 92549 compare points rest on 20000 random cycles (...)
   PASS  grid         11 of 11 items passed, 3809 s
   PASS  electrical   13 of 13 items passed, 3809 s
   PASS  parasitics   3 of 3 items passed, 3812 s
   PASS  slack        42 of 42 items passed, 3822 s
   PASS  corners      11 of 11 items passed, 3822 s
   PASS  placement    4 of 4 items passed, 4025 s
   PASS  power        5 of 5 items passed, 5153 s
   PASS  exceptions   3 of 3 items passed, 6271 s
   PASS  constrained  19 of 19 items passed, 6271 s
   PASS  clocks       13 of 13 items passed, 6272 s
   PASS  sdc          22 of 22 items passed, 6272 s
   PASS  macros       15 of 15 items passed, 6280 s
   FAIL  ir           2 of 4 items passed, 7455 s
           fail drop/VDD: 2.6444 % (at most 2), 18.5 mV at clk_core_1_0_0_1 (235.44, 52.65)
           fail drop/VSS: 2.8229 % (at most 2), 19.8 mV at clk_core_1_1_0_0 (294.3, 21.6)
   PASS  routing      6 of 6 items passed, 8171 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=96765 core_area_um2=94058 cell_area_um2=27851 wire_length_um=1.3365e+06 power_mw=113.1 period_ns=8.138 setup_slack_ns=0.008581 hold_slack_ns=0.006858 ...
   SIGNOFF FAIL pinedale_csi (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack: setup +0.008581 ns, hold +0.006858 ns,
with no negative TNS in either mode or corner (42 of 42 items). The drc deck
ran on 206 of the die's 1,026 windows and found no marker in a rule that stock
blocks keep; 100,875 markers lie in 25 rules that stock blocks break too.

The static drop of each net is given below, against r11's sign-off.

====== ====== ======================== ========================
Net    Limit  r11                      r13
====== ====== ======================== ========================
VDD    2%     16.1 mV, 2.30%           18.5 mV, 2.64%
VSS    2%     12.1 mV, 1.72%           19.8 mV, 2.82%
VDDPLL 2%     0.76%                    5.3 mV, 0.76%
VSSPLL 2%     0.80%                    5.6 mV, 0.80%
====== ====== ======================== ========================

The memory clock buffers of section 2 did what they were for: the buffer of
r11's worst point, clk_core_memory_3, reads 7.4 mV, and the worst memory
buffer 10.2 mV on VDD (clk_core_memory_6) and 8.3 mV on VSS. Both misses now
lie at BUFx24 of the tree's fourth level, as in run r10:

============================ ================== ========= =============================
Cell                         Location (um)      Drop      Row segment (um)
============================ ================== ========= =============================
clk_core_1_0_0_1, VDD        (235.44, 52.65)    18.5 mV   234.522 to 245.484
clk_core_1_1_0_0, VSS        (294.30, 21.60)    19.8 mV   285.012 to 295.974
clk_core_1_2_3_1, VDD        (225.29, 184.41)   14.2 mV   215.244 to 226.206
============================ ================== ========= =============================

Each stands in an 11 um channel between two memories, whose row segments are
crossed by one strap (the segment of clk_core_1_0_0_1 holds the VSS strap at
238.128 um, and its VDD strap at 245.616 um lies just past the segment's east
end), so the buffer's rail is fed from one side about 11 um away. No spot fed
by both nets on either side lay within the 12 um range of commit 18577b2, so
the clock stage put these buffers on r10's column between straps of their own
row, which does not look at the row segment. Nine cells read over 14 mV on VDD
and two on VSS, all beside these buffers; the median cell reads 1.1 mV on
both nets.

The cause points to the next change, not made in this run (commit 694e07b
makes its first part, judged at the tree stage only): a tree buffer with
no quiet spot in range takes a strap pair that both cross its own row segment
(the memory buffers' rule), and where its channel holds none, it leaves the
channel for the nearest quiet spot, or the channel's rails get a stack of the
missing net at the macro's halo. Run r11, which moved every buffer to a quiet
spot, passed VSS and missed VDD only at a memory buffer, but its moves of up to
71 um cost 46 ps of insertion and 45 ps of skew.

After the run, ``make ir`` (flow/ir.tcl, OpenROAD's analysis at TT with a
vectorless activity of 0.27, fed at the same bump points) was found to leave
out every cell added after the power grid: the stages connect them to VDD and
VSS only at the final stage's ``global_connect``, and the analysis took their
unconnected supply pins as drawing no current. A new check in ir.tcl stops
with an error on any supply pin on no net, and failed on r13's placed
database (18,920 pins) and on its tree-stage database (23,962 pins); ir.tcl
now runs ``global_connect`` in its own session first and then passes that
check. Every earlier ``make ir`` figure (grid variants, specification
section 7.4) therefore left those cells out. Its figures on r13's databases,
and on the tree of commit 694e07b built on r13's placement, are given below.

========================== =============== =============== ============================
Database                   VDD worst       VSS worst       Tree buffers of this section
========================== =============== =============== ============================
r13 placement              9.46 mV         6.79 mV         n/a
r13 tree stage             13.40 mV        10.30 mV        11.9, 6.1, 9.7 mV VDD;
                                                           7.7, 10.3, 5.4 mV VSS
694e07b tree stage         13.40 mV        9.83 mV         11.9, 5.5, 6.9 mV VDD;
                                                           7.7, 8.0, 6.8 mV VSS
========================== =============== =============== ============================

The three buffers are taken in the order of the table above. The estimate
reads lower than sign-off (11.9 against 18.5 mV at clk_core_1_0_0_1) but
ranks them alike. Commit 694e07b moves clk_core_1_1_0_0 and clk_core_1_2_3_1
onto strap-pair columns and lowers them; clk_core_1_0_0_1 keeps its place,
since the tree stage counted it as standing on a quiet spot within range, so
its spot or the legalization that followed put it at the west end of its
channel segment. That has not been traced yet.

5 Project checks
================

``make signoff`` then ran the project's checks; their figures are given below
(``check-clocks`` reads the final database with the extracted wires read back
from SPEF, one session for each mode and corner).

================================ ============ ============ ============ ========
Figure                           SS           TT           FF           Limit
================================ ============ ============ ============ ========
Insertion, func, latest flop     364.6 ps     299.8 ps     268.0 ps     350 ps
Skew, func                       61.4 ps      56.1 ps      54.7 ps      80 ps
Memory clock pins, func, latest  346.2 ps     282.9 ps     251.8 ps     350 ps
Insertion, shift, latest flop    381.3 ps     310.4 ps     275.7 ps     350 ps
Skew, shift                      61.4 ps      69.3 ps      92.1 ps      80 ps
Register clock-pin slew                       52.2 ps                   60 ps
Reference route slew             9.3 ps       6.5 ps       5.1 ps       25 ps
================================ ============ ============ ============ ========

At SS in func the earliest flop sees the edge at 303.1 ps
(u_trs.g_bank[3].capture[150]_reg) and the latest at 364.6 ps
(u_despreader.wr_data[487]_reg); r11 read 424.9 ps and 121.7 ps of skew, r10
378.4 ps and 76.3 ps. At FF in shift the APB tree's earliest flop,
u_cfg_sync.u_sync_sreq.capture_stage_reg, sees the edge at 183.6 ps against
275.7 ps for the latest core flop: the chain of section 3, balanced at SS,
shrinks more than the trees at FF (DR-18).

``check-layout``: SLVT 5,027 of 182,037 cells (2.8%), utilization 0.568, the
reference route through two BUFx6f, the 1,913 reserved M7 tracks and the PLL
keep-out and box pass; the trunk item fails, with 104.5 um of M6 and 84.3 um of
M7 on the three trunk nets at the default 0.032 um width (DR-15).
``check-scan`` shifts all 64 chains (29,311 flops, 457 and 458 links, 11
lockup latches) through on the final netlist, seed pine_needle, and passes.
``check-reset`` passes on the RTL and the gate netlist.

The figures above were first read from the same make targets run in the clone
while sign-off ran (``check-clocks``, ``check-layout`` and ``check-scan`` from
15:05, ``check-reset`` from 16:27), on the same final database. ``make
signoff`` then ran all four after sign-off and printed the same figures and
misses: insertion at SS in both modes, shift skew at FF and the trunk width
fail, scan and reset pass. It ended at 17:38 UTC with exit status 2 after
19,572 s (5 h 26 min), and the ``make views`` that followed found the views
of section 6 up to date.

6 Views
=======

``make views`` built the views in the clone in 564 s and ``make check-views``
checked them in 412 s, both from the final database while sign-off ran:

- the LEF (2.7 MB): size as the die, 426 signal pins matching the layout, the
  1,913 reserved M7 tracks open over the whole die, M1 to M7 obstructed, and
  102, 110, 3 and 3 supply pin shapes of VDD, VSS, VDDPLL and VSSPLL at their
  feed points: pass;
- the timing models at SS, TT and FF: 574 slacks each against the flat block,
  largest difference 0.0 ps in every arc type: pass; ``core_clk_out`` at 94.6
  to 103.8 ps after the PLL pin at SS, 77.7 to 84.6 ps at TT and 68.7 to
  74.7 ps at FF;
- the GDS (342 MB), the netlists (23 MB and 109 MB), the SPEF (333 MB each),
  the SDC of each mode and the PLL views, copied.

7 Verdict and what stays open
=============================

Release 1.0 is not made: sign-off failed ``ir``, which ``signoff/pending`` did
not list, so ``make signoff`` did not end with only the listed misses. The
pending list now carries the ``ir`` row with these figures, and the project's
rows for insertion, shift skew and trunk width. Func skew, which failed r11,
passes at every corner.
