.. ==================================================================
.. r22_clock_eco.rst
.. The clock ECO on the routed database, and its full run
.. ==================================================================

=====================================================================
Run r22: the clock ECO on the routed database
=====================================================================

1 Run
=====

Run r22 is ``make THREADS=14 signoff`` in a fresh clone of commit 47e3316,
with an empty HOME, started at 22:04 UTC on 2026-12-29. Its ``build/flow``
started as a copy of run r21's (commit fa31a17). Commit 47e3316 changes no
input of the stages up to detailed routing: their content stamps (the
checksums of each stage's inputs and settings) equal r21's, so make kept
synthesis, scan, floorplan, grid, placement, clock tree, global routing and
detailed routing, and ran every stage from the ECO on. Stage times, fourteen
threads:

================== ======== ============
Stage              Time (s) Peak (MB)
================== ======== ============
8_eco_clock        235      5,732
8_eco_clock_route  2,007    25,981
8_eco_shift        252      6,305
8_eco              377      6,562
8_eco_route        2,159    26,267
8_eco_vt           216      4,626
9_final            298      7,151
9_timing_shift     152      6,040
================== ======== ============

The new step ``8_eco_clock`` (``flow/eco_clock.tcl``) read 607 register
clock pins later than 346 ps at SS (latest 354.6 ps, r21's routed
database), moved clk_core_1 from (264.3, 130.8) to (226.9, 130.0) um and
clk_core_0 from (99.6, 121.6) to (122.1, 123.9) um, toward the last trunk
stage at (157.8, 128.4) um, and split 12 last-level and 12 leaf-driver nets
(``reports/8_eco_clock.txt`` lists each with its cause); 127 late pins were
left as they were, since the net above their split already had its one
clone. The legalizer placed the 26 new or moved cells at most 8.8 um from
their targets, and ``8_eco_clock_route`` routed the block again whole along
its guides with no violation left.

2 The cause on r21's routed layout, and the estimates that chose the ECO
=========================================================================

Read in OpenSTA on run r21's final database (``9_final.odb`` with its own
``9_final.spef``, SS, func), late rising arrivals from the PLL pin, the
latest register ``u_despreader.wr_data[348]_reg`` (355.0 ps) is clocked
along:

=================================== ======== ========= ========= ===========
Stage                               Cell     Cell (ps) Wire (ps) Arrival (ps)
=================================== ======== ========= ========= ===========
Multiplexer                         AO22x2   24.0      2.7       26.7
Trunk stages 0 to 3                 INVx4,   63.9      30.8      121.3
                                    INVx13
Tap net to clk_core_1                                  15.6      136.9
Level 1, clk_core_1 (4 loads)       BUFx24   37.2      11.4      185.5
Level 2, clk_core_1_0 (5 loads)     BUFx24   35.8      7.5       228.8
Level 3, clk_core_1_0_2 (5 loads)   BUFx24   31.6      5.5       265.9
Level 4, clk_core_1_0_2_2 (21)      BUFx24   35.6      9.6       311.1
Clock gate u_icg_leaf5 (16)         ICGx5    39.6      4.3       355.0
=================================== ======== ========= ========= ===========

The tap net reaches clk_core_0 at 130.6 ps and clk_core_1 at 136.9 ps: the
trunk's last stage stands at (157.8, 128.4) um, 65 um of net from clk_core_0
at (99.6, 121.6) um and 106 um from clk_core_1 at (264.3, 130.8) um, the
centres of their halves' leaf drivers. The latest registers of the right
half read up to 355.0 ps, of the left half 350.3 ps.

Below the third level, the 2,628 leaf drivers' latest registers spread from
300 to 355 ps (20 later than 350 ps, 122 later than 345 ps). Of the 45
latest, most hang under last-level buffers with 19 to 21 leaf drivers, whose
wires reach the far leaf drivers 9 to 15 ps after the buffer's output with
45 to 60 ps of slew, and the rest under leaf drivers whose own wires reach
their last register 6 to 10 ps after the output (``u_detector.g_cand[5]``'s
``u_gate_term.u_icg_leaf7``: 9 registers, 10.5 ps, 52.8 ps of slew).

The ECO was chosen on r21's routed database before the ECO stages
(``8_route.odb``, latest register 354.6 ps extracted). Each variant was
applied to a copy, timed with placement-estimated parasitics (``set_wire_rc
-clock -layer M5``), and the change of each register's arrival against the
same estimate of the unchanged database was added to its extracted arrival.
The estimate takes every clock wire at M5's resistance, about twice that of
the M6 and M7 wires of the tap and the upper levels, so its gains are an upper
bound; only a routed and extracted database counts.

============================================== ============ ===========
Variant on r21's 8_route.odb                   Latest (ps)  Over 350 ps
============================================== ============ ===========
Unchanged (extracted)                          354.6        83
Splits, target 344 ps, no bound (b35ef64)      355.5        11
Splits, target 346 ps, one clone a net         351.6        28
clk_core_1 moved 15 um west                    353.7        49
clk_core_1 moved 30 um west                    349.4        0
clk_core_1 moved 45 um west                    348.1        0
clk_core_1 30 um west, clk_core_0 10 um east   345.5        0
Both a half of the way to the trunk's end      346.3        0
Both a third of the way                        343.9        0
A third of the way and the bounded splits      342.4        0
============================================== ============ ===========

With no bound, the splits put up to three clones on one third-level net, and
the registers under that net's other branches came up to 7.6 ps later
(``u_detector.g_cand[0].term_i[0][5]_reg``: 343.7 to 351.2 ps). Commit
47e3316 therefore adds at most one clone to any net, and moves both
first-level buffers a third of the way; the comment it adds to
``flow/eco_clock.tcl`` gives 9.2, 6.8 and 2.2 ps, which are the changes at
single registers (``u_detector.g_cand[5].neg_q_reg`` for a third and a half
of the way, ``u_trs.rf_uq[3]_reg`` for clk_core_1 moved 30 um), not at the
latest register; the table above gives the latest.

3 Results
=========

The flow's figures after the clock ECO's routing, at the start of the
timing ECO: setup -3.3 ps at SS and hold -9.7 ps at FF (TNS -5.0 and -12.3
ps), 183,304 cells. After the final stage: setup +5.2 ps at SS and hold
+5.9 ps at FF in func, TNS 0; shift setup +4,758.6 ps at SS and hold +5.9 ps
at FF; 183,386 cells, 28,150.8 um2 of cell area and 2.6% SLVT (r21: 182,945
cells, 28,112.5 um2).

The whole ``signoff run --record`` ended **SIGNOFF FAIL** on ``routing``
alone (5 of 7 items): one M4 marker, in Lef58EolKeepOut and Metal_Spacing,
between VDD and signal net ``_125716_`` at (185.822, 99.645) um, after the
ECO's detailed routing of the whole block, whose own report read no
violation. The other 27 checks passed: slack 42 of 42, electrical 13 of 13,
ir 4 of 4 (VDD 13.0 mV, 1.85%, at a channel-store memory; VSS 12.7 mV,
1.82%, at clk_core_1_0_2_0; VDDPLL 0.76%, VSSPLL 0.80%), drc, lvs, faults
and the rest. Sign-off records no figure when it fails, so
``runs/signoff.csv`` is unchanged. The marker is not yet repaired.

The project's checks, run with their make targets on the clone's final
database while the sign-off run's last checks ran (``check-clocks`` one
corner and mode a session, as its script runs them):

================================ ===========================================
Check                            Result
================================ ===========================================
check-scan                       pass: 64 chains, 29,941 flops, 12 lockups
check-reset                      pass on RTL and gates
check-layout                     pass: trunk 3 nets, 3 M6 segments at 0.160
                                 um, 0 narrower (M6 103.0 um, M7 82.7 um);
                                 1,913 of 5,738 M7 tracks blocked, no shape
                                 on them; SLVT 2.6%; utilization 0.571
check-clocks, func               pass at SS, TT and FF: insertion 348.0 ps
                                 SS; skew 57.3 ps SS
check-clocks, shift              insertion 368.5 ps SS (fail), memories
                                 357.5 ps SS (fail); TT and FF pass; skew
                                 57.3, 50.9 and 60.4 ps
================================ ===========================================

``check-clocks`` against run r21:

====================== ========= ========= ========= ========= =========
Figure                 SS        TT        FF        r21 SS    Limit
====================== ========= ========= ========= ========= =========
func insertion         348.0 ps  285.0 ps  254.6 ps  355.0 ps  350 ps
func skew              57.3 ps   50.9 ps   48.9 ps   54.5 ps   80 ps
shift insertion        368.5 ps  297.7 ps  263.6 ps  374.8 ps  350 ps
shift skew             57.3 ps   50.9 ps   60.4 ps   54.5 ps   80 ps
memories, func         337.1 ps  276.6 ps  246.6 ps  340.5 ps  350 ps
memories, shift        357.5 ps  289.3 ps  255.6 ps  360.3 ps  350 ps
====================== ========= ========= ========= ========= =========

``make signoff`` then ran the same four checks itself after the sign-off run
and gave the same results in every mode and corner (scan, reset and layout
pass; check-clocks fails shift insertion and shift memories at SS alone);
it exited with status 2 at 01:47 UTC on 2026-12-30.

The latest register at SS is ``u_detector.g_cand[0].acc_b[23]_reg`` in both
modes (348.0 ps in func, 368.5 ps in shift); the earliest is
``u_trs.u_cordic.angle[12]_reg`` (290.8 ps in func). The latest register
came 7.0 ps earlier than r21's and the earliest 9.7 ps earlier (300.5 to
290.8 ps), so the skew at SS grew by 2.8 ps. test_clk reaches every
register 20.5 ps after the PLL pin's edge reaches it in func, which is the
difference between its port route to the core clock multiplexer's test
input and the PLL pin beside the multiplexer; so shift insertion at SS stays
over 350 ps, under the 395.5 ps stated for it, and open.

4 Local CI
==========

``.ci/run`` in a fresh clone, with an empty HOME and only PATH, FLOW_HOME and
PYTHON_EXE set, at a lower priority beside run r22's sign-off:

======= ======== ===== ==================================================
Commit  Time (s) Exit  Note
======= ======== ===== ==================================================
47e3316 938      0     beside run r22's sign-off; the two-unit step
                       passed all ten runs
======= ======== ===== ==================================================

5 Other runs of this record's session
=====================================

* The path and profile readings of section 2, in OpenSTA on r21's final
  database with its own SPEF at SS.
* Cell swaps on the same database, read in OpenSTA with the same SPEF (the
  latest register, against 355.0 ps): the trunk's first stage as INVx5,
  INVx6, INVx8, INVx11 or INVx13 read 353.9, 353.6, 354.6, 357.8 and 360.4
  ps, the second stage as INVx11 354.3 ps, the multiplexer as AO22x1 363.1
  ps. At most 1.4 ps, so none was taken.
* A dry run of commit b35ef64's ECO step (target 344 ps, no bound on the
  clones a net) on a copy of r21's build: 1,390 pins later than 344 ps, 25
  last-level buffers and 17 leaf drivers split, 84 late pins left; the
  estimates of section 2 were read on its database.
* The first start of run r22, the same ``make signoff`` of commit b35ef64 on
  a copy of r21's build, was stopped by hand in its clock ECO's routing once
  the estimate of section 2 read its ECO 0.9 ps later than none; it gave no
  figure.
* The ECO step with one clone a net at targets of 346 and 344 ps, on copies
  of r21's routed database: 12 and 13 last-level buffers, 12 and 14 leaf
  drivers split, both estimated at 351.6 ps (section 2).
