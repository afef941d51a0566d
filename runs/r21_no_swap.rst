.. ==================================================================
.. r21_no_swap.rst
.. Full run on a machine with no swap, and the two-unit bench runs
.. ==================================================================

=====================================================================
Run r21: the whole flow on a machine with no swap
=====================================================================

1 Run
=====

Run r21 is ``make THREADS=14 signoff`` in a fresh clone of commit fa31a17,
with an empty HOME, started at 14:34 UTC on 2026-12-29 and ended at 17:59
(12,302 s, exit 2 from the project checks). The machine had 47 GB of memory
(``MemTotal``) and no swap. Commit fa31a17 changes only the memory that the
Makefile asks for before detailed routing and the ECO (``ROUTE_MEMORY_GB``,
32 GB where it was 64), so the flow's stages are those of run r20 (commit
e350092). The guard's awk line, run by hand on this machine's
``/proc/meminfo`` with 64, printed ``route: this stage needs 64 GB of memory
and swap, the machine has 47 GB`` and exited 1; with 32 it exited 0. In the
run the guard passed and every stage ran. Stage times,
fourteen threads:

============== ======== ============
Stage          Time (s) Peak (MB)
============== ======== ============
1_synth        120      1,183
4_pdn          149      1,237
5_place        210      1,876
6_1_tree       22       1,546
6_2_shift      218      3,266
6_3_repair     390      3,787
7_grt          456      5,144
8_route        1,795    25,919
8_eco_shift    218      6,300
8_eco          337      6,566
8_eco_route    1,855    26,108
8_eco_vt       190      4,626
9_final        256      7,151
9_timing_shift 132      6,040
============== ======== ============

The largest peak, 26.1 GB in the ECO's detailed routing, is under the 32 GB
that the guard asks for and under the machine's 47 GB.

2 Results
=========

The flow gave r20's figures at every stage that reports them: after the clock
stage setup +0.5 ps at SS and hold -4.9 ps at FF, after global routing -0.3
and -13.5 ps with no overflow, and after the final stage +6.4 and +5.4 ps
with 182,945 cells, 28,112.5 um2 of cell area and 2.6% SLVT.

The whole ``signoff run --record`` ended **SIGNOFF PASS**: 27 checks passed,
none failed (lock, frozen, antenna, rebuilt, levels, faults and record not
applicable; commit fa31a17 lists no fault). Slack passed 42 of 42 items
(setup +6.4 ps at SS, hold +5.4 ps at FF), electrical 13 of 13, ir 4 of 4
(VDD 1.85%, 13.0 mV at a channel-store memory; VSS 1.81%, 12.7 mV at
clk_core_1_0_2_0; VDDPLL 0.76%, VSSPLL 0.80%), drc, lvs and routing. The 18
figures that it wrote to ``runs/signoff.csv`` equal r20's, so the file is
unchanged.

The project's checks in the same ``make signoff``:

================================ ===========================================
Check                            Result
================================ ===========================================
check-scan                       pass: 64 chains, 29,941 flops, 12 lockups
check-reset                      pass on RTL and gates
check-layout                     pass: trunk 3 nets, 3 M6 segments at 0.160
                                 um, 0 narrower (M6 103.0 um, M7 82.7 um)
check-clocks, func               insertion 355.0 ps SS (fail), 287.4 TT;
                                 skew 54.5 SS, 47.6 TT; memories 340.5 SS
check-clocks, shift              insertion 374.8 ps SS (fail), 299.6 TT;
                                 skew 54.5 SS, 47.6 TT; memories 360.3 SS
                                 (fail)
================================ ===========================================

These are r20's figures. Clock insertion at SS stays open, in
``signoff/pending`` with this run's figures.

``make views`` then built the hand-off views in the clone, and ``make
check-views`` passed, the two in 571 s: 426 signal pins and 1,913 open
reserved M7 tracks in the LEF, its supply pins, and 576 slacks a corner within 2.0 ps of flat timing at SS, TT and FF, with
``core_clk_out`` 95.57 to 104.72 ps after the PLL pin at SS, 78.30 to 85.17
ps at TT and 69.03 to 74.91 ps at FF, as in r20.

3 Bench runs with two rotation units
====================================

Commit bf5cbe4 adds ``tb/rotation_units.py`` (``make rotation-units``,
verification, section 7). In the working tree of that commit, with the RTL of
commit 4afa68f, it built the bench with ROTATION_UNITS = 2 in Verilator and
passed all ten runs, with rb_cycles 277 against the budget of 320; with
``--units 1`` it passed them with rb_cycles 553 against 600, the sign-off
bench's figure. With line 214 of ``rtl/csi_jacobi_cross.v`` reduced to
``;`` (``tests/faults/jacobi_cross_negate1.patch``) every run failed, the
workload first at rank record 0: lambda_1 expected 551bd1d9 x 2^0, got
689c1d00 x 2^0, off by 3.27e8 against a tolerance of 3.49e5. ``signoff run
--only faults`` on that working tree passed the fault's item in 41 s.

4 Local CI
==========

``.ci/run`` in a fresh clone, with an empty HOME and only PATH, FLOW_HOME and
PYTHON_EXE set:

======= ======== ===== ==================================================
Commit  Time (s) Exit  Note
======= ======== ===== ==================================================
bf5cbe4 830      0     beside run r21's placement and clock stages; the
                       two-unit step passed all ten runs
569bf7b 824      0     after run r21; the two-unit step passed all ten
                       runs
======= ======== ===== ==================================================

5 Other runs of this record's session
=====================================

============================================ ==========================================
Run                                          Result and use
============================================ ==========================================
``signoff run --only bench`` with its own    bench 15 of 15 in 18 s, rb_cycles 553 with
folder, commit fa31a17                       one unit; its Verilator command line gave
                                             the flags of ``tb/rotation_units.py``
``tb/rotation_units.py --units 2``, first    all ten runs failed on Verilator's report
form                                         after BENCH PASS, read as the last line;
                                             the script now skips that report
``signoff run --only faults``, twice, with   the fault's item passed in 39 s and, after
its own folder, on bf5cbe4's tree            the script's log line changed, in 41 s
``signoff run --only lock,goals`` with its   lock passed after the pending row changed;
own folder, before commit 569bf7b            goals failed, since a run of those groups
                                             measures none of the goals' figures
============================================ ==========================================
