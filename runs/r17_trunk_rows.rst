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
from the placement at 16:54 UTC.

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

4 The latest branch, read by pin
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

5 Clock gates upsized on extracted wires
========================================

If the estimate cannot rank the latest gates, the routed database can: the
latest leaf drivers were upsized on the trial's extracted wires, in an
OpenSTA session at SS, each round taking every leaf driver whose latest
register lay over a limit to the next cell of ICGx5, ICGx6p67DC, ICGx8DC (or
BUFx4f, BUFx6f), for four rounds. Alone, the five gates of section 4 read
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

6 Rows for a wide trunk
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
Setup at SS, hold at FF                   +0.1, -5.7 ps    +0.2, -6.7 ps
Cells                                     178,369          178,392
``make ir``, VDD and VSS worst            10.50, 9.96 mV   10.50, 9.96 mV
========================================= ================ ============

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

