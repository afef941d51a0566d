.. ==================================================================
.. r15_shift_balance.rst
.. Full run with the shift chain sized on both corners
.. ==================================================================

=====================================================================
Run r15: the shift chain sized on both corners, from a fresh clone
=====================================================================

1 Run
=====

Run r15 is ``make THREADS=14 signoff`` in a fresh clone of commit 459903b,
with an empty HOME, on the frozen RTL of commit c68834b. Every stage ran from
synthesis, on fourteen threads; nothing was taken from an earlier build. The
run started at 02:53 UTC.

It differs from the release run r14 (``runs/r14_release.rst``, commit
070a1ac) in one script: commit 603bd4e sizes the test clock's delay chain,
which balances the APB tree against the core tree in shift mode, on both
corners with SLVT delay cells (``flow/test_clock_balance.tcl``; specification,
section 6.1). The commits between 070a1ac and 459903b change only documents
and records besides. Synthesis, placement, the clock tree and global routing
read as in r14, as they should on the same inputs and thread count.

The stage times and peak memory are given below.

============== ======== ======== ============
Stage          Threads  Time (s) Peak (MB)
============== ======== ======== ============
1_synth        14       191      1,102
2_scan         14       9        539
3_floorplan    14       18       612
4_pdn          14       259      1,234
4_pdn_grid     14       101      n/a
5_place        14       431      1,774
6_1_tree       14       40       1,414
6_2_shift      14       416      3,236
6_3_repair     14       736      3,756
7_grt          14       873      5,042
8_route        14       3,665    26,106
8_eco_shift    14       395      6,256
8_eco          14       533      6,168
8_eco_route    14       3,520    25,874
8_eco_vt       14       350      4,589
8_eco_vt_apply 14       9        703
9_final        14       459      7,124
9_gds          14       45       2,014
============== ======== ======== ============

``make signoff`` ended at 09:05 UTC with exit status 2 after 22,321 s, on
sign-off's failed slack and the project's listed misses; ``make THREADS=14
views`` then found the views of section 5 up to date. The placement's timing
reports (49 s and 40 s) are not in the table. From
synthesis to GDS took 3 h 23 min (02:53 to 06:16 UTC). A CI trial (niced,
four threads) ran beside synthesis to global routing, and clock-stage trials
of the tree's shape (section 6, one thread each) beside synthesis and
placement.

2 Stages
========

Placement read setup -7.6 ps (TNS -118.1 ps) with ideal clocks and hold
+34.1 ps, as r14 did. The clock stage's tree is r14's (170 buffers over 2,542
leaf drivers, the same eight buffers centred over a memory taking a strap-pair
spot). Its shift step sized the chain on placement wires:

::

   test_clock_balance: core tree 28869 flops, 376.4 to 458.6 ps late (slow), 224.2 to 283.9 ps early (fast); APB tree 491 flops; overshoot 209.3 ps, early
   test_clock_balance: APB tree 437.8 to 453.2 ps at the slow corner
   test_clock_balance: APB tree 220.4 to 229.3 ps at the fast corner
   test_clock_balance: HB4xp67_ASAP7_75t_SL 5 HB1xp67_ASAP7_75t_SL 0, overshoot 3.6 ps, early
   [INFO RSZ-0032] Inserted 13511 hold buffers.

r14's stage had put two RVT HB4xp67 and two HB1xp67 there and 13,442 hold
buffers. The clock stage ended at setup -0.1 ps SS and hold -3.1 ps FF, and
global routing at setup +0.2 ps SS and hold -6.5 ps FF with the flow's extra
30 ps of hold uncertainty at the memories, with no overflow (18.07% of
resources, 1,621,398 um).

Detailed routing ended clean after its ninth pass (52,960, 7,177, 4,870, 268,
84, 3, 1, 1 and 0 markers) in 61 minutes at 26.1 GB.

The timing ECO's shift step took the chain out and built it again on the
extracted wires:

::

   test_clock_balance: core tree 28869 flops, 316.1 to 382.7 ps late (slow), 184.2 to 232.0 ps early (fast); APB tree 491 flops; overshoot 181.4 ps, early
   test_clock_balance: APB tree 361.3 to 378.6 ps at the slow corner
   test_clock_balance: APB tree 179.8 to 190.0 ps at the fast corner
   test_clock_balance: HB4xp67_ASAP7_75t_SL 4 HB1xp67_ASAP7_75t_SL 1, overshoot 4.4 ps, early
   scan_hold: 1597 scan inputs below 10 ps, 1597 hold cells inserted
   [INFO RSZ-0032] Inserted 766 hold buffers.

r14's step had inserted 1,641 scan-input hold cells and 1,801 hold buffers.
The functional step started at setup -6.4 ps SS on three endpoints, which one
threshold change and one pin swap repaired (+5.7 ps), inserted 92 hold
buffers and buffered no port. Its routing removed the wires of every routed
net, kept their guides, and ended clean after its ninth pass (53,854, 7,032,
4,804, 196, 13, 5, 4, 4 and 0 markers) in 59 minutes at 25.9 GB.

The threshold swap read the rerouted database at setup +0.3 ps SS, under its
5.0 ps margin, and put 81 cells on their SLVT twins:

::

   eco_vt: setup WNS 0.3 ps at the start, margin 5.0 ps
   eco_vt: round 1, 8 endpoints under 5.0 ps, 81 cells swapped, setup WNS 10.0 ps
   eco_vt: func hold WNS 6.3 ps, 0 swaps taken back
   eco_vt: 81 cells on SLVT twins; setup WNS 10.0 ps (from 0.3), hold WNS 6.3 ps

The final stage's extracted timing is given below.

::

   setup_wns_slow_ps        10.0
   hold_wns_slow_ps         26.4
   setup_wns_fast_ps        219.4
   hold_wns_fast_ps         6.3
   setup_tns_ps             0.0
   hold_tns_ps              0.0
   cells                    181177
   cell_area_um2            27787.0
   slvt_pct                 2.8

3 Sign-off
==========

The whole ``signoff run signoff/pinedale_csi.toml --record -j 14`` started at
06:17 UTC on the routed database and ended SIGNOFF FAIL after 8,795 s (2 h
27 min): 26 checks passed and one failed, slack; lock is N/A in the clone,
which has no locked copy beside it to compare, and antenna is N/A, since the
kit has no antenna rules.

::

   SIGNOFF FAIL pinedale_csi (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner (sign-off, extracted wires, ns):

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   SS     +0.010036  +0.027768
func   TT     +0.16082   +0.016577
func   FF     +0.218006  +0.006254
shift  SS     +4.714468  -0.004433
shift  TT     +4.808698  +0.005853
shift  FF     +4.858703  +0.006254
====== ====== ========== ==========

TNS is 0 everywhere but in shift hold at SS, where 6 of 63,674 endpoints miss
by 20.9 ps in all. Electrical passes 13 of 13 items, clocks 13 of 13
(register clock-pin slew 54.6 ps at TT), routing 6 of 6 (0 opens, shorts and
rule violations), lvs 7 of 7, and the drc deck, on 206 of the die's 1,026
windows, found no marker in a rule that stock blocks keep (100,799 markers in
24 rules that stock blocks break too). Power is 113.1 mW. The static drop:

====== ======= ======= =========================================
Net    Drop    Limit   Worst point
====== ======= ======= =========================================
VDD    1.84%   2%      12.9 mV at u_chstore.g_antenna[3].g_bank[2]
VSS    1.82%   2%      12.7 mV at clk_core_1_0_0_2
VDDPLL 0.76%   2%      5.33 mV at the PLL
VSSPLL 0.80%   2%      5.62 mV at the PLL
====== ======= ======= =========================================

Sign-off's ``slack`` failed one of its 42 items:

::

   FAIL  slack        41 of 42 items passed, 5231 s
           fail hold/shift/SS: -0.004433 ns (at least 0), u_cfg_sync.snapshot_q[17]_reg/QN to u_cfg_sync.status_q[17]_reg/D; 6 of 63674 endpoints miss, by 0.02092 ns in all

The five worst paths in its report (``timing/shift/SS/hold.rpt``) run from
u_cfg_sync.snapshot_q[n] to status_q[n] (n = 17, 59, 55, 64, 36; -4.4 to
-2.9 ps). Each starts on the core tree, whose early arrival at that register
is 273.8 ps, and ends on the APB tree, whose late arrival there is 380.6 ps
through the five delay cells, the APB multiplexer, clk_apb_2 and the clock
gate u_cfg_sync.u_gate_status_apb.u_icg_leaf5; the data path, QN, two hold
buffers and an inverter, takes 117.6 ps. With the chain balanced on both
corners the APB tree now arrives late at SS, where r14's arrived early, so
these paths inside test_clk need more hold delay than before. An OpenSTA
session of the project on the final database with sign-off's SS parasitics
reads the same -4.433 ps, alone and with both corners loaded, so the miss is
visible to the flow's own timing.

The flow did not see it because no stage after the ECO's shift step times the
shift mode: the functional ECO step, the threshold swap (which checks func
hold only) and the final report time func alone, and the flow's stage reports
give func slack only. The shift step repaired hold with a 10 ps margin on the
extracted wires of the first routing, with the new chain's nets not yet
routed; its balance read the APB tree at 361.3 to 378.6 ps at SS, and the
routed layout reads its latest register at 392.4 ps. Two OpenSTA sessions
at SS in shift confirm the cause. On the shift step's own view
(``8_eco_shift.odb`` with the step's ``8_eco_shift.spef``, extracted before
the chain was rebuilt, so that the new chain's five nets carry no parasitics)
status_q[17] is clocked at 365.99 ps and meets hold by +11.12 ps, and the
worst shift hold is +10.58 ps, the step's margin. On the rerouted database
before the threshold swap (``8_eco.odb`` with ``8_eco_vt.spef``) it is clocked
at 380.56 ps and misses by 4.43 ps, with the data arriving 0.8 ps earlier:
the APB tree arrives 14.6 ps later than the step saw it. Along the clock path
the test_clk input's net, whose extracted parasitics in the step still
describe the old chain, adds 5.0 ps, and each of the five delay cells 0.7 to
2.2 ps: the routed nets between them carry only 0.07 to 0.20 fF, but
HB4xp67's delay is that sensitive to its load (0.75 against 0.88 fF).
A threshold swap alone does not mend the paths: in an OpenSTA
session on the final database with sign-off's SS parasitics, the six
violators are status_q[17], [59], [55], [64], [36] and [14], their data paths
hold twelve RVT hold buffers (BUFx2) and six LVT inverters, and swapping the
six inverters to RVT leaves the worst at -2.45 ps (the rest -1.67 to
-0.96 ps). They need delay cells, and so routing. The fix belongs in the ECO
stages: time the new chain's nets with parasitics (estimated from their
global routes) before the shift step repairs hold, or time and repair shift
hold at both corners again once the chain is routed, and have the threshold swap
take back a swap that breaks shift hold as it does for func. The header of
``flow/eco_vt.tcl`` says that the shift mode captures no data input, since
scan_en is held at the flops; sign-off times hold at these D pins in shift all
the same, so that reason is wrong and goes with the fix. It is not made in
this session, and ``slack`` stands in ``signoff/pending`` with these
figures.

4 Project checks
================

``make check-layout``, ``check-scan``, ``check-reset`` and ``check-clocks``
(four threads each) ran in the clone on the final database as soon as the GDS
was written, beside the whole sign-off; ``make signoff`` runs them again
after it.

``check-clocks`` (extracted wires, read back from SPEF, one corner a session)
is given below against r14.

================================ ============ ============ ============ =========
Figure                           SS           TT           FF           Limit
================================ ============ ============ ============ =========
Insertion, func, latest flop     367.7 ps     303.9 ps     272.8 ps     350 ps
Skew, func                       65.5 ps      61.1 ps      60.2 ps      80 ps
Insertion, shift, latest flop    392.4 ps     313.4 ps     279.4 ps     350 ps
Skew, shift                      74.5 ps      61.1 ps      60.2 ps      80 ps
Insertion, func, r14             369.0 ps     304.9 ps     273.6 ps     350 ps
Skew, shift, r14                 66.4 ps      74.4 ps      97.7 ps      80 ps
Memories' insertion, func        348.0 ps     284.7 ps     253.6 ps     350 ps
Register clock-pin slew          n/a          54.6 ps      n/a          60 ps
Reference route slew             9.3 ps       6.5 ps       5.1 ps       25 ps
================================ ============ ============ ============ =========

Shift skew passes at every corner: at FF the APB tree no longer arrives early
(the earliest register is u_trs.u_mul_rf_k1.part_0[17]_reg at 219.2 ps, a
core register, where r14's was u_cfg_sync.status_q[45]_reg at 183.7 ps). The
price is at SS, where the APB tree now arrives late: the latest register in
shift is u_regs.g_cand[6].field_q[1]_reg at 392.4 ps (r14: 385.8 ps, a core
register), and the shift skew there rises from 66.4 to 74.5 ps. Func
insertion at SS is 367.7 ps at u_despreader.wr_data[487]_reg and fails as in
r14; func skew passes.

``check-layout``: SLVT 5,067 of 181,177 cells (2.8%), utilization 0.567,
reference route through two BUFx6f, M7 reserved tracks (1,913 of 5,738, none
missing or stray), PLL keep-out and PLL box pass; the trunk item fails, with
104.4 um of M6 and 84.5 um of M7 on the three trunk nets at the default
0.032 um width (DR-15). ``check-scan``: 64 chains, 29,311 flops, lengths 457
and 458, 11 lockup latches, all 29,386 links traced, PASS (seed pine_needle).
``check-reset``: PASS on the RTL and the netlist.

5 Views
=======

``make THREADS=4 views`` (724 s) and ``make THREADS=4 check-views`` (555 s)
ran in the clone beside the sign-off. The GDS is 341 MB, the LEF 2.7 MB, the
Liberty models 236 kB each, the SPEF 331 MB for each corner. ``check-views``
passed: the LEF matches the layout (426 signal pins, 1,913 reserved M7 tracks
open, supply pins at each of the 102, 110, 3 and 3 feed points), and each
corner's model, written in a session of its own, matches flat timing over 574
slacks within 0.0 ps. These are not the hand-off views of release 1.0, which
come from run r14 (``doc/integration.rst``).

6 Tree shapes at the clock stage
================================

Clock insertion at SS stays the one func target open, so beside this run
the tree's shape was tried again at the clock stage, on the placement of
run r14 (``5_place.odb`` of its fresh clone of commit 070a1ac). Each
variant ran ``flow/cts.tcl`` alone, with ``TREE_LEVELS`` set on make's
command line and one thread, and its latencies were read by OpenSTA at SS
in func, with placement parasitics and every clock net taken as M5, the
clock stage's own estimate. On this placement the release's tree reads
425.7 ps at the latest register, where r14's routed and extracted layout
reads 369.0 ps. The figures are from the core clock's 28,886 clock pins
(28,869 registers and 17 memories).

======= ============================== ======= ======== ======== ======== ========
Variant Levels (ways, cell)            Buffers Latest   99th pct Earliest Spread
======= ============================== ======= ======== ======== ======== ========
A       2 4 4 4, BUFx24 (release)      170     425.7    401.8    343.5    82.2
B       2 4 4 8, BUFx24                298     415.1    409.0    342.6    72.5
C       2 4 8 4, BUFx24                330     424.0    404.5    339.5    84.4
D       4 4 4 4, BUFx24                340     440.5    425.1    346.5    94.0
E       4 8 8, BUFx24                  292     433.3    427.1    333.0    100.3
F       2 8 8, BUFx24                  146     417.5    402.3    330.9    86.6
G       4 4 8, BUFx24                  148     433.4    417.7    335.2    98.2
H       2 8 4 4, BUFx24                338     424.7    410.4    342.9    81.8
I       2 4 4 4, INVx13                170     458.1    431.8    352.7    105.4
J       2 4 4 8, INVx13                298     472.9    462.7    358.6    114.3
======= ============================== ======= ======== ======== ======== ========

All times are in ps at SS. The best shape, B, takes 10.6 ps off the
latest register and 9.7 ps off the spread, but its 99th percentile rises
by 7.2 ps: splitting the last level eight ways shortens the leaf drivers'
nets but lengthens the wires from the third level, and the latest path
moves to another branch. At r14's offset between estimate and extraction
it would read about 358 ps, still over 350 ps. Three levels (F) save a
buffer's delay but lengthen every level's wire by about the same. An
inverter tree (I, J), tried because INVx13 switches in about 15 ps where
BUFx24 takes 35 to 40 ps at the trunk's loads, is slower: its input pin
is 7.45 fF against BUFx24's 2.35 fF, so every level's load and slew rise
(87 ps at the first level). The path to the latest register on A shows
where the time goes (estimate, SS): multiplexer 23.6 ps, trunk 116.3 ps,
tree levels 62.2, 55.1, 44.1 and 51.7 ps, leaf gate and its wire
71.2 ps. On r14's routed and extracted layout the same path spends
about 108 ps of its 393.5 ps (falling edge at the PLL pin) in wires, 64 ps
of them on the trunk and the two upper levels, which the plan routes on M6
at 0.160 um and the grid's stack pads hold at the default width (DR-15).
No shape was taken into the flow.

7 Open
======

- Clock insertion at SS: 367.7 ps in func and 392.4 ps in shift, against
  350 ps (DR-14). Attempts so far, each with a different cause addressed:
  r09 (363.2 ps), r10 (378.4 ps), r11 (424.9 ps), r13 (364.6 ps), r14
  (369.0 ps), this run (367.7 ps) and the ten tree shapes of section 6.
  The gap is the wire on the trunk and upper levels at the default M6 width.
- Trunk width: no trunk net has M6 at 0.160 um (DR-15).
- The sign-off's and the project checks' other figures are above; the
  known weaknesses of the README stand.

8 After the run: an allowance in the ECO's shift step
=====================================================

The ECO's shift step (``flow/eco_shift.tcl``) now gives the 491 register
clock pins below the APB multiplexer a hold uncertainty of 30 ps in its
repair (``APB_SHIFT_HOLD_UNCERTAINTY_PS``: the SDC's 10 ps and 20 ps for the
chain's wires, against the 14.6 ps of section 3). The pins are looked up one
name at a time, and the step stops if one is missing: a first version gave
``get_pins`` all the names at once, found 30 of the 491 (the names keep
escaped bus brackets) and repaired nothing more, which the step's new count
check now rejects, as a second trial showed.

Run on a copy of this run's routed database (``8_route.odb``, twelve threads,
372 s), the step builds the same chain (four SLVT HB4xp67 and one HB1xp67),
puts hold cells on 1,972 scan inputs (1,597 in the run) and 833 hold buffers
(766). On its own view at SS in shift, without the allowance, status_q[17],
[59] and [14] now meet hold by +53.50, +53.09 and +32.89 ps (+11.12, +10.58
and +12.01 ps in the run), and the worst shift hold is +19.83 ps. The
functional ECO step, the routing, the threshold swap, the final stage and
sign-off have not been run on it, so it has no sign-off result; the stages
after the shift step still time no shift mode, and the threshold swap's
header keeps its wrong reason until they do.

