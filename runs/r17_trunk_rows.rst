.. ==================================================================
.. r17_trunk_rows.rst
.. Full run with the tree's halved last-level regions, the latest
.. branch read by pin, and the trunk's M6 rows
.. ==================================================================

=====================================================================
Run r17: halved last-level regions, and rows for a wide trunk
=====================================================================

1 Run
=====

Run r17 is ``make THREADS=14 signoff`` in a fresh clone of commit 83d0d13,
with an empty HOME, on the frozen RTL of commit c68834b. Every stage runs from
synthesis, on fourteen threads; nothing is taken from an earlier build. The
run started at 16:42 UTC with ``make place``, and ``make signoff`` went on
from the placement at 16:54 UTC. Beside it ran, on one to six threads each
at lower priority: the OpenSTA sessions of sections 5 to 7, the trunk-row
trial builds of section 7 (from 17:24 UTC) and the detailed routing of
section 8's trial (19:33 to 21:02 UTC).

It differs from run r16 (``runs/r16_shift_allowance.rst``, commit 9db2c5d) in
two flow scripts: commit f26dd9f halves a last-level part of the tree whose
centre lies over a memory (``flow/cts.tcl``, ``last_level_parts``; r16
record, section 6), and commit b76decc adds the shift-mode timing report of
the final stage (``flow/report_final.tcl``; r16 record, section 7). The other
commits change documents and records.

Synthesis in the fresh clone wrote a netlist that differs from r16's only in
which of the equal tie-low nets 12 tie-cell pins are named by (12 lines of
``1_synth.v``). The placement's timing reads as r16's (setup -7.6 ps and TNS
-118.1 ps in the flow's one-corner view, hold +34.1 ps), and global routing
reads as the trial of f26dd9f in r16's section 6 (setup +0.1 ps at SS, hold
-5.7 ps at FF, 178,369 cells).

2 Stages
========

Stage times and peak memory, from the run's ``reports/runtime.txt``:

============== ======== ======== ============
Stage          Threads  Time (s) Peak (MB)
============== ======== ======== ============
1_synth        14       143      1,076
2_scan         14       7        539
3_floorplan    14       13       612
4_pdn          14       181      1,233
4_pdn_grid     14       63       n/a
5_place        14       218      1,775
6_1_tree       14       23       1,472
6_2_shift      14       255      3,241
6_3_repair     14       428      3,758
7_grt          14       494      5,037
8_route        14       2,350    26,195
8_eco_shift    14       238      6,256
8_eco          14       373      6,166
8_eco_route    14       2,320    25,899
8_eco_vt       14       225      4,593
8_eco_vt_apply 14       6        702
9_final        14       292      7,126
9_gds          14       32       2,015
9_timing_shift 14       156      6,014
============== ======== ======== ============

The placement's timing reports (24 s and 25 s) are not in the table. From
synthesis to GDS the stages took 2 h 8 min (7,710 s), against r16's 3 h 21 min
on the same thread count; the machine carried less beside it. Both detailed
routings ended with no violation, the first after 39 min and the ECO's after
39 min, at 26.2 and 25.9 GB. The flow's own figures after the final stage
(``9_final.txt`` and ``9_final_shift.txt``, both corners from the final
SPEF):

======================== ============ ============
Figure                   func         shift
======================== ============ ============
Setup WNS at SS          +6.8 ps      +4,712.4 ps
Hold WNS at SS           +20.2 ps     +15.4 ps
Hold WNS at FF           +6.2 ps      +6.2 ps
TNS                      0            0
Cells                    181,299
SLVT share               2.8%
======================== ============ ============

3 Sign-off
==========

The whole ``signoff run signoff/pinedale_csi.toml --record -j 14`` started at
18:51 UTC on the final database and ended SIGNOFF FAIL after 6,467 s (1 h
48 min, 20:39 UTC): 26 checks passed and electrical failed; lock is N/A in
the clone, which has no locked copy beside it to compare, and antenna is N/A,
since the kit has no antenna rules.

::

   SIGNOFF FAIL pinedale_csi (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/FF: 11 pins over; worst _203783_/A1 0.3233 ns (at most 0.32), _203801_/B 0.3233 ns (at most 0.32)
   fail slew/shift/FF: 11 pins over; worst _203783_/A1 0.3233 ns (at most 0.32), _203801_/B 0.3233 ns (at most 0.32)

All eleven pins are loads of one net, ``net5673``, 50 loads driven by the
repair buffer ``load_slew5673`` (BUFx16f, RVT). On the extracted wires at the
ECO's start (``8_eco_start.spef``) its worst load read 304.8 ps at FF, under
the 320 ps limit, and the ECO's ``repair_design`` left it; the ECO's detailed
routing, which routes the whole block again, then took it to 323.3 ps. That
repair cannot have seen it: it runs with no estimated parasitics (its
EST-0027 warning) and so judges slew on the pins' loads alone, and with a
10% margin it found five other nets and not this one. The same net at SS
and TT reads 307.5 and 306.9 ps. Its driver's SLVT twin, the only change
that needs no routing, brings it to 320.9 ps, still over. r16's sign-off
passed electrical on the same flow; the slack of this net is a matter of
where its wires fall.

The ECO now splits every signal net whose load slew on the extracted wires
lies within ``ECO_SLEW_MARGIN`` (10%) of the limit, buffering the half of its
loads farthest from the driver, or a single load halfway
(``flow/eco_cells.tcl``, ``split_slow_nets``). The ECO's repair step (``flow/eco.tcl``,
which stops before the routing; two threads) on r17's database at the ECO's start
lists 24 pins on five nets and splits all five, ``net5673`` from 50 loads to
25 and a buffer; it has not been through the ECO's routing or a sign-off.

Worst slack of each mode and corner (sign-off, extracted wires, ns):

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   SS     +0.006826  +0.026953
func   TT     +0.154629  +0.014437
func   FF     +0.212098  +0.006168
shift  SS     +4.712371  +0.015450
shift  TT     +4.807217  +0.014437
shift  FF     +4.857490  +0.006168
====== ====== ========== ==========

TNS is 0 in every mode and corner: ``slack`` passes 42 of 42 items. Clocks
passes 13 of 13, routing 6 of 6, lvs 7 of 7, grid 11 of 11, and the drc deck,
on 206 of the die's 1,026 windows, found no marker in a rule that stock
blocks keep (99,876 markers in 23 rules that stock blocks break too). Power
is 113.2 mW. The static drop:

====== ======= ======= =========================================
Net    Drop    Limit   Worst point
====== ======= ======= =========================================
VDD    1.84%   2%      12.9 mV at u_chstore.g_antenna[3].g_bank[2]
VSS    1.82%   2%      12.8 mV at clk_core_1_0_0_3
VDDPLL 0.76%   2%      5.33 mV at the PLL
VSSPLL 0.80%   2%      5.62 mV at the PLL
====== ======= ======= =========================================

``--record`` wrote its 18 figures to the clone's ``runs/signoff.csv``: setup
slack 0.006826 ns, hold slack 0.006168 ns, cell area 27,804.7 um2, wire
1,331,240 um, 127,628 timed endpoints, 24 exceptions over 1,040 endpoints.
Since r17 did not pass, the repository's ``runs/signoff.csv`` stays r16's.

4 Project checks
================

Beside the sign-off, from 18:52 UTC, the clone ran the project's checks on
the final database (four threads each):

================================== ==================== ============ =========
Check                              r17                  r16          Limit
================================== ==================== ============ =========
Func insertion at SS, TT, FF       352.6, 288.0,        367.5,       350 ps
                                   255.9 ps             303.6,
                                                        272.5 ps
Func skew at SS, TT, FF            50.9, 45.7, 43.8 ps  65.6, 61.1,  80 ps
                                                        60.1 ps
Memories' insertion at SS (func)   343.8 ps             346.4 ps     350 ps
Shift insertion at SS              395.5 ps             393.7 ps     350 ps
Shift memories' insertion at SS    359.7 ps             362.1 ps     350 ps
Shift skew at SS, TT, FF           77.9, 45.7, 43.8 ps  76.2, 61.1,  80 ps
                                                        60.1 ps
Register clock-pin slew at TT      52.9 ps              52.8 ps      60 ps
Reference route at SS              9.3 ps               9.3 ps       25 ps
Clock trunk at 0.160 um on M6      0 of 9 segments      0 of 9       every one
SLVT share                         2.8%                 2.8%         32%
Utilization                        56.7%                56.7%        70%
Scan shift, 64 chains              pass, 29,311 flops   pass         pass
Four-state reset, RTL and gates    pass                 pass         pass
Reserved M7 tracks, PLL keep-out   pass                 pass         empty
================================== ==================== ============ =========

``make signoff`` ended at 20:56 UTC with exit status 2 after 14,528 s, on the
project checks' misses above (clock insertion at SS, trunk width). The
clone's ``make views`` (549 s, beside the sign-off) built the hand-off views,
and ``make check-views`` passed: 426 signal pins match the layout, 1,913
reserved M7 tracks open, and each corner's model, written in a session of
its own, matches flat timing over 574 slacks within 0.0 ps.

The halved last-level regions take 14.9 ps off func insertion at SS and
14.7 ps off its skew, and the routed trial of section 5 read within 1 ps of
this final layout (353.6 and 51.9 ps); the ECO stages did not move the tree.
Func insertion at SS still misses by 2.6 ps, at the same register,
``u_rank.g_matrix[7].g_off_diagonal.held_re[23]_reg``. In shift the latest
register is an APB register, ``u_regs.g_cand[6].field_q[1]_reg``, whose
tree the clock stage delays to the core tree's mean arrival (specification,
section 6).

5 The latest branch, read by pin
================================

The routed trial of f26dd9f (r16 record, section 6: r16's placement, four
threads, ``8_route.odb`` before the ECO stages) read 353.6 ps of insertion at
SS in ``make check-clocks``. Its latest registers were first traced to
clk_core_1_0_0_2, but that listing matched leaf drivers by instance name and
left out every name with brackets. Read again pin by pin in OpenSTA (the same
database, its extraction written to SPEF and read back, SS, func), 39 core
registers are clocked later than 350 ps and 1,240 later than 340 ps, and the
five latest leaf drivers are the rank engine's clock gates
``u_rank.g_matrix[4..9].u_gate.u_icg_leaf1`` under clk_core_0_1_3_2.

The latest register's path, as late rising arrivals from the PLL pin:

=================================== ======== ========= ===========
Stage                               Cell     Cell (ps) Wire (ps)
=================================== ======== ========= ===========
PLL pin to multiplexer output       AO22x2   25.4      0.4
Trunk stage 0                       INVx4    15.0      9.8
Trunk stage 1                       INVx13   16.3      10.5
Trunk stage 2                       INVx13   10.7      10.1
Trunk stage 3 (tap)                 INVx13   19.9      8.2
Level 1, clk_core_0                 BUFx24   34.5      13.7
Level 2, clk_core_0_1               BUFx24   34.6      7.8
Level 3, clk_core_0_1_3             BUFx24   31.0      3.6
Level 4, clk_core_0_1_3_2           BUFx24   33.9      15.6
Clock gate, 13 registers            ICGx5    44.2      8.4
Register clock pin, latest                             353.6
=================================== ======== ========= ===========

The trunk's four wires take 38.6 ps, the last level's 20 leaf drivers 15.6 ps
to the far gates, and the gate 44.2 ps with an input slew of 61.8 ps. The
clock stage's own estimate of the same tree (placement parasitics, every
clock wire as M5) does not list these gates among its twelve latest leaf
drivers: it ranks the gates under clk_core_1_0_0_0 and clk_core_1_1_0_0
first, at 406.5 and 405.1 ps. The estimate serves for a tree's shape, but
not for the last few picoseconds.

6 Clock gates upsized on extracted wires
========================================

If the estimate cannot rank the latest gates, the routed database can: the
latest leaf drivers were upsized on the trial's extracted wires, in an
OpenSTA session at SS, each round taking every leaf driver whose latest
register lay over a limit to the next cell of ICGx5, ICGx6p67DC, ICGx8DC (or
BUFx4f, BUFx6f), for four rounds. Alone, the five gates of section 5 read
343.1 ps at ICGx6p67DC; but the DC gates' clock pins take 5.94 fF against
2.20 fF, and every gate that grows loads its parent's net:

============ =================== ============ ============ ===========
Limit (ps)   Round 1 latest (ps) Upsized      After 4      Spread
                                 in all       rounds (ps)  after (ps)
============ =================== ============ ============ ===========
340          353.6               572          371.6        69.9
344          353.6               142          367.1        65.4
============ =================== ============ ============ ===========

Each round made the latest register later, as the clock stage's variant K did
with every gate at ICGx8DC (r16 record, section 6). Upsizing gates is not a
fix here, and the script was not taken into the flow; it stays as
``runs/trials/r17_clock_eco.tcl``, run by ``runs/trials/r17_clock_eco_run.tcl``.

7 Rows for a wide trunk
=======================

The plan runs the trunk on M6 at 0.160 um (specification, clock structure;
design review DR-11), and every run since r10 has routed it at M6's default
0.032 um (DR-15). The kit's M6 rules read from its technology LEF: widths
0.032, 0.160, 0.288 um and up (``LEF58_WIDTHTABLE``), 0.072 um of spacing
for a wire wider than 0.032 um, right-way wires on the track grid only, and
rectangles only. Under each M9 strap the stacks draw an M6 bar 0.032 um tall
on every rail of the strap's net, so a horizontal wire that crosses a VDD and
a VSS strap meets bars of alternate nets every 0.27 um: 0.238 um clear, where
0.160 um with 0.072 um on each side needs 0.304 um. On one rail with its own
net's stacks left out, the wire meets only the other net's bars, 0.27 um to
either side, and fits with 0.07 um to spare whichever M6 track lies within
0.032 um of the rail.

The trunk's three nets (``core_clk_trunk_0`` to ``_2``, the nets of the
trunk check) run from each stage along M6 on the stage's row and up on M7
(``flow/grt.tcl``, trunk guides). In r17's clock stage the four stages stand
on rows whose lower rail is VDD, at y = 45.09, 72.63, 100.17 and 128.25 um,
each M6 run about 35 um long.

A what-if first: on the routed trial's SPEF, the three trunk nets' and the
tap's resistances were scaled by 0.3 and their capacitances by 1.3 or by 1.7,
as a 0.160 um wire might give. The latest register read 339.8 ps and
354.3 ps against 353.6 ps: the trunk's inverters drive mostly capacitance, so
a wider wire gains only as much as its capacitance stays low. Only a routed
and extracted wide trunk can tell.

A routing trial then took the trial's global-routing database
(``7_grt.odb``), left out the VDD stacks on the three rows along each run
(154 shapes: V2 to V7 and their M3 to M7 pads), gave the three trunk nets a
rule of 0.160 um width and 0.072 um spacing on M6, and routed only those
three nets in detail (every other signal net set aside), on four threads, in
under a minute: no violation after the third iteration. ``make check-layout``
on that database read

::

   PASS M7 reserved tracks: 1913 of 5738 tracks blocked, 0 missing, 0 stray, 0 signal and 0 power shapes on them
   PASS clock trunk: 3 nets, 3 M6 segments at 0.160 um or wider, 0 narrower; wire by layer: M4 0.7 um, M6 104.2 um, M5 0.7 um, M3 1.0 um, M7 84.7 um

Extracted alone, the wide trunk brought the last stage's input 4.9 ps
earlier than the routed trial's narrow trunk, from the first stage's input
(67.5 against 72.4 ps at SS); but that compares a route without neighbours
with a full one, and the fair comparison below shows no gain at all.

Left out, the stacks cost too much drop. The grid was built with them left
out along the three runs (seven stacks, 154 shapes) in a trial build from
r17's floorplan (four threads), and ``make ir`` on its placement read
21.1 mV on VDD (3.01%, against 2%), at cells on the rail at y = 100.17 um
near x = 140 um, where 38 um of rail was fed from its ends only; r17's own
placement reads 9.46 mV (1.35%). Each rail is fed only at the straps, every
15 um, so no stack on it can go.

The grid now keeps every stack and moves its middle instead
(``flow/pdn.tcl``, trunk rows): along each run, the rail's stacks keep V2 on
the rail and V7 and V8 under the strap, and V3 to V6 with their M4 to M6 pads
and bars move up half a row (0.27 um), to the height where the other net's
stacks stand under its own straps; an M3 strip on the track nearest the
stack joins V2 to the moved V3, and an M7 strip at each V6 joins it to its
V7. The wire then meets M6 bars 0.27 um to either side. The same trial build
with this grid (seven stacks moved, 91 shapes) read:

========================================= ============ ============
Figure                                    r17          Trial
========================================= ============ ============
``make ir`` at placement, VDD worst       9.46 mV      9.46 mV
``make ir`` at placement, VSS worst       6.79 mV      6.79 mV
``make check-floorplan``                  passes       passes
========================================= ============ ============

The first trial build put the trunk's stages in the rows below their points:
the clock stage turned each cell to its row's orientation about its origin
after placing it, so that the VDD pins sat on VSS rails, and ``make ir`` on
the global-routing database stopped on four unconnected trunk cells
(PSM-0069). The stage now sets the location again after the orientation and
stops if a stage's lower edge is not on its row. Built again from the
clock stage, the trial reads:

========================================= ================ ============
Figure, global routing                    Trial of f26dd9f Trial
                                          (r16 section 6)
========================================= ================ ============
Setup at SS, hold at FF                   +0.1, -5.7 ps    +0.1, -6.7 ps
Cells                                     178,369          178,390
``make ir``, VDD and VSS worst            10.50, 9.96 mV   10.50, 9.96 mV
========================================= ================ ============

(The message of commit 38f70a7 gives setup +0.2 ps and 178,392 cells, the
figures of the first trial build with the misplaced stages; the rebuilt
build's are in the table.)

The trial's global-routing database was then routed in detail for the trunk
and tap nets alone, as above, and so was the trial of f26dd9f with its
narrow trunk; a third route also gave the tap net the wide rule, with the
stacks moved along its row from x = 90 to 275 um (12 stacks). All three
routed without a violation, and the trunk check passes on the first and
fails on the narrow one (``FAIL clock trunk: 3 nets, 0 M6 segments at 0.160
um or wider, 5 narrower``). Extracted (OpenRCX with the platform's rules, SS,
func), late arrivals from the PLL pin:

======================== ============ ============ ====================
Pin                      Narrow trunk Wide trunk   Wide trunk and tap
======================== ============ ============ ====================
clk_trunk_1/A            46.7 ps      46.7 ps      46.7 ps
clk_trunk_3/A            90.3 ps      90.3 ps      90.3 ps
clk_core_0/A (level 1)   113.0 ps     113.2 ps     112.4 ps
clk_core_1/A (level 1)   117.1 ps     117.1 ps     116.9 ps
======================== ============ ============ ====================

The extraction gives the wide nets the narrow nets' resistance and
capacitance within 1% (``core_clk_trunk_0``: 944.8 against 941.9 ohm, 6.57
against 6.59 fF): it reads the routed M6 at the layer's default width, not at
the non-default rule's. The GDS does carry the width: streamed by the flow's
``flow/gds.sh`` from that route, ``core_clk_trunk_0``'s M6 is a 0.160 um bar
from x = 52.924 to 87.968 um at y = 45.056 to 45.216 um, with the moved VDD
bars 0.128 um above it. So the wide trunk closes the planned width, and neither the flow's
extraction nor the clock check's, both OpenRCX, credits it with any
insertion; sign-off's extraction was not examined for it. The wide tap gained under 1 ps and was not taken.


8 The lower tree levels on M6 and M7
====================================

On the latest register's path the last level's net takes 15.6 ps and the
third level's 3.6 ps (section 5). Those nets route mostly on M4 and M5
(``clk_core_0_1_3_2_net``: 44.5 um of M4 and 27.4 um of M5, 20 loads), at
20.3 and 19.3 ohm/um in the platform's layer table, where M6 and M7 have 11.9
and 12.5 ohm/um. A what-if on the routed trial of f26dd9f: the resistance of
the 167 third- and last-level nets scaled by 0.6 in its SPEF, the rest as
extracted, read at SS in func:

================================ ============ ============
Figure                           As routed    Resistance
                                              x 0.6
================================ ============ ============
Latest register                  353.6 ps     347.5 ps
99.9th percentile                350.2 ps     343.5 ps
Earliest register                301.7 ps     299.8 ps
Spread                           51.9 ps      47.7 ps
================================ ============ ============

Commit 75f2c88 gave these nets (``LOWER_CLOCK_NETS``) M1 to M7 in their
pins' gcells and M6 and M7 across their pins' bounding box in global routing
(``flow/grt.tcl``), so that detailed routing drew their long wires on M6 and
M7. A trial build from the trunk-row trial's clock stage (section 7) routed
globally as that trial did (setup +0.1 ps at SS, hold -6.7 ps at FF, no
overflow, 18.06% of resources), with 20,242 guides on the 167 nets, and was
routed in detail on five threads (nice 10): no violation after 5,334 s, at
24.5 GB. ``clk_core_0_1_3_2_net`` then has 32.2 um of M6 and 36.7 um of M7
and 3.6 um of M4 and M5, against 71.9 um of M4 and M5 before. ``make
check-layout`` on that database passes every item, the trunk among them:

::

   PASS clock trunk: 3 nets, 5 M6 segments at 0.160 um or wider, 0 narrower; wire by layer: M4 1.3 um, M6 104.3 um, M5 2.0 um, M3 0.6 um, M7 83.6 um, M2 0.3 um
   PASS M7 reserved tracks: 1913 of 5738 tracks blocked, 0 missing, 0 stray, 0 signal and 0 power shapes on them

So the wide trunk routes clean in the full design. ``make check-clocks`` on
it (``8_route.odb``, before the ECO stages, extracted by the check):

================================ ============== ============== =========
Figure, func                     r17 (final)    Trial (routed) Limit
================================ ============== ============== =========
Insertion at SS, latest flop     352.6 ps       353.4 ps       350 ps
Skew at SS                       50.9 ps        51.0 ps        80 ps
Memories' insertion at SS        343.8 ps       340.4 ps       350 ps
Insertion at TT                  288.0 ps       287.8 ps       350 ps
Insertion at FF                  255.9 ps       255.4 ps       350 ps
Register clock-pin slew, TT      52.9 ps        51.5 ps        60 ps
================================ ============== ============== =========

The M6 and M7 routes gained nothing. Under clk_core_0_1_3_2 the buffer's
input came 2.5 ps later (254.0 against 251.5 ps, after the third level's
climb to M6 and M7), and its gates' clock inputs 0.4 ps later (301.4 against
301.0 ps), so the last level's own stage gained 2.1 ps; the latest register
is now a despreader register under clk_core_1_0_0_0 (353.4 ps, in OpenSTA on
the trial's own extraction as in section 5). The resistance
what-if left out the vias of each climb and the routes' new shapes. Shift
figures on this database carry the clock stage's delay chain and are not
given. The lower-level guides were taken out of the flow again; the trunk
rows stay.
