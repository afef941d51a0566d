.. ==================================================================
.. r16_shift_allowance.rst
.. Full run with the ECO shift step's hold allowance, and the tree's
.. last level over the memories
.. ==================================================================

=====================================================================
Run r16: the ECO shift step's hold allowance, from a fresh clone
=====================================================================

1 Run
=====

Run r16 is ``make THREADS=14 signoff`` in a fresh clone of commit 9db2c5d,
with an empty HOME, on the frozen RTL of commit c68834b. Every stage runs from
synthesis, on fourteen threads; nothing is taken from an earlier build. The
run started at 10:35 UTC.

It differs from run r15 (``runs/r15_shift_balance.rst``, commit 459903b) in
one script: commit 1b07767 gives the 491 APB register clock pins a 30 ps hold
uncertainty in the ECO's shift step (``flow/eco_shift.tcl``,
``APB_SHIFT_HOLD_UNCERTAINTY_PS``), because r15's shift step repaired hold with
the new delay chain's nets unextracted and its sign-off failed hold in shift
at SS by 4.4 ps on six APB paths (r15 record, section 3). The other commits
between 459903b and 9db2c5d change documents, records and the CI script.

The stage times and peak memory are given below.

============== ======== ======== ============
Stage          Threads  Time (s) Peak (MB)
============== ======== ======== ============
1_synth        14       254      1,107
2_scan         14       12       539
3_floorplan    14       23       611
4_pdn          14       316      1,233
4_pdn_grid     14       100      n/a
5_place        14       420      1,775
6_1_tree       14       31       1,414
6_2_shift      14       403      3,240
6_3_repair     14       716      3,753
7_grt          14       914      5,040
8_route        14       3,597    25,931
8_eco_shift    14       408      6,260
8_eco          14       528      6,170
8_eco_route    14       3,301    26,126
8_eco_vt       14       376      4,593
8_eco_vt_apply 14       8        703
9_final        14       439      7,128
9_gds          14       56       2,013
============== ======== ======== ============

The placement's timing reports (43 s and 41 s) are not in the table. From
synthesis to GDS took 3 h 21 min (10:35 to 13:56 UTC). ``make signoff``
ended at 16:13 UTC with exit status 2 after 20,304 s, on the project checks'
listed misses (section 4); ``make THREADS=14 views`` then found the views of
section 5 up to date. Beside it ran, on one
to four threads each: the clock-stage trials and the global-routing trial of
section 6 (10:40 to 12:40 UTC), and from 13:40 UTC a detailed routing of
that trial (nice 10, four threads).

2 Stages
========

Synthesis, placement, the clock stage and global routing read as in r15,
as they should on the same inputs and thread count: placement setup -7.6 ps
(TNS -118.1 ps) with ideal clocks and hold +34.1 ps; the clock stage's tree
of 170 buffers, its shift step's chain of five SLVT HB4xp67 and 13,511 hold
buffers; the clock stage at setup -0.1 ps SS and hold -3.1 ps FF, and global
routing at setup +0.2 ps SS and hold -6.5 ps FF (with the flow's extra 30 ps
of hold uncertainty at the memories), with no overflow (18.07% of resources,
1,621,398 um). The synthesized netlists have the same length and differ in 13
lines, each of which names a tie cell's output net after another of the
merged constant nets it drives; the placed databases carry those names.

Detailed routing ended clean after its ninth pass (52,960, 7,177, 4,870, 268,
84, 3, 1, 1 and 0 markers) in 60 minutes at 25.9 GB.

The timing ECO's shift step built the same chain on the extracted wires as
r15's, and with the allowance of commit 1b07767 repaired more:

::

   test_clock_balance: HB4xp67_ASAP7_75t_SL 4 HB1xp67_ASAP7_75t_SL 1, overshoot 4.4 ps, early
   eco_shift: hold uncertainty 30 ps at 491 register clock pins below u_clk_rst.u_apb_clk_mux.u_and_or
   scan_hold: 1972 scan inputs below 10 ps, 1972 hold cells inserted
   [INFO RSZ-0046] Found 646 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 833 hold buffers.

r15's step had put hold cells on 1,597 scan inputs and inserted 766 hold
buffers; these counts equal those of the step's trial on r15's routed
database (r15 record, section 8). The functional step started at setup
-6.4 ps SS on three endpoints, which one threshold change and one pin swap
repaired (+5.7 ps), inserted 70 hold buffers and buffered no port. Its
routing ended clean after its tenth pass (53,090, 6,949, 4,551, 305, 60, 44,
8, 3, 3 and 0 markers) in 55 minutes at 26.1 GB.

The threshold swap read the rerouted database at setup -2.2 ps SS, and put
54 cells on their SLVT twins:

::

   eco_vt: setup WNS -2.2 ps at the start, margin 5.0 ps
   eco_vt: round 1, 6 endpoints under 5.0 ps, 54 cells swapped, setup WNS 6.8 ps
   eco_vt: func hold WNS 3.6 ps, 0 swaps taken back
   eco_vt: 54 cells on SLVT twins; setup WNS 6.8 ps (from -2.2), hold WNS 3.6 ps

The final stage's extracted timing in func, and the shift report of
section 7 (commit b76decc, run afterwards on this run's final database and
SPEF, two threads):

::

   setup_wns_slow_ps        6.8
   hold_wns_slow_ps         24.1
   setup_wns_fast_ps        221.0
   hold_wns_fast_ps         3.6
   setup_tns_ps             0.0
   hold_tns_ps              0.0
   cells                    181597
   cell_area_um2            27823.9
   slvt_pct                 2.8

   mode                     shift
   setup_wns_slow_ps        4714.4
   hold_wns_slow_ps         18.0
   setup_wns_fast_ps        4859.5
   hold_wns_fast_ps         3.6
   setup_tns_ps             0.0
   hold_tns_ps              0.0

3 Sign-off
==========

The whole ``signoff run signoff/pinedale_csi.toml --record -j 14`` started at
13:56 UTC on the routed database and ended SIGNOFF PASS after 7,521 s (2 h
5 min, 16:02 UTC): 27 checks passed and none failed; lock is N/A in the
clone, which has no locked copy beside it to compare, and antenna is N/A,
since the kit has no antenna rules. A detailed routing of section 6's trial
(nice 10, four threads) and the project checks of section 4 ran beside it.

::

   SIGNOFF PASS pinedale_csi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner (sign-off, extracted wires, ns):

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   SS     +0.006830  +0.027989
func   TT     +0.161676  +0.014752
func   FF     +0.218030  +0.003550
shift  SS     +4.714376  +0.017992
shift  TT     +4.809188  +0.014752
shift  FF     +4.859472  +0.003550
====== ====== ========== ==========

TNS is 0 in every mode and corner: ``slack`` passes 42 of 42 items (r15: 41,
with shift hold at SS -4.4 ps on six endpoints). The six r15 violators, from
u_cfg_sync.snapshot_q[n] to status_q[n], no longer bind: the worst shift hold
at SS, +18.0 ps, is what the flow's shift report read (section 2). Electrical
passes 13 of 13 items, clocks 13 of 13, routing 6 of 6 (0 opens, shorts and
rule violations), lvs 7 of 7, and the drc deck, on 206 of the die's 1,026
windows, found no marker in a rule that stock blocks keep (100,781 markers in
25 rules that stock blocks break too). Power is 113.1 mW. The static drop:

====== ======= ======= =========================================
Net    Drop    Limit   Worst point
====== ======= ======= =========================================
VDD    1.84%   2%      12.9 mV at u_chstore.g_antenna[3].g_bank[2]
VSS    1.81%   2%      12.7 mV at clk_core_1_0_0_2
VDDPLL 0.76%   2%      5.33 mV at the PLL
VSSPLL 0.80%   2%      5.61 mV at the PLL
====== ======= ======= =========================================

``--record`` wrote its 18 figures to ``runs/signoff.csv``: setup slack
0.00683 ns, hold slack 0.00355 ns, cell area 27,823.9 um2, wire 1,332,300 um,
127,628 timed endpoints, 24 exceptions over 1,040 endpoints.

4 Project checks
================

``make check-layout``, ``check-scan``, ``check-reset`` and ``check-clocks``
(four threads each) ran in the clone on the final database as soon as the GDS
was written, beside the whole sign-off (13:57 to 14:26 UTC); ``make signoff``
runs them again after it.

``check-clocks`` (extracted wires, read back from SPEF, one corner a session)
is given below against r15.

================================ ============ ============ ============ =========
Figure                           SS           TT           FF           Limit
================================ ============ ============ ============ =========
Insertion, func, latest flop     367.5 ps     303.6 ps     272.5 ps     350 ps
Skew, func                       65.6 ps      61.1 ps      60.1 ps      80 ps
Insertion, shift, latest flop    393.7 ps     313.1 ps     279.1 ps     350 ps
Skew, shift                      76.2 ps      61.1 ps      60.1 ps      80 ps
Memories' insertion, func        346.4 ps     283.0 ps     251.9 ps     350 ps
Memories' insertion, shift       362.1 ps     292.6 ps     258.5 ps     350 ps
Insertion, func, r15             367.7 ps     303.9 ps     272.8 ps     350 ps
Skew, shift, r15                 74.5 ps      61.1 ps      60.2 ps      80 ps
Register clock-pin slew          n/a          52.8 ps      n/a          60 ps
Reference route slew             9.3 ps       6.5 ps       5.1 ps       25 ps
================================ ============ ============ ============ =========

The latest registers are r15's: u_despreader.wr_data[487]_reg in func and
u_regs.g_cand[6].field_q[1]_reg, an APB register, in shift; the earliest is
u_trs.u_mul_rf_k1.part_0[17]_reg. Insertion fails at SS in both modes (DR-14),
and in shift also at the memories (362.1 ps at u_trs.g_bank[2]; r15's check
read 363.7 ps there, which its record left out); every skew passes.

``check-layout``: SLVT 5,040 of 181,597 cells (2.8%), utilization 0.567,
reference route through two BUFx6f, M7 reserved tracks (1,913 of 5,738, none
missing or stray), PLL keep-out and PLL box pass; the trunk item fails, with
104.4 um of M6 and 84.5 um of M7 on the three trunk nets at the default
0.032 um width (DR-15). ``check-scan``: 64 chains, 29,311 flops, lengths 457
and 458, 11 lockup latches, all 29,386 links traced, PASS (seed pine_needle).
``check-reset``: PASS on the RTL and the netlist.

5 Views
=======

``make THREADS=4 views`` (757 s) and ``make THREADS=4 check-views`` (565 s)
ran in the clone beside the sign-off. The GDS is 341 MB, the LEF 2.7 MB, the
Liberty models 236 kB each, the SPEF 331 MB for each corner. ``check-views``
passed: the LEF matches the layout (426 signal pins, 1,913 reserved M7 tracks
open, supply pins at each of the 102, 110, 3 and 3 feed points), and each
corner's model, written in a session of its own, matches flat timing over 574
slacks within 0.0 ps.

6 The latest branch: last-level parts over a memory
===================================================

Clock insertion at SS is the one func target open (367.7 ps in r15), so the
latest registers of r15's routed, extracted layout were traced back through
the tree (OpenSTA at SS in func, on r15's final database and its SPEF). Of
its 28,886 core clock pins, 110 are clocked later than 350 ps and 93 later
than 355 ps, and the nine latest leaf drivers all hang on one last-level
buffer, ``clk_core_1_1_0_3``. The last-level buffers with the latest
registers:

================== ======= ============= ============= ======== ======== ========
Buffer             Leaf    Buffer at     Loads' centre Input    Output   Latest
                   drivers (um)          (um)          (ps)     (ps)     (ps)
================== ======= ============= ============= ======== ======== ========
clk_core_1_1_0_3   20      338.4, 67.2   319.2, 67.0   262.1    299.1    367.7
clk_core_1_0_1_3   20      248.6, 88.3   246.6, 84.3   252.1    285.3    351.5
clk_core_1_0_0_1   20      241.1, 52.6   222.7, 52.6   258.7    290.1    348.1
clk_core_0_2_3_3   20      83.8, 211.4   84.9, 218.2   248.2    282.6    348.0
================== ======= ============= ============= ======== ======== ========

Times are late rising arrivals at SS from the PLL pin. The first and third
buffers stand 19.2 and 18.4 um from their loads' centre, which lies over a
memory: their leaf drivers sit on both sides of it, and the clock stage gives
a buffer centred over a memory the nearest free spot between a VDD and a VSS
strap pair, here away from both sides (``cts: a BUFx24_ASAP7_75t_SL centred
over a memory at (319.7, 67.1) um takes the pair spot 19.6 um away``). The
latest branch is 16.2 ps later than any other. On the same path the trunk and
multiplexer take 131.9 ps to the first tree level's input (46 ps of it in
wires), the four levels 167.2 ps, and the leaf gate with its wires 68.6 ps.

The clock stage now halves a last-level part whose centre lies over a
memory, along its longer side at the median, and gives each half a buffer of
its own at the same level (``flow/cts.tcl``, ``last_level_parts``). The
variants below were judged as in r15's section 6: ``flow/cts.tcl`` alone on
r15's placement (``5_place.odb`` of its fresh clone), one thread, latencies at
SS in func with placement parasitics and every clock net taken as M5, the
clock stage's own estimate. Letters go on from r15's table; A is the
release's tree.

======= ============================================ ======= ======== ======== ======== ======== ========
Variant Change from A                                Buffers Latest   99.9 pct 99th pct Earliest Spread
======= ============================================ ======= ======== ======== ======== ======== ========
A       none (2 4 4 4 BUFx24)                        170     425.7    423.3    401.8    343.5    82.2
K       every clock gate ICGx8DC (input 5.94 fF)     170     458.3    441.7    418.1    342.0    116.3
L       pair spot by parent distance plus farthest   170     442.6    439.5    412.3    342.9    99.7
        load
M       as L, the farthest load weighed three times  170     424.4    421.4    397.4    343.5    80.8
N       leaf buffers BUFx6f for BUFx4f               170     426.0    423.5    402.1    341.9    84.0
O       last-level parts over a memory halved        177     406.5    404.7    397.6    343.5    63.0
P       as O, at every level                         205     413.5    413.0    396.4    343.5    69.9
Q       as O, upper pair spots by parent distance    177     409.0    406.3    400.4    342.9    66.1
        plus farthest child centre
R       as O, with 2 4 4 8 levels                    309     418.8    418.1    412.5    342.6    76.2
S       as O, with LEAF_SINKS 12                     181     434.1    431.8    412.5    338.3    95.8
======= ============================================ ======= ======== ======== ======== ======== ========

All times are in ps at SS. O takes 19.2 ps off the latest register and
19.2 ps off the spread: seven last-level parts are halved, and the tree has
seven more buffers. K's larger clock gates load every last-level net with
3.7 fF more a gate. L and M move the displaced buffers towards their parent,
which lengthens the heavier net below them. P also halves upper parts, which
doubles the levels below them and loads the level above, and Q moves the
displaced third-level buffers 36 to 51 um towards their parent. R and S add
last-level buffers or leaf drivers, which load the levels above them. O is
taken into the flow.

The flow with O was then run from this run's placement (a copy of its
``5_place.odb``) through global routing, in a separate build on four
threads. Against this run's own stages:

=================================== =============== ===============
Figure                              r16             O
=================================== =============== ===============
Tree buffers, parts halved          170, 0          177, 7
Shift step: core tree late at SS    376.4-458.6 ps  376.4-439.4 ps
Shift step: delay chain             5 HB4xp67       4 HB4xp67,
                                                    3 HB1xp67
Clock stage: hold buffers           13,511          13,418
Clock stage: setup SS, hold FF      -0.1, -3.1 ps   -0.1, -3.2 ps
Global route: setup SS, hold FF     +0.2, -6.5 ps   +0.1, -5.7 ps
Global route: overflow, usage       0, 18.07%       0, 18.06%
Global route: cells                 178,722         178,369
Clock estimate at global route:     425.8, 82.2 ps  406.7, 63.0 ps
latest, spread (SS)
``make ir`` at global route: VDD,   10.40, 11.00 mV 10.50, 9.96 mV
VSS worst
=================================== =============== ===============

The global-route hold figures carry the flow's extra 30 ps of hold
uncertainty at the memories. The clock estimate at global route is the
stage's database with placement parasitics and clock nets as M5, as above.
r15's routed, extracted layout read 58.0 ps less than that estimate on the
same tree (367.7 against 425.7 ps); at that offset O would read about
349 ps, within the 350 ps limit by about a picosecond, so only a routed and
extracted layout can tell.

That trial's global-routing database was then routed in detail beside this
run's sign-off (``make THREADS=4 route``, nice 10: clean after its eighth
pass in 7,674 s at 22.3 GB), and ``make check-clocks`` read the routed
database (``8_route.odb``, before the ECO stages, extracted by the check):

================================ ============== ============== =========
Figure, func                     r16 (final)    O (routed)     Limit
================================ ============== ============== =========
Insertion at SS, latest flop     367.5 ps       353.6 ps       350 ps
Skew at SS                       65.6 ps        51.9 ps        80 ps
Memories' insertion at SS        346.4 ps       344.7 ps       350 ps
Insertion at TT                  303.6 ps       286.4 ps       350 ps
Skew at TT                       61.1 ps        43.7 ps        80 ps
Register clock-pin slew, TT      52.8 ps        52.2 ps        60 ps
Insertion at FF                  272.5 ps       254.6 ps       350 ps
Skew at FF                       60.1 ps        42.1 ps        80 ps
================================ ============== ============== =========

O takes 13.9 ps off the latest register at SS and 13.7 ps off the skew, and
still misses insertion at SS by 3.6 ps, now at
u_rank.g_matrix[7].g_off_diagonal.held_re[23]_reg, a rank-engine register
near the die's centre. The ECO stages, which rebuild the shift chain and add
hold buffers on data paths, do not touch the core tree, so the final figure
would be much the same; shift figures on this database still carry the clock
stage's chain and are not given. O has not been through the ECO stages or
sign-off.

An OpenSTA session on that routed database (its own extraction, written to
SPEF and read back, SS in func) first read the latest registers at 350.9 ps
below clk_core_1_0_0_2, one of the halved regions' buffers, and 349.6 and
348.4 ps below clk_core_1_0_0_0 and clk_core_1_1_0_1, whose inputs arrive at
265.8, 266.3 and 260.7 ps, against about 250 ps at most last-level buffers;
they hang on the third-level buffers clk_core_1_0_0 and clk_core_1_1_0, which
the clock stage also centres over a memory and moves 17.3 and 23.3 um to a
strap pair's spot. That listing was incomplete: it matched leaf drivers to
their last-level buffer by instance name, and names with brackets did not
match, so every clock gate under ``u_rank.g_matrix[...]`` was left out. Read
again by pin (r17 record, section 5), the latest registers, 353.6 ps as
``make check-clocks`` read, hang on ``u_rank.g_matrix[7].u_gate.u_icg_leaf1``
and four more of the rank engine's gates under clk_core_0_1_3_2, whose input
arrives at 251.5 ps, an ordinary time; the third-level displacements come
after them.

7 The shift mode after the final stage
======================================

No flow stage after the ECO's shift step timed the shift mode, so r15's
shift hold miss was first seen by sign-off (r15 record, section 3). The
final stage is now followed by a report of the shift mode's timing
(``flow/report_final.tcl``, ``build/flow/reports/9_final_shift.txt``), read
from the final stage's extraction at both corners, with scan_en held at the
scan flops' select pins as in the flow's other shift sessions. ``make
final`` and ``make signoff`` build it; it reports and does not stop the
flow, since sign-off's slack check decides.

Run on r15's final database and SPEF (two threads, 284 s), it reads what
r15's sign-off read, the miss included:

::

   mode                     shift
   setup_wns_slow_ps        4714.5
   hold_wns_slow_ps         -4.4
   setup_wns_fast_ps        4858.7
   hold_wns_fast_ps         6.1
   setup_tns_ps             0.0
   hold_tns_ps              -20.9

Sign-off read setup +4,714.5 ps and hold -4.4 ps (-20.9 ps in all) at SS, and
hold +6.3 ps at FF.

8 Open
======

- Clock insertion at SS: 367.5 ps in func and 393.7 ps in shift, against
  350 ps (DR-14). Attempts with a different cause addressed each: r09
  (363.2 ps), r10 (378.4 ps), r11 (424.9 ps), r13 (364.6 ps), r14
  (369.0 ps), r15 (367.7 ps), r15's ten tree shapes, and this run's
  section 6, whose halved last-level regions read 353.6 ps on a routed
  trial before the ECO stages; no full run has built them yet.
- Trunk width: no trunk net has M6 at 0.160 um (DR-15).
- The sign-off's and the project checks' other figures are above; the
  known weaknesses of the README stand.
