.. ==================================================================
.. runs.rst
.. Table of implementation runs
.. ==================================================================

==================
Pinedale-CSI Runs
==================

Each run of the flow is listed below with the commit it was made from. Setup
timing is at the slow corner (SS, 0.63 V, 100 C) in the func mode with the
SDC's 5% derates and 40 ps setup uncertainty; hold is at the fast corner (FF)
from the clock tree on, and at SS before it. Placement rows have ideal clocks
and placement-estimated wires; the clock tree rows propagate the clocks.

===== ======= ============ ========= ========== ========== ======== ======== ========== ========================
Run   Commit  Stage        WNS (ps)  TNS (ns)   Hold (ps)  Overflow DRC      Area (um2) Record
===== ======= ============ ========= ========== ========== ======== ======== ========== ========================
r01   2f780ee placement    not run   not run    not run    n/a      n/a      22,420     r01_first_synthesis.rst
r02   60ed78a placement    -838      -604.4     +32.9      n/a      n/a      22,408     r02_area_and_timing.rst
r03   1c4f24c placement    -774      -611.9     +33.5      n/a      n/a      20,835     r02_area_and_timing.rst
r04   1c4f24c clock tree   -976      -928.7     -3.9       n/a      n/a      27,993     r04_tree_and_routing_trial.rst
r04   1c4f24c global route not run   not run    not run    0        n/a      28,012     r04_tree_and_routing_trial.rst
r05   027f0ac placement    -11.1     -0.023     +33.8      n/a      n/a      25,367     r05_first_full_pass.rst
r05   027f0ac clock tree   +0.1      0          -1.3       n/a      n/a      28,599     r05_first_full_pass.rst
r05   027f0ac global route 0.0       0          -19.9      0        n/a      28,632     r05_first_full_pass.rst
r05   027f0ac detail route killed    killed     killed     n/a      46,396   28,632     r05_first_full_pass.rst
r06   4248588 clock tree   -10.6     -0.011     +9.0       n/a      n/a      28,305     r06_routed_pass.rst
r06   4248588 global route +0.3      0          -24.2      0        n/a      28,353     r06_routed_pass.rst
r06   4248588 detail route stopped   stopped    stopped    n/a      37,786   28,353     r06_routed_pass.rst
r07   9b8fb37 global route +0.2      0          -24.6      0        n/a      28,348     r07_narrow_stacks.rst
r07   9b8fb37 detail route -44.5     -0.886     -24.7      n/a      0        28,348     r07_narrow_stacks.rst
r08   2bd9c73 ECO repair   +1.7      0          +10.0      n/a      n/a      n/a        r08_eco.rst
r08   0dcc5dc final        -44.5     -0.887     -24.7      n/a      0        28,348     r08_eco.rst
r09   c9b8c8f placement    -31.2     -0.072     +33.7      n/a      n/a      25,392     r09_rebuild.rst
r09   c9b8c8f clock tree   -3.8      -0.004     +9.3       n/a      n/a      26,999     r09_rebuild.rst
r09   c9b8c8f global route -2.3      -0.002     -17.6      0        n/a      27,052     r09_rebuild.rst
r09   c9b8c8f final        -57.1     -0.153     -16.8      n/a      0        27,052     r09_rebuild.rst
r10   b5c11a7 placement    -7.6      -0.118     +32.5      n/a      n/a      25,596     r10_closure.rst
r10   b5c11a7 clock tree   -13.0     -0.013     -5.4       n/a      n/a      27,487     r10_closure.rst
r10   b5c11a7 global route 0.0       0          -12.1      0        n/a      27,528     r10_closure.rst
r10   b5c11a7 final        -0.2      -0.000     -14.5      n/a      0        27,528     r10_closure.rst
r10   2c7ee36 ECO route    +1.3      0          +6.6       n/a      0        27,712     r10_closure.rst
r11   e951ecc placement    -7.6      -0.118     +34.1      n/a      n/a      25,596     r11_rebuild.rst
r11   e951ecc clock tree   -0.1      -0.000     +9.0       n/a      n/a      27,703     r11_rebuild.rst
r11   e951ecc global route 0.0       0          -11.2      0        n/a      27,740     r11_rebuild.rst
r11   73c51df ECO route    -2.5      -0.008     +6.7       n/a      0        28,009     r11_rebuild.rst
r11   73c51df final        +6.0      0          +6.7       n/a      0        28,009     r11_rebuild.rst
r12   18577b2 clock tree   +0.5      0          -5.4       n/a      n/a      27,577     r11_rebuild.rst
r12   18577b2 global route 0.0       0          -8.4       0        n/a      27,617     r11_rebuild.rst
r13   e155f94 placement    -7.6      -0.118     +34.1      n/a      n/a      25,596     r13_release.rst
r13   e155f94 clock tree   -0.4      -0.001     -2.5       n/a      n/a      27,581     r13_release.rst
r13   e155f94 global route +0.1      0          -6.6       0        n/a      27,619     r13_release.rst
r13   e155f94 final        +8.6      0          +6.9       n/a      0        27,851     r13_release.rst
r14   070a1ac placement    -7.6      -0.118     +34.1      n/a      n/a      25,596     r14_release.rst
r14   070a1ac clock tree   -0.1      -0.000     -3.1       n/a      n/a      27,585     r14_release.rst
r14   070a1ac global route +0.1      0          -6.4       0        n/a      27,626     r14_release.rst
r14   070a1ac final        +5.6      0          +1.4       n/a      0        27,861     r14_release.rst
r15   459903b placement    -7.6      -0.118     +34.1      n/a      n/a      25,596     r15_shift_balance.rst
r15   459903b clock tree   -0.1      -0.000     -3.1       n/a      n/a      27,592     r15_shift_balance.rst
r15   459903b global route +0.2      0          -6.5       0        n/a      27,631     r15_shift_balance.rst
r15   459903b final        +10.0     0          +6.3       n/a      0        27,787     r15_shift_balance.rst
r16   9db2c5d placement    -7.6      -0.118     +34.1      n/a      n/a      25,596     r16_shift_allowance.rst
r16   9db2c5d clock tree   -0.1      -0.000     -3.1       n/a      n/a      27,592     r16_shift_allowance.rst
r16   9db2c5d global route +0.2      0          -6.5       0        n/a      27,631     r16_shift_allowance.rst
r16   9db2c5d final        +6.8      0          +3.6       n/a      0        27,824     r16_shift_allowance.rst
r16   f26dd9f clock tree   -0.1      -0.000     -3.2       n/a      n/a      27,568     r16_shift_allowance.rst
r16   f26dd9f global route +0.1      0          -5.7       0        n/a      27,609     r16_shift_allowance.rst
r17   83d0d13 clock tree   -0.1      -0.000     -3.2       n/a      n/a      27,568     r17_trunk_rows.rst
r17   83d0d13 global route +0.1      0          -5.7       0        n/a      27,609     r17_trunk_rows.rst
r17   83d0d13 final        +6.8      0          +6.2       n/a      0        27,805     r17_trunk_rows.rst
r17   38f70a7 global route +0.1      0          -6.7       0        n/a      27,611     r17_trunk_rows.rst
r17   75f2c88 route        n/a       n/a        n/a        n/a      0        27,611     r17_trunk_rows.rst
r18   1af3f3f placement    -7.6      -0.118     +34.1      n/a      n/a      25,596     r18_port_repairs.rst
r18   ec6b680 clock tree   -0.1      -0.000     +0.3       n/a      n/a      27,904     r18_port_repairs.rst
r18   ec6b680 global route 0.0       0          -16.9      0        n/a      27,948     r18_port_repairs.rst
r18   ec6b680 final        +14.0     0          +5.8       n/a      0        28,159     r18_port_repairs.rst
r19   01557b7 global route +0.7      0          -15.8      0        n/a      27,881     r19_tree_fanout.rst
r19   01557b7 detail route not run   not run    not run    n/a      0        27,881     r19_tree_fanout.rst
r19   01557b7 clock tree   -0.1      -0.000     -5.6       n/a      n/a      27,841     r19_tree_fanout.rst
r19   01557b7 global route +0.7      0          -15.8      0        n/a      27,881     r19_tree_fanout.rst
r19   f709569 final        +10.9     0          +6.6       n/a      0        28,127     r19_tree_fanout.rst
r20   e350092 clock tree   +0.5      0          -4.9       n/a      n/a      27,845     r20_memory_walls.rst
r20   e350092 global route -0.3      -0.000     -13.5      0        n/a      27,887     r20_memory_walls.rst
r20   e350092 final        +6.4      0          +5.4       n/a      0        28,113     r20_memory_walls.rst
r21   fa31a17 clock tree   +0.5      0          -4.9       n/a      n/a      27,845     r21_no_swap.rst
r21   fa31a17 global route -0.3      -0.000     -13.5      0        n/a      27,887     r21_no_swap.rst
r21   fa31a17 final        +6.4      0          +5.4       n/a      0        28,113     r21_no_swap.rst
r22   47e3316 clock ECO    -3.3      -0.005     -9.7       n/a      0        28,144     r22_clock_eco.rst
r22   47e3316 final        +5.2      0          +5.9       n/a      0        28,151     r22_clock_eco.rst
===== ======= ============ ========= ========== ========== ======== ======== ========== ========================

Area is the synthesized standard-cell area up to r03 and the placed cell area
from r04 on. r04 was a trial of the stages after placement on r03's placed
database, with setup repair off, and was stopped in detailed routing. The
DRC column of r05's detailed route gives the markers open when the kernel
killed the router at 47 GB, 60% into its first pass; that of r06 gives the
markers after its third pass, when it was stopped because the M3 shorts under
the power straps no longer fell (its record, section 4); r07's detailed route row gives sign-off's
timing of the routed database, before the ECO, and 0 router markers; the
final stage's own report had read +88.5 ps and -79.5 ps, without the
extracted parasitics (r08's record, section 3). r08's ECO repair row gives the
timing ECO's own figures before its routing, which did not finish; r08's
final row is r07's routed database with the grid mended, timed by sign-off,
and its DRC column is sign-off's DRC (no marker in a rule that stock blocks
keep). r09 is the rebuild from synthesis on the redesigned tree and grid; its
final row gives the flow's own extracted timing of the routed database, with
the hold of the lockup latches' scan paths left out (its record, section 6),
and its DRC column the router's markers. r10's final row gives sign-off's setup and the flow's extracted hold with the lockup latches' paths left out, its DRC column the router's markers (sign-off's drc passed); its clock tree and global route rows carry the flow's extra 30 ps of hold uncertainty at the memories. r10's ECO route row is the timing ECO on a copy of the routed database, routed again whole, with the final stage's extracted timing; sign-off's slack check passed on it. r11's rows give the flow's own figures (the global route row with the extra hold uncertainty at the memories); its ECO route row is the final report of the ECO database routed again whole, and its final row that of the threshold swap after it, which changes no wire; its sign-off is in its record, section 8. r12 is the flow of commit 18577b2 on r11's placement, taken to global routing only; its rows are in r11's record, section 9. Its clock stage was started again on the flow of commit f2a11b2 and stopped after two minutes for r13. r13 is the release run, ``make signoff`` in a fresh clone of commit e155f94 from synthesis on fourteen threads; its clock tree and global route rows carry the flow's extra hold uncertainty at the memories, its final row is the final stage's extracted timing after the threshold swap, and its sign-off is in its record. r14 is the release run of release 1.0, ``make signoff`` in a fresh clone of commit 070a1ac, with the same kinds of rows as r13; its record's section 8 gives commit 603bd4e's ECO stages on a copy of r14's routed database (shift skew 76.3, 60.2 and 59.2 ps at SS, TT and FF, not signed off), and section 9 the ``make ir`` and clock-stage trials of that session. r15 is ``make signoff`` in a fresh clone of commit 459903b, which adds commit 603bd4e's shift chain to release 1.0's flow, with the same kinds of rows as r14; its record's section 6 gives ten tree shapes tried at the clock stage on r14's placement, section 3 the OpenSTA sessions that found the cause of its shift hold miss, and section 8 the ECO shift step of commit 1b07767 on a copy of its routed database (not routed again, not signed off). r16 is ``make signoff`` in a fresh clone of commit 9db2c5d, r15's flow with that shift step, with the same kinds of rows as r15; it ended SIGNOFF PASS. Its f26dd9f rows are the flow with the tree's halved last-level regions, run from a copy of r16's placement on four threads to global routing, and then routed without the ECO stages (its record, section 6). r17 is ``make signoff`` in a fresh clone of commit 83d0d13, r16's flow with those halved regions, with the same kinds of rows as r16; it ended SIGNOFF FAIL on electrical alone (one net's slew at FF). Its 38f70a7 row is the flow with the trunk rows, run from a copy of r17's floorplan on four threads to global routing (its record, section 7); its 75f2c88 row is that build with the lower tree levels on M6 and M7, routed in detail on five threads with no router marker and not timed by the flow, whose check-clocks read func insertion 353.4 ps at SS and whose check-layout passed the 0.160 um trunk (its record, section 8; 601e26a took the lower-level routing out again). r18's 1af3f3f row is the constraint trial of its record, section 9, placed on four threads with the PLL enable constraints that became commit ec6b680. r18 is ``make signoff`` in a fresh clone of commit ec6b680, with the RTL repairs of commit 4afa68f, the PLL enable views of ec6b680, the trunk rows and the ECO's slew split, with the same kinds of rows as r17 (its global route row carries the flow's extra hold uncertainty at the memories); it ended SIGNOFF PASS, and its project checks failed clock insertion at SS and shift skew at SS. r19's first two rows are the routed trial of its record, section 4: the clock stage of commit 01557b7 on copies of r18's placed databases, to detailed routing (its detail route row gives no timing; check-clocks read 361.4 ps of func insertion at SS on it). The other r19 rows are ``make signoff`` in a fresh clone of commit 01557b7, which stopped in the ECO stage; its final row is the ECO to final stages run by hand at commit f709569 on that clone's routed database (the flow's own extracted timing), and its sign-off was not run whole (its record, sections 1 and 6). r20 is ``make signoff`` in a fresh clone of commit e350092, which cuts the tree's regions at the memories, with the same kinds of rows as r18 (its final row gives sign-off's setup and hold, which equal the flow's); it ended SIGNOFF PASS, and its project checks failed clock insertion at SS alone. Three routed trials on r19's and r20's placed databases, from the clock stage to detailed routing without the ECO stages, are in its record, sections 3 and 5, with check-clocks' func insertion at SS: the memory cuts alone (358.5 ps), r19's tree with its third-level nets on M6 and M7 (351.7 ps) and commit e350092's tree with them (358.6 ps); they have no rows. r21 is ``make signoff`` in a fresh clone of commit fa31a17, which asks for 32 GB of memory and swap before detailed routing where r20's flow asked for 64, on a machine with 47 GB of memory and no swap; its rows and sign-off figures equal r20's, it ended SIGNOFF PASS, and its project checks failed clock insertion at SS alone. r22 is ``make signoff`` in a fresh clone of commit 47e3316, which adds the clock ECO on the routed database, with ``build/flow`` copied from r21's: make kept r21's stages up to detailed routing, whose content stamps were unchanged, so r22 has no clock tree or global route rows; its clock ECO row gives the flow's figures at the start of the timing ECO, after the clock ECO's routing, and its final row the final stage's. It ended SIGNOFF FAIL on routing alone (one M4 marker after the ECO's routing), and its project checks failed clock insertion at SS in shift mode alone (func passes at 348.0 ps). After r05, three clock
trees were built on its placed database and measured before repair (section 3
of its record); the last, the clock stage of commit 9300a37, reads 562.0 ps of
insertion and 92.8 ps of skew at SS against 613.7 ps and 126.9 ps in r05. r01 stopped at scan stitching
(845-flop chains); r02 and r03 placed completely. In the shift mode r02 gave
WNS +826.7 ps and hold +10.6 ps, and r03 (scan outputs gated) +5139.9 ps and
hold +5.4 ps. r03 placed 152,881 cells (8,302 buffers) at 51.4% utilization in a
368.93 x 263.52 um core; its flow took 9.5 minutes on four threads.
