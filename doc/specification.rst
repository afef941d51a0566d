.. ==================================================================
.. specification.rst
.. Pinedale-CSI block specification
.. ==================================================================

================================
Pinedale-CSI Block Specification
================================

1 Design
========

Pinedale-CSI is the NR CSI-RS and TRS channel-sounding engine of the network
test scanner. It receives resource elements (RE) of four receive antennas from
the OFDM demodulator, finds which of up to eight configured CSI-RS candidates is
present in each slot, averages the channel of the active candidate per resource
block (RB), and computes each RB's eigenvalues, rank and condition number. A
second path estimates delay and Doppler from the tracking reference signal
(TRS). Results leave as records on a 64-bit stream to the report buffer.

The block is one flat level, ``pinedale_csi``, implemented in ASAP7 at 800 MHz
with twelve 256x128 channel-store macros, five 64x256 TRS-store macros and a
PLL. It is implemented flat: one run of its 146,400 cells to GDS takes about
five hours, and a partition would add an abstract, a shared IR budget and
flat-timing work without shortening the critical run. The rank
engine is kept together by placement instead.

The ports, registers, result records and the arithmetic of every result are
specified in the interface document (doc/interface.rst), the unit boundaries
and internal buses in doc/microarchitecture.rst, and the tests in
doc/verification.rst. This document gives the plan: function, budgets,
clocking, resets, floorplan and power, with the main sizes derived.

2 Function
==========

2.1 Data flow
-------------

One RE vector (four antennas of 16-bit I/Q, 128 bits) arrives per core cycle at
most. The units are listed below in data-flow order.

================ ============================================================================
Unit             Function
================ ============================================================================
csi_ingress      AXI4-Stream slave; subcarrier, RB, symbol and slot tracking; symbol length
                 check; slot end; never back-pressures except in reset
csi_descrambler  one Gold generator per candidate and one for the TRS, c_init from the
                 scrambling ID, slot and symbol, jump to the first RB; QPSK reference removed
                 by sign and swap (TS 38.211 sections 5.2.1 and 7.4.1.5)
csi_detector     per candidate, coherent sums over CDM groups and blocks of four RBs,
                 squared and normalized, averaged over the slot; pass against the threshold;
                 active candidate; detector record
csi_despreader   four antenna lanes; OCC despreading of noCDM, FD-CDM2 and CDM4 (FD2-TD2)
                 into 1, 2 or 4 ports; RB average; read-modify-write for two-symbol patterns
csi_chstore      12 x 256x128 macros, three per antenna; two occasion buffers of 273 RBs;
                 per-macro arbitration with the despreader first; occasion hand-over
csi_rank         Gram matrix H H^H per RB, four cyclic Jacobi sweeps, sorted eigenvalues,
                 rank and condition number; ROTATION_UNITS rotation units
csi_jacobi_rot   pivot phase and angle by CORDIC, complex two-sided rotation
csi_trs          frequency correlation on arrival (lag 4 subcarriers); per-RB averages of
                 the first slot's two TRS symbols in 5 x 64x256 macros; time correlation at
                 lags of 4 and 14 symbols; phase by CORDIC
csi_report       32-word record FIFO; 64-bit AXI4-Stream master; back-pressure rules
csi_regs         APB slave, register file, PLL control (APB domain)
csi_cfg_sync     four-phase configuration copy into the core and status return
csi_clk_rst      PLL, test clock multiplexers, reset and lock synchronizers
================ ============================================================================

2.2 Detection
-------------

The detector scores a candidate by its mean coherent power per RE. Each CDM
group's coherent sum over a block of four RBs is squared and divided by the
number of REs in the sum, and the results are averaged over groups, blocks,
symbols and antennas. Noise alone then gives the same expected score for every
row, port count and density, so one threshold serves every candidate and the
strongest can be chosen fairly. A sum over four RBs separates a right scrambling
ID from a wrong one: with a wrong ID the descrambled REs add with random phase,
so the score falls to the mean RE power, while the right ID adds them coherently
and gains up to the number of REs in the block. A CDM4 group is summed
coherently within each symbol's FD2 pair and added across its two symbols by
power, so no partial sums are held between symbols.

The active candidate is held until another candidate passes with a higher
score, or until the active one has missed HOLD_SLOTS slots in a row, so that a
periodic CSI-RS (for example every 10 slots) stays active between its
occasions, and two candidates sent in different slots cannot displace each
other forever.

2.3 Rank engine
---------------

For each RB the engine reads one 128-bit word per antenna (four ports of 32-bit
I/Q), forms the 4x4 Hermitian Gram matrix and runs four cyclic Jacobi sweeps.
Each rotation first takes the phase of the pivot G(p,q) by CORDIC vectoring, then
the real Jacobi angle from \|G(p,q)\| and G(q,q) - G(p,p), and rotates rows and
columns p and q. With two rotation units the rounds are (1,2)(3,4), (1,3)(2,4)
and (1,4)(2,3); both units take their angles from the same matrix, and the 2x2
cross blocks between the two pairs are rotated by the first unit's rotation
from the left and the second unit's from the right.

The condition number is the largest eigenvalue over the P-th largest, P being
the candidate's port count, so that 1- and 2-port candidates, whose Gram matrix
has exactly zero eigenvalues beyond P, give a finite value.

3 Throughput and budgets
========================

3.1 Rank engine cycles
----------------------

The budget per RB is 40 + 560 / ROTATION_UNITS cycles: 320 with two units and
600 with one. Its derivation is given in the table below.

=============================== ============ ============
Item                            2 units      1 unit
=============================== ============ ============
rotation recurrence (cycles)    24           24
rotations per sweep in series   3 rounds     6
sweeps                          4            4
sweep cycles                    288          576
read and Gram formation         overlapped   overlapped
margin for sort and record      32           24
RB interval budget              320          600
273-RB occasion budget          87,360       163,800
=============================== ============ ============

The next RB's four reads and its Gram formation (about 128 real 16 x 16 products)
run while the current RB's sweeps run, so they add nothing to the interval.

3.2 Memory capacity and bandwidth
---------------------------------

Each antenna has three 256-word macros, 768 words, against 2 x 273 = 546 needed
for two occasion buffers. The TRS store has 5 x 64 = 320 words of 256 bits
against 273 needed (four antennas x two symbols x 32 bits = 256 bits per RB).

The despreader writes one word per antenna every 12 beats at most (one RB), or
reads and writes once each for the second symbol of a two-symbol pattern. The
rank engine reads one word per antenna every 320 cycles. A macro is therefore
busy for at most 2 cycles in 12, and the rank engine's reads wait at most one
cycle.

3.3 Result stream
-----------------

A rank record is 4 words per RB, so the rank engine needs 4 words in 320
cycles. A detector record (5 words) per slot and a TRS record (8 words) per
two-slot occasion add little. The FIFO holds 32 words, and keeps room for one
detector and one TRS record (13 words) behind the rank records, so records that
cannot wait are not lost to a short stall of the report buffer.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed below. SDC names are fixed.

=========== ======================= ========== ===================================
SDC name    Source                  Period     Reaches
=========== ======================= ========== ===================================
core_clk    PLL output, test mux    1.25 ns    every core register, all 17 memories
apb_clk     apb_pclk, test mux      10 ns      register file, APB side of the copy
ref_clk     ref_clk                 8.138 ns   PLL reference pin only, buffers only
test_clk    test_clk                10 ns      every register in scan shift
=========== ======================= ========== ===================================

The PLL makes 800 MHz from 122.88 MHz with a reference divider of 96 and a
feedback divider of 625. The core clock is also driven on ``core_clk_out``, so
that the demodulator and the report buffer can clock their interface registers
from it; the RE and result budgets (0.50 ns and 0.65 ns) are counted from the
mean core register arrival, which the chip's clock tree must match at those
registers.

apb_clk and core_clk are asynchronous. The only crossings are the four-phase
configuration copy and status return, each with a two-stage synchronizer on
request and acknowledge and a bus that is stable while the request is high, and
single-bit levels through synchronizers (PLL lock, core readiness).

4.2 Resets
----------

Each domain has its own reset, listed below with its minimum length and what a
reset of that domain alone does.

=========== ========== ===============================================================
Reset       Minimum    Effect of this reset alone
=========== ========== ===============================================================
rst_n       100 ns     chip reset: PLL disabled and its control register to default,
                       APB registers to default, core held in reset until the PLL is
                       enabled again and locked
apb_presetn 20 ns      APB registers (not PLL_CONTROL) to default and the APB side of
                       the copy restarted; the core runs on its loaded configuration
PLL lock    none       core reset while the PLL is unlocked or disabled; on relock the
                       core copies the committed configuration before it accepts REs
=========== ========== ===============================================================

The minimum lengths cover every clock, pipeline and handshake that the reset
must clear. rst_n holds the PLL disabled at once and resets the APB registers
through a two-stage synchronizer on apb_clk (20 ns), and the core stays in reset
until 16 core cycles after lock, so 100 ns (ten apb_clk and twelve ref_clk
cycles) is enough with a margin of five. apb_presetn needs the two stages of its
synchronizer, 20 ns.

Every reset is asserted asynchronously and released synchronously to its clock.
ASAP7 scan flops have no asynchronous reset, so every register except the reset
synchronizers takes a synchronous reset, staged by a local reset register in
each unit, and datapath registers guarded by a valid bit take none. Because the
core may have no clock edges while the PLL is held or unlocked, ``re_tready`` and
``res_tvalid`` are forced low by the asynchronously asserted core reset.

4.3 Modes
---------

There are two sign-off modes. Capture is not a sign-off mode.

====== ========= ======= ===========================================
Mode   test_mode scan_en Clocks
====== ========= ======= ===========================================
func   0         0       core_clk, apb_clk, ref_clk
shift  1         1       test_clk through both clock multiplexers
====== ========= ======= ===========================================

The shift constraints hold test_mode at 1, so both clock multiplexers select
test_clk, and scan_en at 1, so every scan flop takes its scan input. The test
procedure holds rst_n and apb_presetn released while it shifts, so the
constraints hold both at 1 and time no reset recovery or removal in that mode.
At the port, the scan_en constant also reaches the clock gates' test enable,
where OpenSTA then gives the gate's output no rising edge and leaves the gated
registers (80% of them) untimed. The flow's own shift-mode timing and repair,
and the clock check, therefore move that constant to the scan flops' select
pins, where it has the same effect on the data paths. In release 1.0 the
delay that balances the two trees in shift mode is set at the slow corner; the
cells that make it are RVT and scale differently from the SLVT tree, so the
APB tree arrives about 70 ps early at the fast corner (section 6.1 gives the
later balance on both corners).

In shift mode test_clk reaches the APB registers and the core registers
through two clock trees, which differ by their skew. Each chain therefore holds
its APB-tree flops first and its core flops after them, so it passes from one
tree to the other at most once. Where it does, a lockup latch (DLLx1) clocked
from the last APB flop drives the scan input of the first core flop. The latch
is transparent while its clock is low, so it holds the bit for half a test_clk
period and adds no shift cycle.

Full scan is in chains of at most 500 flops. The first synthesis gave 27,048
flops, twice the first estimate of 14,000, so the block has 64 chains
(``scan_in[63:0]``, ``scan_out[63:0]``); at that count a chain holds at most
423 flops, which leaves room for growth in repair and for the reductions that
followed.

5 Floorplan
===========

5.1 Size
--------

The die is a rectangle 1.4 times as wide as tall, and its core is set so that
utilization (all standard cells with taps, plus every macro, over the core area,
measured at global placement) is 52%. The macro area is derived below.

================== ====== =============== ===========
Macro              Count  Size (um)       Area (um2)
================== ====== =============== ===========
fakeram_256x128    12     16.72 x 84.00   16,854
fakeram7_64x256    5      33.25 x 46.80   7,781
csi_pll            1      24.00 x 24.00   576
Total                                     25,210
================== ====== =============== ===========

The plan's 9,000 to 10,000 um2 of cells gave a core near 305 x 218 um. The
synthesized design is larger (section 9), so the outline was computed again at
RTL freeze from the frozen netlist with scan flops and taps, 23,532 um2 of
standard cells and 25,210 um2 of macros. At 52% and 1.4 the core is
362.880 x 259.200 um, and with 2.16 um margins the die is 367.200 x 263.520 um.
Its height is a multiple of the 2.16 um macro grid and its width a multiple of
the 0.054 um site, so utilization at global placement comes to 51.8%. The
repaired RTL of commit 4afa68f reads 54.3% on the same outline, within
``check-floorplan``'s 0.52 +- 0.025. The outline is fixed in the flow's settings (``CORE_WIDTH``, ``CORE_HEIGHT``), and
``make outline`` prints it again from a floorplan.

5.2 Placement
-------------

The macros' pins are all on one vertical edge on M4, so macros stand in mirrored
pairs (MY and R0) around a shared pin channel of 15 um for a 256x128 pair and
20 um for a 64x256 pair, with room for hold buffers. Six 256x128 macros in three
pairs take about 150 um, and three 64x256 macros (a pair and a single) about 145
um, so each edge row is about 295 um against a core width near 305 um. The
floorplan script checks each row against the core width and moves a 64x256
macro into the centre band if a row does not fit, rather than change the
utilization.

=================== =======================================================
Region              Contents
=================== =======================================================
southwest corner    PLL with its 6 um keep-out; csi_clk_rst to its east;
                    ref_clk and test_clk pins on the south edge beside it
south edge          channel-store groups of antennas 2 and 3; two TRS macros;
                    scan ports east of the clock pins
north edge          channel-store groups of antennas 0 and 1; three TRS macros
                    at the west end; APB pins
centre band         ingress and descrambler at the west pins, detector, the
                    four despreader lanes under their antenna groups, the rank
                    engine at the centroid of the groups, report at the east
                    pins
west, east edges    RE stream pins west, result pins east
=================== =======================================================

Read data of each antenna group is registered at the group's channel and again
at the rank engine, so no path crosses the die in one cycle.

5.3 Routing layers
------------------

Signals use M1 to M7, and M8 and M9 carry power only. One third of the M7
tracks, every third track across the full height, are routing blockages kept
free for top-level buses; the LEF abstract leaves those tracks open and
obstructs the rest of M7. Power via stacks and the clock trunk use only
unreserved tracks. The PLL's LEF obstructs M1 to M5, so signals cross it on M6
and M7 only, and a 6 um hard placement blockage surrounds it.

6 Clock distribution
====================

6.1 Structure
-------------

The PLL output leaves the southwest corner, so the root is far from most loads.
The core clock passes the test multiplexer beside the PLL and a trunk of four
inverters to a tap at the centroid of the registers. A tree of four buffer
levels then splits the die into 2, 8, 32 and 128 regions, each with a buffer at
the centre of its leaf drivers. A leaf driver stands among at most 16 registers
within 40 um and drives them with no buffer below it: a clone of their clock
gate, or a leaf buffer for ungated registers. Each memory has a leaf buffer of
its own beside its clock pin. The clock gate's delay thus replaces the tree's
last stage, and only the tree above the leaf drivers is balanced. Every leaf
driver is the same number of levels below the tap, and each level's wires are
about half as long as those of the level above. A last-level region whose
leaf drivers lie on both sides of a memory, so that its centre lies over the
memory, is halved, and each half gets a last-level buffer of its own (seven
regions on the placements of runs r15 and r16, 135 last-level buffers in
all): in run
r15 such a buffer stood 19.2 um from its loads' centre and clocked the
latest registers, 16.2 ps after any other branch (runs/r16_shift_allowance.rst,
section 6). A last-level region whose leaf drivers spread over more than
40 um on its longer side is halved in the same way. Each halving gives the
third-level buffer above it another load on a net that spans its region,
and in run r18 the third-level buffers with five or six loads led every
branch later than 357 ps at SS save one; so a third-level region whose last
level would take more than four buffers is halved at its own level, and
each half gets a third-level buffer and a last level of its own
(runs/r19_tree_fanout.rst, section 2). A region that a memory crosses as a
wall (a macro between its leaf drivers along either side, over at least half
of the region's extent across it) is cut at that memory instead of at the
median, when each side keeps a quarter of the leaf drivers: in run r19 the
latest branches hung under third-level buffers whose nets climbed over a
channel-store memory to loads on its far side (runs/r20_memory_walls.rst,
section 2). Since such cuts are unequal, a last-level region with more leaf
drivers than an even split gives (21 of 2,604 over 128 regions) is halved
as well (section 3 there). Every leaf driver stays four buffers below the
tap.

The routed database then takes a clock ECO (``flow/eco_clock.tcl``), timed on
the extracted wires at SS, before the shift-mode and timing ECO steps. The two
first-level buffers move a third of the way from their halves' centres toward
the trunk's last stage, onto the column midway between a VDD and a VSS M9
strap: the trunk ends about 24 um west of the middle of the two centres, so
the tap net reached the eastern buffer 6.3 ps after the western one in run r21.
Under each register later than 346 ps from the PLL pin, the last-level
buffer's net is split when the leaf driver's input comes more than 8 ps after
the buffer's output, or else the leaf driver's net when the register comes more
than 5 ps after the leaf driver's output: a clone of the driver, on the same
net above, takes the far half of the loads, and no net above takes more than
one clone. No branch gains a stage. The block is then routed again whole along
its guides (runs/r22_clock_eco.rst).

The trunk's stages stand at fixed points (``TRUNK_POINTS``), each on a row
whose lower rail is VDD, on the line from beside the clock multiplexer to the
registers' centroid of runs r14 to r17. The clock stage sets the
multiplexer against the first stage's west side and fixes it there: placed
freely in run r18, it stood 9.6 um away, and the first stage's slower input
edge put the level-1 buffers about 10 ps later at the clock stage. Each trunk net runs from its stage
along M6 on that rail, at 0.160 um with 0.072 um spacing, and on to the next
stage on M7 at minimum width; the grid moves that rail's stacks aside along
the run (section 7). The tap net and the two upper tree levels are routed
on M6 and M7 only, at minimum width with double spacing. M7 is used at
minimum width, because a wider M7 spacing would take reserved tracks. The lower levels and the leaf
nets route on M4 to M7. ``core_clk_out`` leaves through its own BUFx12f beside
the second trunk stage, so that the trunk sees one input pin. The reference
route from ref_clk to the PLL is buffers only, with a transition under 25 ps.

The APB clock has the same leaf drivers and one level of four BUFx12f. In shift
mode test_clk reaches the APB registers through that small tree, so the clock
stage puts delay cells on the APB multiplexer's test input until the APB
registers' mean arrival meets the core registers'. The functional clocks do
not pass that input. The clock stage reads estimated wires, which put the core
tree about 60 ps later than extraction does (run r10), so the timing ECO on the
routed database takes the chain out and builds it again on the extracted wires
(flow/eco_shift.tcl); longer delay cells are added only while they do not
overshoot the gap, and the shortest trims it to within half its delay.

That balance, of the mean arrivals at the slow corner with RVT delay cells, is
the one of release 1.0 (run r14). RVT HB4xp67 keeps 0.51 of its slow delay at
the fast corner and the wire-laden core tree about 0.75, so the APB tree
arrives early at FF (92.1 ps of shift skew in run r13, DR-18). Since commit
603bd4e the chain is sized on both corners, with SLVT delay cells
(HB4xp67 keeps 0.61): each cell is kept only if it lowers the larger overshoot
of the APB tree's arrivals beyond the core tree's window, late arrivals at the
slow corner and early ones at the fast corner, and a long cell only while the
APB tree is still early at the worse corner (flow/test_clock_balance.tcl). At
the clock stage on r13's placement (placement wires, without hold repair),
``check-clocks`` in shift reads skew 83.1 ps at SS, 75.9 ps at TT and 79.2 ps
at FF, against 82.2, 94.9 and 124.2 ps with the mean balance; the core tree
alone spans 82.2 ps at SS there. With hold repair the stage adds 13,511 hold
buffers against 13,442. Run r15 (commit 459903b, runs/r15_shift_balance.rst)
built it from synthesis: the ECO stage's chain on extracted wires is four SLVT
HB4xp67 and one HB1xp67, with 766 hold buffers against r14's 1,801, and the
routed, extracted layout reads shift skew 74.5 ps at SS, 61.1 ps at TT and
60.2 ps at FF. The APB tree then arrives late at SS, where shift insertion
rises from 385.8 to 392.4 ps.

That overshoot measure falls as the APB window nears either end of the core
window, and in run r18 it left the APB tree at the core tree's late end at
SS; the ECO's routing of the chain, whose nets the shift step times without
wires, then clocked it 21 ps later still (12.7 ps at FF), and shift skew
read 92.2 ps at SS. Since commit 01557b7 a cell is kept while it brings
the middle of the APB window nearer the middle of the core window at the
worse corner, with the APB arrivals taken 21 ps later at SS and 13 ps later
at FF in the ECO's step for the chain's wires
(``TEST_CLOCK_ROUTE_ALLOWANCE_PS``; runs/r19_tree_fanout.rst, section 3).

6.2 Budget
----------

The targets, from the PLL output pin to every flop at every corner, are 350 ps
of insertion and 80 ps of skew, and a clock pin transition of at most 60 ps at
the typical corner. The slow corner binds insertion. The late budget at SS is
given below with the estimate at the clock stage (placement wires, all clock
nets taken as M5), on the path to the latest register.

============================== ============================ ======== ==========
Stage                          Cells                        Budget   Estimate
============================== ============================ ======== ==========
Multiplexer                    AO22x2 (SLVT)                25 ps    24 ps
Trunk, about 200 um            INVx4, 3 x INVx13 (SLVT)     80 ps    106 ps
Tree levels 1 and 2            BUFx24 (SLVT), M6 and M7     90 ps    126 ps
Tree levels 3 and 4            BUFx24 (SLVT)                80 ps    102 ps
Leaf driver and its wires      ICGx5 or BUFx4f (SLVT)       60 ps    51 ps
Total                                                       335 ps   409 ps
============================== ============================ ======== ==========

The estimate takes the trunk and the upper levels at M5's resistance, about
twice that of the wide M6 wires they are routed on; with every clock net taken
as M6 an earlier tree of the same shape read 41 ps less. On run r08's tree the
estimate read 562 ps and the extracted layout 539 ps at SS. The same tree
reads 340 ps at TT and 307 ps at FF, within the target. The skew comes from the
spread of the leaf drivers' loads: a gate clone with one register arrives about
60 ps before one with sixteen, and the estimate reads 79 ps at SS, 71 ps at TT
and 69 ps at FF. ICGx5 keeps every register clock pin under 47 ps at TT.

6.3 Scan inputs
---------------

Scan inputs fed from a neighbour whose clock arrives earlier than their own
take hold cells (HB4xp67 and HB1xp67) ahead of the pin, and the remaining hold
misses are repaired at both corners. The flow sets ``scan_en`` free from its
case analysis so that repair buffers its net, which reaches every scan flop.

7 Power grid
============

Standard-cell rails are on M1 and M2. The core's straps run on M9
(vertical) and M8 (horizontal), and none run on M3 to M7. Each rail
meets every M9 strap of its net in a via stack of at most four cuts on
each via layer, with its M7 cuts on the free tracks between the reserved
ones. The M9 straps are 1.6 um wide at a pitch of 14.976 um per net, and
each have a side strap on either hand, 1.44 um wide and 1.0 um away,
wherever no other M9 shape lies within 1.0 um of it over the strap's
length. The kit's deck allows M9 at most 2 um wide (M9.W.5) and asks
1 um between M9 edges longer than 1 um (M9.S.8), so the 5.888 um between
neighbouring VDD and VSS straps holds one side strap of each net with
three spacings. A side strap joins its strap through the M8 straps that
cross both, with a V8 array at the kit's cut pitch at every crossing
that no stack's V8 cut already occupies.

Along the clock trunk's three M6 runs (section 6) the stacks of the rail
under each run keep their V2 on the rail and their V7 and V8 under the
strap, and their middle, V3 to V6 with the M4 to M6 pads, stands half a row
(0.27 um) higher, at the height of the other net's rail, where that net's
stacks stand under its own straps; an M3 strip joins V2 to the moved V3 and
an M7 strip each moved V6 to its V7. A 0.160 um M6 wire needs 0.072 um to
any other M6 shape, 0.304 um in all, and the stacks' bars of the two nets,
0.032 um tall and 0.27 um apart, leave 0.238 um; with the rail's own bars
moved, the run on that rail meets bars 0.27 um to either side. Every rail
keeps a stack at every strap of its net: leaving the seven stacks out
instead read 21.1 mV on VDD at placement, against 9.46 mV
(runs/r17_trunk_rows.rst, section 7).

The M8 straps are 0.40 um wide. Over the rows each lies on a rail of its
own net, one strap per net every six rows, so that it meets that rail's
stacks and stays clear of the other net's. Where such a strap crosses a
memory with its centre line at least 0.29 um from every pin of the other
net, it runs on across the memory. Every memory also has straps of its
own on every fourth supply pin of each net. The M8 straps join all M9
straps, so each bump feeds the whole mesh rather than the one strap
under it.

The chip's bumps land on the M9 straps on a 50 um grid per net, VSS
offset from VDD by half a pitch, and each bump feeds every M9 shape of
its net under its 16 um pad. The PLL takes VDDPLL and VSSPLL from two
bumps of its own over its own M8 and M9 straps, and the core's straps
stop at its keep-out.

7.1 Load currents
-----------------

The limit is a static drop of 2% of the supply, 14 mV at 0.70 V, on
each of the four nets. The currents below are taken at the typical
corner from the measured power of run r08 (112.1 mW with the macro
figures), with every memory active.

====================== ========== ============ ===================
Load                   Power (mW) Current (mA) Net
====================== ========== ============ ===================
Logic                  58.6       83.7         VDD, VSS
12 x fakeram_256x128   36.0       51.4         VDD, VSS
5 x fakeram7_64x256    12.5       17.9         VDD, VSS
Core total             107.1      153.0        VDD, VSS
PLL                    5.0        7.1          VDDPLL, VSSPLL
====================== ========== ============ ===================

Of the 35 bump sites of each net, 34 VDD sites and all 35 VSS sites
land on core straps (one VDD site lies over the PLL), so a bump carries
4.5 mA on average. A 256x128 memory draws 4.3 mA through 110 pins of
each net (39 uA a pin), and a 64x256 memory 3.6 mA through 61 pins
(59 uA a pin).

7.2 Resistances
---------------

The technology LEF gives no resistance, so the budget takes the kit's
RC file for M1 to M7 and the vias, and the extraction rules' figures
for M8 and M9, as the flow's own analysis does. Sheet resistance is the
resistance per um at the minimum width, times that width.

========== ===================== ========== =========================
Layer      Sheet (ohm/sq)        Via        Per cut (ohm)
========== ===================== ========== =========================
M1         1.27                  V1 to V3   17.2
M2         0.83                  V4, V5     11.8
M4         0.49                  V6, V7     8.2
M8         0.34                  V8         6.3
M9         0.36 (0.40 sign-off)
========== ===================== ========== =========================

7.3 Drop budget
---------------

Each share below is the worst drop of one part of the path from a bump
to a cell or a memory pin. The M8 and M9 shares come from a resistor
model of the mesh over the floorplan, fed at the bump points, with the
logic current spread over the rows and each memory's current over its
outline. They act together as one sheet: with either layer made ideal,
the other alone drops 1.8 mV (M9) and 2.7 mV (M8), and together they drop
5.3 mV at the worst point (VSS). That drop is divided between them in the
same ratio.

======================= ==================================================== =========
Part                    Basis                                                Drop (mV)
======================= ==================================================== =========
Bump and M9             4.48 um of M9 per net and strap (1.6 um strap and
                        two 1.44 um side straps), feed points under each
                        16 um pad; 2.1 mV at 6.4 um scaled by 6.4/4.48       3.0
M8 straps               0.40 um straps every 1.62 um per net                 3.2
Via stacks              10.4 uA a stack (one rail over 14.976 um), 29 ohm    0.3
Rails                   0.70 uA/um on M1 and M2 together (28 ohm/um) between
                        stacks 14.976 um apart                               0.6
Tree buffer             50 uA of one clock tree buffer (35 uW at TT) on the
                        rails, standing midway between a VDD and a VSS
                        strap: 3.75 um and 11.25 um to its net's stacks      3.9
Memory pins             59 uA into a 64x256 pin up to 15 um from its
                        stack on M4 (5.1 ohm/um), and a 15 ohm stack         5.0
Worst path, memory      bump, M9, M8, memory pins                            11.2
Worst path, cell        bump, M9, M8, stacks, rails, tree buffer             11.0
Margin                  to the limit of 14 mV                                2.8
======================= ==================================================== =========

Run r09 showed the tree buffer's share, which the first budget left out:
its worst drop on both nets (14.6 mV on VDD, 14.2 mV on VSS) lay at a
level-4 tree buffer, while the median cell read 0.6 mV. The flow now puts
every tree buffer midway between two straps (flow/cts.tcl). Run r10 read
17.8 mV (VDD) and 19.8 mV (VSS) at such buffers with the side straps, and
a median of 1.1 mV. Both buffers stood where their row segment ends at a
memory's halo, so their rail was fed from one side only, 12 um away, and
carried about 12 mV. Run r11 put each tree buffer on a row segment with a
stack of each net on either side: those two buffers read 8.2 mV, VSS passed
at 12.1 mV (1.72%), and VDD's worst moved to a memory clock buffer in the top
row of the core beside the north memories, 16.1 mV (2.30%)
(runs/r11_rebuild.rst, section 8). Each memory clock buffer now stands midway
between a VDD and a VSS strap that both cross its channel's row segment
(flow/cts.tcl), and in run r13 the worst reads 10.2 mV. The tree's rule is
limited to spots within 12 um of a buffer's loads, since r11's moves of up to
71 um cost 46 ps of insertion; a buffer beyond that range takes r10's column
between straps on its own row. In run r13 two such BUFx24 in the 11 um
channels between the south memories, whose row segments hold one strap of
one net and end at a macro's halo, read 18.5 mV on VDD (2.64%) and 19.8 mV on
VSS (2.82%), and the drop stays an open item (runs/r13_release.rst,
section 4). Commit 694e07b puts such a buffer on the column between a
VDD and a VSS strap that both cross its own row segment; at the tree stage on
r13's placement every buffer finds one, with the latest flop at 421.6 ps and a
spread of 78.0 ps on placement wires. Eight tree buffers, clk_core_1_0_0_1
among them, are centred over a memory or its halo, where no row is: they had
taken a column at a y with no row, and the legalizer moved them 3.6 to
19.8 um, clk_core_1_0_0_1 to the west end of a channel's row segment. Since
commit 070a1ac each of them takes the nearest free spot midway between a VDD
and a VSS strap that both cross a row segment with room for the cell (7.5 to
23.3 um away); all 174 tree buffers then stand within 0.6 um of their spot,
the latest flop is at 425.7 ps and the spread 82.2 ps (tree stage on r13's
placement, placement wires). In the release run r14 (commit 070a1ac)
sign-off's ``ir`` reads 12.9 mV on VDD (1.84%), at the supply pin of the
channel-store memory u_chstore.g_antenna[3].g_bank[2] as in r13, and 12.7 mV
on VSS (1.81%), at the tree buffer clk_core_1_0_0_2; r13's three channel
buffers read 9.0, 11.5 and 8.6 mV, and no cell reads over 14 mV
(runs/r14_release.rst, section 4). The margins are 1.1 and 1.3 mV.

Sign-off reads M8 and M9 at 0.40 ohm/sq, which adds up to a fifth to the
mesh shares (about 1 mV). The PLL's own pair carries 7.1 mA from one bump
each. The pad covers three 1.6 um M9 straps at 5.376 um per net, M8
straps of 0.96 um every 3.072 um per net carry the current across the
PLL, and each of the five 0.216 um M5 pins of a net meets an M8 strap of
its net every 3.072 um. That path is budgeted at 6 mV, 0.9% of the
supply. The two PLL bumps are placed by the flow at the middle of their
straps, where their 16 um pads overlap; sites on the chip's bump grid,
with the PLL's straps carried to them, are still open (design review,
DR-19).

7.4 Check at placement
----------------------

``make ir`` analyses the four nets on the placed database at the typical
corner with OpenROAD's power-grid analysis, fed at the same bump points.
Logic power is vectorless: every net toggles at 0.27 of its clock's
rate, which gives about the 58.6 mW above. Before the clock tree is
built, the switching power of each clock net of over 1,000 pins is moved
from its root cell to its registers. The check first connects every
cell to its supply nets by the grid's rules, in its own session, and fails
on a supply pin left on no net, on a net that cannot be analysed and on a
drop above the limit. Up to commit 3d97e0d it did not connect them, so the
cells added after the grid (18,920 supply pins on r13's placement) drew no
current in its figures (runs/r13_release.rst, section 4).

The check ranks the hot spots as sign-off does but reads them low. On r13's
final database it reads 12.3 mV on VDD and 11.2 mV on VSS, at the same two
tree buffers where sign-off's ``ir`` read 18.5 and 19.8 mV; at the twelve
worst tree buffers of each net sign-off reads 1.2 to 2.2 times its figure,
and at logic cells less than it (4.2 mV where it reads 13.4 mV at the east
end of the row at y = 86.13 um). Its vectorless activity and placement
wires give the clock buffers less power than sign-off's workload and
extracted wires do. By those ratios a tree buffer that this check reads
above 6.4 mV (14 mV over 2.2) may fail sign-off. At the tree stage of commit
070a1ac on r13's placement the check reads 7.9 mV at most at a tree buffer
(clk_core_0_2_3_2, where r13's sign-off read 7.7 mV) and 7.2 mV at
clk_core_1_0_0_1 (11.9 mV before), so its figures alone did not show that
sign-off's ``ir`` would pass; run r14's sign-off read 9.0 mV VDD at
clk_core_1_0_0_1 and passed with 12.9 and 12.7 mV at worst.

8 Timing budget
===============

At SS, 0.63 V and 100 C, the 1.25 ns period leaves 1.21 ns after the 40 ps
setup uncertainty, which includes PLL jitter. Derates of 5% on cells and nets,
scan flops (about 18 ps per path) and clock gates are included from the first
placement. Memory outputs are registered before any logic, because the macros'
typical-only Liberty takes a 10% derate. Multipliers are pipelined to at most
one 16 x 16 product per stage. SLVT cells are at most 32% of all cells.

The port budgets, counted from the mean clock arrival at the registers, are
listed below.

========== ============ ============= =========
Ports      Clock        Budget        Edge
========== ============ ============= =========
re_*       core_clk     0.50 ns       west
res_*      core_clk     0.65 ns       east
apb_*      apb_clk      4.5 ns        north
all        test_clk     4.0 ns        (shift)
========== ============ ============= =========

Each port but the clock inputs gets a BUFx4 in the placement row nearest its
pin, unless a buffer already stands there: an input whose loads are not all
buffers, and an output whose driver is not a buffer (flow/eco_cells.tcl). An
inverter from synthesis counts as no buffer, because it stands wherever its
logic is: in run r10 those that drove apb_prdata[10] and [14] stood about
200 um from their pins and broke the slew limit at SS. The APB pins on the
north edge lie above the memories, so their buffers stand in the nearest row
beside them.

9 Status
========

The planned size is 146,400 cells, the synthesis of the frozen RTL with one
rotation unit: 146,399 cells and 28,948 flops at commit d70117f (146,382
before synthesis kept the register names). Since run r10 synthesis keeps every
register of the RTL as a flop of its own, so that sign-off's rtl check finds a
partner for each (flow/synth.tcl): 147,162 cells and 29,349 flops, 0.5% over
the plan, from registers that synthesis had merged (each unit's local reset
stage) or removed as unread. The first estimate of about 50,000
cells was 2.9 times too low. The first synthesis gave 160,676 cells with two
rotation units, of which the detector took 57,869, the rank engine 34,714
(26,890 with one unit), the TRS estimator 25,703 and the despreader 18,817, so
ROTATION_UNITS is set to 1. The area rework that followed removed about 10%
and left parallel work that the function needs (runs/r01_first_synthesis.rst
and runs/r02_area_and_timing.rst). The sign-off size check allows 150,000
cells.

Release 1.0 is commit 070a1ac. Its release run r14, ``make THREADS=14
signoff`` in a fresh clone from synthesis, ended SIGNOFF PASS on the routed
layout, with setup +5.6 ps and hold +1.4 ps and a static drop of 1.84% on
VDD and 1.81% on VSS; the project's checks failed only the items listed in
``signoff/pending`` (clock insertion at SS, shift skew at FF, trunk width),
and ``make views`` built the hand-off views (runs/r14_release.rst). The
routed block has 182,194 cells at 56.8% utilization, 2.7% of them SLVT.

Run r15, ``make THREADS=14 signoff`` in a fresh clone of commit 459903b
(release 1.0's flow with the shift chain of commit 603bd4e), closes shift
skew at FF (60.2 ps) but fails sign-off's ``slack`` on hold in shift at SS
(-4.4 ps on 6 endpoints), which no flow stage after the ECO's shift step
times (runs/r15_shift_balance.rst, section 3). It has 181,177 cells at 56.7%
utilization, 2.8% of them SLVT.

Run r16, ``make THREADS=14 signoff`` in a fresh clone of commit 9db2c5d
(r15's flow with a 30 ps hold allowance at the APB registers in the ECO's
shift step, commit 1b07767), ended SIGNOFF PASS, with func setup +6.8 ps at
SS, hold +3.6 ps at FF, shift hold +18.0 ps at SS and a static drop of 1.84%
on VDD and 1.81% on VSS. The project's checks failed only clock insertion at
SS (367.5 ps) and the trunk width; shift skew passes at every corner
(runs/r16_shift_allowance.rst). It has 181,597 cells at 56.7% utilization,
2.8% of them SLVT.

Run r17, ``make THREADS=14 signoff`` in a fresh clone of commit 83d0d13
(r16's flow with the halved last-level regions of section 6.1, commit
f26dd9f), ended SIGNOFF FAIL on ``electrical`` alone: one net of 50 loads
read 323.3 ps of slew at FF against 320 ps after the ECO's routing of the
whole block; slack passes (func setup +6.8 ps at SS, hold +6.2 ps at FF) and
the static drop is 1.84% on VDD and 1.82% on VSS. Its clock insertion at SS
is 352.6 ps, skew 50.9 ps (runs/r17_trunk_rows.rst). It has 181,299 cells at
56.7% utilization, 2.8% of them SLVT.

Run r18, ``make THREADS=14 signoff`` in a fresh clone of commit ec6b680
(r17's flow with the trunk rows of section 7 and the ECO's slew split, and
the RTL of commit 4afa68f), ended SIGNOFF PASS, with func setup +14.0 ps at
SS, hold +5.8 ps at FF and a static drop of 1.85% on VDD and 1.63% on VSS.
The project's checks pass the trunk and fail clock insertion at SS (374.9 ps)
and shift skew at SS (92.2 ps) (runs/r18_port_repairs.rst). Synthesis gives
148,984 cells and 29,941 flops, 1.8% over the plan, and the routed block has
183,890 cells at 57.1% utilization, 2.5% of them SLVT.

Run r22, ``make THREADS=14 signoff`` in a fresh clone of commit 47e3316 (the
clock ECO of section 6.1 on r21's routed database, whose earlier stages make
kept by their content stamps), ended SIGNOFF FAIL on one M4 routing marker, with func setup +5.2 ps at
SS and hold +5.9 ps at FF in the flow's final report. Its func insertion at
SS is 348.0 ps, skew 57.3 ps; shift insertion at SS is 368.5 ps, open
(runs/r22_clock_eco.rst). It has 183,386 cells, 2.6% of them SLVT.

The RTL was frozen at commit c68834b, and the die outline of section 5.1 was
set from it. Commit 4afa68f changes it to repair five defects found at the
ports (the README lists them), each with a failing test. A later RTL change
needs a reason from a report, a review finding or a failing test, and is
listed in the README with it.
