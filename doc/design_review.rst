.. ==================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ==================================================================

========================
Pinedale-CSI Plan Review
========================

1 Findings
==========

The plan was reviewed against the requirements in independent readings for
normal operation, for limits, errors and mode changes, and for budgets. Each
reading worked concrete cases and reported only faults it could show. A second
set of cases (RC) came from a later reading of the plan. Each row gives the
failing case, its severity, the fix in the specification and the test or run
that covers it. The last column says whether that test or run has been done;
the runs are recorded under runs/.

The findings are listed below.

===== ======== ==================================== ====================================== ============================== ==========
ID    Severity Failing case                         Fix                                    Covered by                     Status
===== ======== ==================================== ====================================== ============================== ==========
DR-1  high     A CSI-RS sent every 10 slots is      The active candidate is held until     bench run ``detect``: a rank   passes
               never active in its own slot in      another passes with a higher score     record follows the second
               automatic mode, so nothing is ranked                                        occasion
DR-2  high     Unnormalized scores: an absent       Score is mean coherent power per RE    bench run ``detect``: present  passes
               4-port FD-CDM2 candidate outscores   (squared sum over its RE count)        1-port against absent 4-port
               a present 1-port one at 0 dB                                                at 0 dB
DR-3  medium   Coherent CDM4 detection across two   Each symbol's FD2 pair is summed       bench run ``detect`` (CDM4)    passes
               symbols needs about 297 kbit of      coherently, symbols add by power
               partial sums
DR-4  medium   res_tready low for a slot: rank      FIFO keeps room for one detector and   bench run ``backpressure``     passes
               records fill the FIFO and detector   one TRS record; rank stalls first;
               and TRS records vanish               a dropped record is counted
DR-5  medium   1- and 2-port candidates: exact      Condition number over the P-th         bench run ``patterns``         passes
               zero eigenvalues divide by zero      eigenvalue, saturating at zero
DR-6  high     PLL re-program or loss of lock       The core copies the committed          bench run ``reset_core``       passes
               resets the core to defaults while    configuration again before
               software reads committed values      re_tready rises
DR-7  high     Core reset mid-record: res_tvalid    re_tready and res_tvalid forced low    bench run ``reset_core``;      bench passes
               falls without TLAST, outputs stale   asynchronously; restart flag on the    four-state reset simulation
               while the PLL is held                first record after a core reset
DR-8  med-high Core reset in mid-symbol offsets     Ingress discards up to the first       bench run ``slots``            passes
               every later symbol by 83 RBs         TLAST, closes symbols on TLAST, drops
                                                    and counts a wrong-length symbol
DR-9  medium   One write that sets enable and a     Divider writes only while disabled     bench run ``config``; the SDC  passes
               new divider lets ref_clk sample a    and not with enable; enable rises      exception's comment cites the
               torn divider                         three apb_clk cycles later             rule
DR-10 high     North row needs 308 um against       15 um channels for 256x128 pairs;      floorplan check in CI; first   placed, passes
               a 303 um core                        script checks each row, moves macros   placed floorplan
DR-11 medium   Double-width trunk on M6 or M7       M6 at 0.160 um with extra spacing,     DRC of the first routed run;   on M6 and
               breaks width rules and takes         M5 or M7 at minimum width              M7 reservation check           M7, width
               reserved M7 tracks                                                                                         open (r09)
DR-12 med-high RVT trunk and mux cost 136 ps        LVT or SLVT trunk; 135 ps trunk and    insertion and skew script at   fails at SS:
               against 100; total insertion 341     215 ps tree; slow corner binds         every corner                   363 ps,
               of 350 ps                                                                                                  70 ps (r09)
DR-13 medium   No straps on M3 to M7: rail drop     M9 pitch 15 um per net, multi-cut      signoff ir on the first full   passes:
               about 18 mV at a 50 um pitch         vias, set by the first IR result       run, with bump feed points     VDD 1.84%,
                                                                                                                          VSS 1.81%
                                                                                                                          (r14)
RC-1  high     core_clk exists only inside the      Core clock output port                 integration notes; SDC; bench  port built
               block, so neighbours cannot time     ``core_clk_out`` after the test mux;   clocks its stream drivers from
               the RE and result ports              neighbours match its arrival           ``core_clk_out``
RC-2  high     With one RE per RB, a wrong          Coherent sum over blocks of four RBs   bench run ``detect``           passes
               scrambling ID ties the right one     before squaring, divided by RE count
RC-3  high     A in slot 0 and B in slot 5 of each  Compare with the active candidate's    bench run ``detect``           passes
               frame: no occasion is ever ranked    last passing score; it expires after
                                                    HOLD_SLOTS misses
RC-4  medium   Only symbol 4 of slot 0 sent each    Slot ends at TLAST of symbol 13, at a  bench run ``slots``            passes
               frame: the slot never ends           new slot or non-increasing symbol, or
                                                    after SLOT_IDLE idle cycles
===== ======== ==================================== ====================================== ============================== ==========

The same readings found these sound: store capacities (768 words per antenna for
546 needed; 320 TRS words for 273), the rotation-cycle counts against 320 and
600, the two-unit round schedule and cross-block rotation, memory bandwidth,
TUSER width, the limits file's binding of clocks, modes and ports, pins per
edge, scan chain lengths, memory hold buffering, and the four-phase handshake
under an APB-only reset.

1.1 Review of the clock and grid redesign
-----------------------------------------

The clock distribution and power grid of specification sections 6 and 7 were
redesigned after run r08 and read by a reviewer who had no part in them, with
the requirements, the specification, the scripts and the clock-stage and grid
databases. The reading recomputed both budgets, traced the latest register's
clock path and a memory pin's path to its bump, and measured the grid's shapes.
Its findings are listed below; the Status column gives the state at the time
of writing, and section 2 gives the runs.

===== ======== ==================================== ====================================== ============================== ==========
ID    Severity Failing case                         Fix                                    Covered by                     Status
===== ======== ==================================== ====================================== ============================== ==========
DR-14 high     Insertion: the clock-stage estimate  Trunk and upper levels on M6 and M7;   ``check-clocks`` at SS on the  func 348.0
               reads 411 ps at SS against a budget  the tap net's 167 um and slew get a    routed, extracted layout       ps passes;
               of 335 ps; even all-M6 wiring reads  row of their own; M7 at 12.5 ohm/um,                                  shift 368.5
               about 356 ps                         not half of M5; clock ECO on the                                      ps open
                                                    routed database (r22)                                                 (r22)
DR-15 high     A 0.160 um M6 trunk cannot pass the  Trunk stages at fixed points on VDD    ``check-layout`` trunk item    passes
               grid's stack pads: 0.238 um between  rails; along each M6 run the grid      (M6 width 0.160 um); ``make    (r20)
               the nets' bars, 0.304 um needed      moves the rail's stack middles half    ir``
                                                    a row up (specification, 7)
DR-16 med-high Skew 85 ps at SS: tap halves 17.5    Leaf loads and level wire lengths      ``check-clocks`` skew at SS    55 ps,
               ps apart, level wires 9 to 65 um,    to balance; a one-register gate clone
               one-register clones 33 ps early      is the early end                                                      passes (r20)
DR-17 high     Shift SDC held scan_en at the port,  The flow's shift timing and the clock  ``check-clocks`` in shift:     fixed in
               so the clock gates passed no rising  check hold it at the scan flops'       every register measured on     the flow
               edge and 80% of the registers were   select pins; resets held released      its rising edge
               untimed in the flow's shift repair   (specification, 4.3)
DR-18 low-med  Shift balance holds at SS only: the  Lockup latch at each chain's crossing  ``check-clocks`` in shift at   passes:
               RVT delay cells leave the APB tree   between the trees; chain sized on      FF; ``check-scan``             55 ps SS,
               68 ps early at FF                    both corners with SLVT cells                                          61 ps FF
                                                    (603bd4e); centred with a wire                                        (r20)
                                                    allowance (01557b7)
DR-19 high     The two PLL bumps, centred on the    Bump sites on the chip's bump grid     ``ir`` with feed points at     open
               PLL's straps, are 16 um pads 3.1 um  with the PLL straps carried to them    buildable sites
               apart; the PLL budget of 6 mV has
               no derivation
DR-20 medium   A memory supply pin lies up to       Budget row at 15 um: 5.0 mV, memory    ``make ir`` worst memory node; passes,
               15 um from its stack, not 7.5 um     path 10.3 mV, margin 3.7 mV            ``signoff`` ir                 12.9 mV
                                                                                                                          (r14)
DR-21 medium   Each stacked V6 and V7 cut leaves an Stack shapes to the kit's minimum      ``signoff`` drc over the whole open
               M7 island of 32 x 54 nm, under M7's  area                                   die
               minimum area; 64,704 of them
DR-22 low      The PLL's clk_out has no drive in    An output transition in the PLL's      ``check-clocks`` insertion     open
               its Liberty, so the clock starts     Liberty
               with a 0 ps edge
DR-23 low      Specification and settings named     Specification follows the settings     reading                        fixed
               different gate cells and spans       (ICGx5, 40 um, BUFx24)
DR-24 low      11.8 of a rail stack's 29 ohm is one Stated in the budget                   reading                        open
               V5 cut
DR-25 high     The widened M9 (6.4 um) breaks M9's  M9 widened in straps of at most 2 um;  ``signoff`` drc and lvs        passes
               2 um maximum width; the new M8       the V8 arrays at the kit's cut                                        (r10)
               straps' V8 arrays break V8 spacing   pitch; the M8 covers kept clear of
               and width; one VDD-VSS short on M8   the other net
===== ======== ==================================== ====================================== ============================== ==========

The same reading found these sound: insertion at TT and FF (338.6 ps and
304.3 ps estimated), the clock-pin slew of a 16-register leaf (50.4 ps at TT),
the reference clock's 11.2 ps, the grid's currents and sheet resistances, the
rail stack and rail drops, the reserved M7 tracks (no power shape on or beside
any of them), and the M9, M8 and via spacings against the kit's rules.

2 Status of the covering runs
=============================

Run r22 (``runs/r22_clock_eco.rst``) is ``make signoff`` in a fresh clone
of commit 47e3316, whose clock ECO on the routed database moves the two
first-level buffers toward the trunk's end and splits 12 last-level and 12
leaf-driver nets; the stages up to detailed routing are run r21's, kept by
their content stamps. Its whole sign-off run fails ``routing`` alone (one M4 marker between VDD and a signal net after the ECO's routing) and passes the other 27 checks (IR VDD 1.85% at a channel-store memory, DR-20; VSS 1.82% at clk_core_1_0_2_0, DR-13).
``check-clocks`` reads func insertion 348.0 ps at SS, 285.0 ps at TT and
254.6 ps at FF (DR-14 passes in func), shift insertion 368.5 ps at SS (DR-14
stays open in shift, under the 395.5 ps stated for r17), func skew 57.3,
50.9 and 48.9 ps (DR-16 passes), and shift skew 57.3, 50.9 and
60.4 ps at SS, TT and FF (DR-18 passes). The r20 status follows.

Run r20 (``runs/r20_memory_walls.rst``) is ``make signoff`` in a fresh clone
of commit e350092, which cuts the tree's regions at a memory that stands
across them. Its whole sign-off run passes (IR VDD 1.85% at a channel-store
memory, DR-20; VSS 1.81% at clk_core_1_0_2_0, DR-13), and ``check-layout``
passes the trunk (3 nets, 3 M6 segments at 0.160 um, none narrower, DR-15).
``check-clocks`` reads func insertion 355.0 ps at SS, 287.4 ps at TT and
254.9 ps at FF (DR-14 stays open, 2.4 ps over r17's 352.6 ps), func skew
54.5, 47.6 and 46.0 ps (DR-16 passes), and shift skew 54.5, 47.6 and 60.8 ps
at SS, TT and FF (DR-18 passes). The r19 status follows.

Run r19 (``runs/r19_tree_fanout.rst``) is not a full run: ``make signoff``
in a fresh clone of commit 01557b7 stopped in the ECO stage, and the stages
from the ECO on were run by hand at commit f709569 on its routed database,
without the whole sign-off run. ``check-clocks`` on that layout reads func
insertion 362.3 ps at SS and 299.3 ps at TT (DR-14 stays open), func skew
62.6 and 59.7 ps (DR-16 passes), and shift skew 62.6 and 59.7 ps at SS and
TT (DR-18 passes there, but no full run has confirmed it). The r18 status
follows.

Run r18 (``runs/r18_port_repairs.rst``) is ``make signoff`` in a fresh clone
of commit ec6b680, with the RTL repairs of commit 4afa68f, the trunk rows of
commits ab75897 and 38f70a7 and the ECO's slew split. Its sign-off passes
every check: ``slack``, ``electrical`` and ``ir`` (VDD 1.85% at a
channel-store memory, DR-20; VSS 1.63% at clk_core_1_0_0_3, DR-13).
``check-layout`` passes the trunk (3 nets, 4 M6 segments at 0.160 um, none
narrower, DR-15). ``check-clocks`` reads func insertion 374.9 ps at SS,
305.7 ps at TT and 271.2 ps at FF (DR-14 stays open), func skew 71.1, 63.5
and 60.3 ps (DR-16 passes), and shift skew 92.2, 63.5 and 60.3 ps, so DR-18
is open again at SS: the ECO's shift step puts the APB tree at the core
tree's late end, and the core tree spreads 20 ps more than in r17. The r17
status follows.

Run r17 (``runs/r17_trunk_rows.rst``) is ``make signoff`` in a fresh clone
of commit 83d0d13, r16's flow with those halved last-level regions (commit
f26dd9f). Its sign-off fails ``electrical`` alone (one net's slew at FF,
323.3 ps against 320 ps, after the ECO's routing moved its wires) and passes
``slack`` and ``ir`` (VDD 1.84%, DR-20; VSS 1.82% at clk_core_1_0_0_3,
DR-13). ``check-clocks`` reads func insertion 352.6 ps at SS, 288.0 ps at TT
and 255.9 ps at FF (DR-14 stays open), func skew 50.9, 45.7 and 43.8 ps
(DR-16 passes), shift skew 77.9, 45.7 and 43.8 ps (DR-18 passes) and
register clock pins at most 52.9 ps at TT; ``check-layout`` fails the trunk
width (DR-15). The trunk rows of commits ab75897 and 38f70a7 pass the trunk
check on a routed trial build before the ECO stages, which also routed the
lower tree levels on M6 and M7 (commit 75f2c88) and read 353.4 ps at SS, no
gain, so that change was taken out (its record, sections 7 and 8). The r16
status follows.

Run r16 (``runs/r16_shift_allowance.rst``) is ``make signoff`` in a fresh
clone of commit 9db2c5d, r15's flow with the ECO shift step's 30 ps hold
allowance at the APB registers. Its sign-off passes ``slack`` (shift hold
+18.0 ps at SS, +3.6 ps at FF) and ``ir`` (VDD 1.84% at a channel-store
memory's supply pin, DR-20; VSS 1.81% at clk_core_1_0_0_2, DR-13). On its
routed, extracted layout ``check-clocks`` reads func insertion 367.5 ps at
SS, 303.6 ps at TT and 272.5 ps at FF (DR-14 stays open), func skew 65.6,
61.1 and 60.1 ps (DR-16 passes), shift skew 76.2, 61.1 and 60.1 ps (DR-18
passes), register clock pins at most 52.8 ps at TT. Its record's section 6
traces r15's latest registers to a last-level buffer 19.2 um from its
loads' centre over a memory; commit f26dd9f halves such regions, which takes
19.2 ps off the latest register in the clock stage's estimate, not yet in a
full run.

Run r15 (``runs/r15_shift_balance.rst``) is ``make signoff`` in a fresh clone
of commit 459903b, release 1.0's flow with commit 603bd4e's shift chain, sized
on both corners with SLVT delay cells (DR-18). On its routed, extracted layout
``check-clocks`` reads shift skew 74.5 ps at SS, 61.1 ps at TT and 60.2 ps at
FF, so DR-18 passes; shift insertion at SS rises to 392.4 ps at an APB
register. Func insertion is 367.7 ps at SS, 303.9 ps at TT and 272.8 ps at FF
(DR-14 stays open), func skew 65.5, 61.1 and 60.2 ps (DR-16 passes), register
clock pins at most 54.6 ps at TT. Its sign-off fails ``slack`` on shift hold
at SS (-4.4 ps, 6 endpoints) and passes ``ir``. Ten tree shapes tried at the
clock stage on r14's placement (its record, section 6) gained at most 10.6 ps
at the latest register in the estimate, not enough for DR-14.

Run r14 (``runs/r14_release.rst``) is the release run of release 1.0,
``make signoff`` in a fresh clone of commit 070a1ac: each tree buffer takes a
spot between both supplies' stacks within 12 um of its loads, else a strap
pair that crosses its own row segment, and a buffer centred over a memory the
nearest free strap-pair spot. Sign-off's ``ir`` passes, 1.84% on VDD at a
memory supply pin (DR-20) and 1.81% on VSS at a tree buffer (DR-13). On its
routed, extracted layout ``check-clocks`` reads insertion 369.0 ps at SS,
304.9 ps at TT and 273.6 ps at FF, func skew 66.4, 61.1 and 60.1 ps (DR-16
passes), register clock pins at most 54.8 ps at TT, and shift skew 66.4, 74.4
and 97.7 ps (DR-14 and DR-18 stay open). Commit 603bd4e, after the release,
sizes the shift chain on both corners (DR-18); at the clock stage on r13's
placement it reads shift skew 83.1, 75.9 and 79.2 ps, not yet routed.

Run r13 (``runs/r13_release.rst``, commit e155f94) took r10's column between
straps for a buffer beyond the 12 um range and failed ``ir`` at two such
buffers (2.64% on VDD, 2.82% on VSS); it read insertion 364.6 ps and func
skew 61.4 ps at SS, and shift skew 92.1 ps at FF. Run r11
(flow of commit 73c51df, ``runs/r11_rebuild.rst``) had moved each tree buffer
to such a spot up to 71 um from its loads' centre and read 424.9 ps of
insertion and 121.7 ps of skew at SS. Run r10 (flow of commit b5c11a7) read
378.4 ps of insertion and 76.3 ps of skew at SS, and a shift skew of 102.7 ps
at SS and 84.2 ps at FF.

Run r09 (flow of commit c9b8c8f) is the rebuild on the redesigned tree and
grid (``runs/r09_rebuild.rst``). On its routed layout, with the extracted wires
read from SPEF, ``check-clocks`` reads insertion 363.2 ps at SS, 297.3 ps at TT
and 265.0 ps at FF, and skew 69.5, 62.1 and 59.5 ps in the func mode, with
register clock pins at most 49.8 ps at TT; in shift mode the skew is 90.0 ps at
SS, 62.1 ps at TT and 77.4 ps at FF. ``check-layout`` finds an M6 wire on every
trunk net (76 um of M6 and 92 um of M7) at the default 0.032 um width, and
fails the planned 0.160 um as DR-15 foresaw; the new item fails on a trunk net
redrawn on M4 only (``checks/plant_trunk.tcl`` with PLANT_LAYER M4). The earlier status
follows.

The bench statuses are from commit c68834b: every testbench run passes in
``signoff run --only bench``. DR-7 is also covered by the four-state reset
check (``checks/reset_x.py``), which passes on the RTL and the synthesized
netlist. DR-10 passes in the floorplan check of run r05 (north row 293 um and
south row 238 um in a 362.88 um core, no macro moved to the centre band).
DR-12 fails in every attempt so far: ``checks/check_clocks.sh`` reads 614 ps of
insertion and 127 ps of skew at SS (424 ps and 94 ps at FF) after the tree of
run r05, 537 ps and 103 ps after the second tree of the trial run r04, and
562 ps and 93 ps (398 ps and 78 ps at FF) with the upsized clock gates of
commit 9300a37, which runs r06 to r08 used; on r08's routed database, with
the extracted wires read from SPEF, 539.3 ps and 100.2 ps at SS and 379.1 ps
and 72.2 ps at FF (before commit 650b25c the check read r07's wires without
parasitics, 383.8 ps and 117.1 ps). The cause is recorded in run r05.
DR-11 passes on the routed database of run r08: ``check-layout`` finds the
trunk's five nets on M3 to M5 with no M6 segment, the reserved M7 tracks
empty of signal and power shapes, and sign-off's DRC passes (206 of the 1,026 windows drawn, no marker in a
rule that stock blocks keep); the check's
M6 width rule fails on a planted default-width M6 trunk wire
(``checks/plant_trunk.tcl`` with PLANT_LAYER M6). DR-13 rests on sign-off's ``ir`` check
of run r08: it fails, with 63.8% (447 mV) on VDD and 86.8% (608 mV) on VSS
at memory supply pins, 101 mV at the worst standard cell and 16.1 mV on
average on VDD, and 2.8% on the PLL's pair, against 2%; the cause is not yet
analysed. Run r06's detailed routing had stalled on M3 shorts at
the grid's rail-to-M9 via stacks (commit 9b8fb37 narrowed them to four
cuts), and the narrowed stacks' M6 and M8 shapes broke three DRC rules in
run r07, which ``flow/grid_fix.tcl`` mends (``runs/r08_eco.rst``,
section 2).
