.. ==================================================================
.. r18_port_repairs.rst
.. Full run of the port repairs and the PLL enable views
.. ==================================================================

=====================================================================
Run r18: port repairs, PLL enable, trunk rows and ECO slew split
=====================================================================

1 Run
=====

Run r18 is ``make THREADS=14 signoff`` in a fresh clone of commit ec6b680,
with an empty HOME. Every stage runs from synthesis on fourteen threads, and
nothing is taken from an earlier build. It started at 05:08 UTC and ended at
08:28 UTC (11,977 s, exit 2 from the project checks). Beside it ran, at lower
priority, a local ``.ci/run`` of commit cf2dab8 on four threads (passed in
765 s) and an early ``check-layout`` on the final database.

It differs from run r17 (``runs/r17_trunk_rows.rst``, commit 83d0d13) in:

* the RTL of commit 4afa68f, the first change since the freeze of commit
  c68834b: ROW 4 on subcarriers k0 to k0 + 3 with K0 up to 8, PREADY held low
  while the APB side is in reset, HOLD_SLOTS expiry at a count of at least H,
  held copies of the TRS sums so that an occasion may start while the last
  record is built, and the despreader's per-RB row and merge copies;
* the PLL views and constraints of commit ec6b680: the enable has no setup
  or hold against ``ref_clk`` and its own maximum delay, and the dividers
  keep the static exception;
* the trunk rows of commits ab75897 and 38f70a7 (r17 record, section 7) and
  the ECO's slew split of commit 1c82334 (r17 record, section 3), first in a
  full run here.

Synthesis gives 148,984 cells (sign-off's count; r17 147,162) with 29,941
scan flops (r17 29,349). The new registers are the TRS sums' held copies (288
flops), the despreader's copy of the upper sums for the last ROW 5 RB (320)
and the per-RB row copies. The planned count is 146,400 and the limit
150,000.

2 Stages
========

Stage times and peak memory, from the run's ``reports/runtime.txt``:

============== ======== ======== ============
Stage          Threads  Time (s) Peak (MB)
============== ======== ======== ============
1_synth        14       131      1,132
2_scan         14       6        545
3_floorplan    14       11       614
4_pdn          14       145      1,237
4_pdn_grid     14       50       n/a
5_place        14       187      1,880
6_1_tree       14       21       1,479
6_2_shift      14       223      3,272
6_3_repair     14       382      3,775
7_grt          14       429      5,162
8_route        14       1,744    25,860
8_eco_shift    14       207      6,318
8_eco          14       306      6,497
8_eco_route    14       1,756    25,841
8_eco_vt       14       192      4,638
8_eco_vt_apply 14       6        708
9_final        14       251      7,163
9_gds          14       27       2,012
9_timing_shift 14       127      6,052
============== ======== ======== ============

From synthesis to GDS the stages took 1 h 42 min (6,123 s, without the
placement's two timing reports of 24 s and 25 s). Global routing has no
overflow (18.23% of resources). Both detailed routings ended with no
violation. The ECO's slew split (``8_eco_slew_margin.txt``) found three
nets within 10% of the limit on the extracted wires and split all three, the
worst load at 318.3 ps against 320 ps.

The flow's own figures after the final stage (``9_final.txt`` and
``9_final_shift.txt``):

======================== ============ ============
Figure                   func         shift
======================== ============ ============
Setup WNS at SS          +14.0 ps     +4,696.6 ps
Hold WNS at SS           +26.8 ps     +15.9 ps
Hold WNS at FF           +5.8 ps      +5.8 ps
TNS                      0            0
Cells                    183,890
SLVT share               2.5%
======================== ============ ============

3 Sign-off
==========

The whole ``signoff run signoff/pinedale_csi.toml --record -j 14`` ran on the
final database for 4,917 s (its last check, routing) and ended:

::

   SIGNOFF PASS pinedale_csi: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock is N/A in the clone, which has no locked copy beside it to compare, and
antenna is N/A, since the kit has no antenna rules. Worst slack of each mode
and corner (ns):

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   SS     +0.013992  +0.026759
func   TT     +0.149996  +0.014705
func   FF     +0.208443  +0.005831
shift  SS     +4.696608  +0.015905
shift  TT     +4.793483  +0.014705
shift  FF     +4.844722  +0.005831
====== ====== ========== ==========

TNS is 0 in every mode and corner. Electrical passes 13 of 13 items (r17
failed slew at FF on one net). Crossings passes 9 of 9 with the enable taken
out of the static entry, and exceptions, constrained and sdc pass with the
enable's own maximum delay. rtl passes with 675 of 94,494 compare points on
20,000 random cycles; mutants catch 29 of 30 and 20 of 20 (survivor 8 as
before). Power is 113.4 mW. The deck ran on 206 of the die's 1,026 windows
and found no marker in a rule that stock blocks keep. The static drop:

====== ======= ======= =========================================
Net    Drop    mV      Worst point
====== ======= ======= =========================================
VDD    1.85%   13.0    u_chstore.g_antenna[3].g_bank[2] macro
VSS    1.63%   11.4    tree buffer clk_core_1_0_0_3
VDDPLL 0.76%   5.3     PLL
VSSPLL 0.80%   5.6     PLL
====== ======= ======= =========================================

4 Project checks
================

``check-scan`` passes (64 chains, 29,941 flops, lengths 457 to 468, 12
lockup latches), ``check-reset`` passes on the RTL and the synthesized
netlist, and ``check-layout`` passes every item, the trunk among them: 3 nets
with 4 M6 segments at 0.160 um or wider and none narrower (M6 104.3 um, M7
83.5 um). SLVT is 2.5% and utilization 57.1%.

``check-clocks`` fails at SS:

====================== ========= ========= ========= =========
Figure                 SS        TT        FF        Limit
====================== ========= ========= ========= =========
func insertion         374.9 ps  305.7 ps  271.2 ps  350 ps
func skew              71.1 ps   63.5 ps   60.3 ps   80 ps
shift insertion        416.2 ps  318.5 ps  280.5 ps  350 ps
shift skew             92.2 ps   63.5 ps   60.3 ps   80 ps
memories, func         368.9 ps  301.3 ps  267.9 ps  350 ps
clock-pin slew         n/a       52.0 ps   n/a       60 ps
reference slew         9.3 ps    6.5 ps    5.1 ps    25 ps
====================== ========= ========= ========= =========

The latest register in func is ``u_rank.u_gram.channel[416]_reg`` and the
earliest ``u_trs.u_cordic.angle[12]_reg`` (303.8 ps at SS). The core tree's
spread grew from r17's 50.9 ps to 71.1 ps, and its latest branch from 352.6
to 374.9 ps. The shift miss follows from it. The ECO's shift step balanced
the APB tree, which test_clk reaches through its own multiplexer, to the core
tree's late end on the flow's extraction (core 322.7 to 392.7 ps, APB 377.7
to 394.9 ps at SS, ``8_eco_shift.log``). ``check-clocks`` reads the APB
registers up to 416.2 ps (``u_regs.g_cand[3].field_q[9]_reg``), so the shift
skew is the core's 71 ps spread plus the APB tree's place above it. TT and
FF pass. This layout was not changed after the run.

5 Against r17
=============

============================= ============ ============
Figure                        r17          r18
============================= ============ ============
Sign-off                      FAIL         PASS
Func setup WNS at SS          +6.8 ps      +14.0 ps
Func hold WNS at FF           +6.2 ps      +5.8 ps
Worst slew at FF              323.3 ps     under 320 ps
IR VDD / VSS                  1.84 / 1.82% 1.85 / 1.63%
Func insertion at SS          352.6 ps     374.9 ps
Func skew at SS               50.9 ps      71.1 ps
Shift skew at SS              77.9 ps      92.2 ps
Trunk on M6 at 0.160 um       0 of 9       4 of 4
Cells routed                  181,299      183,890
Synthesized cells             147,162      148,984
============================= ============ ============

6 PLL enable
============

The enable's maximum delay of one core period is timed by sign-off, which
takes the PLL's input pins as endpoints: +0.996 ns of slack at SS in func
(an arrival of 254 ps from ``u_clk_rst.u_apb_chip_rst_sync``), +1.119 ns at
FF. The flow's own OpenSTA sessions do not take a pin without a check as an
endpoint: every stage that reads the SDC warns that
``u_clk_rst.u_pll/enable`` is not a valid endpoint (STA-1551) and leaves the
path untimed, which the short path did not need. Crossings passes with the
enable out of the static entry.

7 Hand-off views
================

``make views`` in the clone after ``make signoff`` took 324 s and ``make
check-views`` 254 s, and both passed: the LEF matches the layout (426 pins,
1,913 reserved tracks open, 218 supply pin shapes), and the models at SS, TT
and FF match flat timing on 576 slacks a corner within 2.0 ps. r17 compared
574, and the two new ones are apb_pready's, which is now a register's output.
The GDS is 342 MB.

8 Not checked
=============

Sign-off's DRC ran on 206 of 1,026 windows. No ECO was tried on this
database for the clock misses, and the hand-off views were not compared with
release 1.0's beyond the figures above.

9 Runs beside r18
=================

These shorter runs decided changes of this session. Each ran on fourteen or
fewer threads in a folder outside the repository.

**Constraint trial.** The RTL of commit 1af3f3f with the PLL views,
constraints and crossing entry that became commit ec6b680 was placed with
``make THREADS=4 place``: setup -7.6 ps (TNS -118.1 ps) and hold +34.1 ps in
the placement's one-corner view, 156,558 cells, utilization 54.0%. ``make
early`` on it passed sdc (22 of 22), constrained (19 of 19), exceptions (3 of
3) and placement (2 of 2). A copy of the sign-off configuration with
``files.odb`` pointed at ``5_place.odb`` (not committed) passed crossings, 9
of 9 in 74 s, with the enable out of the static entry. This decided that the
enable could leave the static waiver before the full run.

**Test groups.** ``signoff run --only lock,design,bench,coverage,mutants`` on
the tree of commit 4afa68f before it was committed passed design 14 of 14,
bench 15 of 15 and coverage 3 of 3, and mutants caught 29 of 30 and 20 of 20
in 215 s, with mutant 8 the one survivor. The same ten runs in Verilator and
``checks/reset_x.py --view rtl`` passed there too.

**Directed despreader check.** A directed check outside the repository (not
committed), with slots sent back to back while the active candidate changes,
passed 43 scenarios and then failed one on a detector score (0x0f00af4a
against the model's 0x11aeb2e8). Its slot numbers had run past 79, to 96 and
97, which ``re_tuser`` does not allow. The descrambler's ``cinit_triple``
holds 3 x (14 n_s + l + 1) in 12 bits, at most 3,360 for legal numbers, and
wrapped at slot 97. With the slot numbers taken modulo 80, all 464 records
matched. This is not a design defect. It led to the generator's check that
every slot number lies in 0 to 79 (commit 4afa68f).

**Latency measurement.** ``runs/trials/r18_latency/run.sh`` builds a copy of
the testbench with the monitors of ``latency_monitor.svh``. It runs the ten
runs and three cases of ``latency_cases.py``: a TRS record against a
rank-record stream (``trsrank``), eight ROW 4 candidates closing every sum on
symbol 13 (``drain``), and an incomplete occasion with dropped records at
symbol-13 slot ends (``drops``). It runs on the RTL of commit 4afa68f, which
commits ec6b680 to 71e879c share. Each latency counts core edges from the
slot end, or from the beat that causes the event. All 13 runs pass, and no
change of a counter or field is left without a cause. Its largest figures
are below, and they set the figures of commit cf2dab8.

============================= ========= =============
Event                         Largest   Run
============================= ========= =============
TRS record, last word         135       trsrank
TRS record dropped            125       drops
RECORD_DROPS after a TRS drop 126       drops
RECORD_DROPS after a detector 105       drops
INCOMPLETE_OCCASIONS          72        drops
Active candidate update       70        drain, drops
Occasion queued (hand-over)   71        drain
OCCASION_OVERFLOWS            16        backpressure
SYMBOL_DROPS                  2         slots
============================= ========= =============

The monitors were not tried on a planted fault.

**CI.** ``.ci/run`` passed on fresh clones with an empty HOME: commit cf2dab8
in 765 s beside r18, and commit 71e879c in 758 s after it.
