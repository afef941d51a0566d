.. ==================================================================
.. integration.rst
.. Notes for chip integration
.. ==================================================================

==============================
Pinedale-CSI Integration Notes
==============================

Pinedale-CSI (``pinedale_csi``) is the NR CSI-RS and TRS channel-sounding engine
of the network test scanner, delivered as one flat ASAP7 hard block with its
own PLL. It takes resource elements from the OFDM demodulator, sends result
records to the report buffer and is configured over APB.

1 Hand-off views
================

The block is delivered as the views below. ``make views`` builds them into
``build/views`` from the routed database (``9_final.odb``), its filled GDS and
its extraction, all from committed files (``flow/views.mk``). Figures that rest
on the memories' typical-only Liberty are estimates.

The views, with the corner and mode of each, are listed in the table below.

=================================== ========== ======= ============================================
View                                Corner     Mode    Content
=================================== ========== ======= ============================================
pinedale_csi.gds                    all        all     filled layout, kit cells as instances
pinedale_csi.lef                    all        all     abstract (see below)
pinedale_csi_{ss,tt,ff}.lib         SS, TT, FF func    timing model, latest clock-to-output
pinedale_csi_{ss,tt,ff}_min.lib     SS, TT, FF func    timing model, earliest clock-to-output
pinedale_csi.v                      all        all     final netlist without fill and tap cells
pinedale_csi_physical.v             all        all     final netlist with every cell and supply pin
pinedale_csi_{ss,tt,ff}.spef        SS, TT, FF all     parasitics of the routed layout
func.sdc, shift.sdc                 all        each    block constraints as sign-off reads them
csi_pll.lef                         all        all     PLL abstract
csi_pll_{ss,tt,ff}.lib              SS, TT, FF all     PLL timing views
csi_pll.v                           all        all     PLL behavioural model
=================================== ========== ======= ============================================

The PLL timing views (``views/gen_pll_views.py``) state the conditions of the
three corners, which are given below. The divider inputs have setup and hold
checks to ``ref_clk``. The enable has none: it is the PLL's asynchronous run
control, which stops the PLL at once when low and starts the lock sequence at
the first ``ref_clk`` edge that finds it high, as in the behavioural model. The
PLL macro must take it so, and the block bounds its path with a maximum delay
of one core period (``constraints/func.sdc``).

====== ======= ===========
Corner Supply  Temperature
====== ======= ===========
SS     0.63 V  100 C
TT     0.70 V  25 C
FF     0.77 V  0 C
====== ======= ===========

The abstract has the signal pins as drawn, on M4 at the west and east edges
and on M5 at the north and south edges (section 3). VDD, VSS, VDDPLL and VSSPLL
are pins on M9, one piece of strap under each bump site (section 5.1). M1 to M6
are obstructed over the whole block, except for the pin depth at the edges that
carry pins on that layer. M7 is obstructed except for a lane along every
reserved track (section 4). M8 and M9 are obstructed by the shapes of the power
grid, and the chip can cross the block on their free tracks.

The models are written one corner a session, from the routed layout with its
extraction and the functional SDC without its driving cells. The stream ports
are timed against ``core_clk_out`` and the APB ports against ``apb_pclk``. The
chip must therefore create its core clock on the ``core_clk_out`` pin of the
block, and propagate ``apb_pclk`` so that the APB insertion delay inside the
block (the clock tree path arcs of the model) is counted. Each corner has a max
model for setup and a min model for hold, which differ only in clock-to-output,
and they are read with ``read_liberty -max`` and ``read_liberty -min``. The
models hold no derates and no clock uncertainty, and the chip SDC applies its
own to the block. ASAP7 has one set of extraction rules, and the three SPEF
files therefore come from one extraction.

``make check-views`` checks the abstract against the layout and times each
model against the flat block at its ports, with the same SDC and corner. It
fails when a pin shape differs from the layout, when a shape covers a reserved
lane, or when the slack of any arc type differs by more than 2 ps.

The views of release 1.0 were built by ``make views`` in the clone of the
release run r14 (commit 070a1ac) from its final database, and checked there by
``make check-views``, as given below (Run r14 record, section 6).

=============================== =========== =============================================
View                            Size        Check
=============================== =========== =============================================
pinedale_csi.gds                342 MB      copied from the filled layout, which sign-off's
                                            drc and lvs passed
pinedale_csi.lef                2.7 MB      426 signal pins, 1,913 reserved tracks open,
                                            218 supply pin shapes: pass
pinedale_csi_{ss,tt,ff}.lib     237 kB each 574 slacks against the flat block per corner,
                                            largest difference 0.0 ps at each: pass
pinedale_csi.v                  23 MB       not checked by the project
pinedale_csi_physical.v         109 MB      not checked by the project
pinedale_csi_{ss,tt,ff}.spef    333 MB each one extraction
=============================== =========== =============================================

Release 1.0 predates the RTL repairs of commit 4afa68f and the PLL enable
views of commit ec6b680. The views of run r18 (commit ec6b680), built and
checked the same way in its clone, pass with 576 slacks a corner within
2.0 ps, the two new ones for ``apb_pready``, which now leaves a register
(Run r18 record, section 7). The views of run r20 (commit e350092), built and
checked the same way in its clone, pass with 576 slacks a corner within 2.0
ps (Run r20 record, section 4). The design is not signed off as a whole, and
no release has been made from r18 or r20.

The models of run r20 place the ``core_clk_out`` edge 95.6 to 104.7 ps after
the PLL pin at SS, 78.3 to 85.2 ps at TT and 69.0 to 74.9 ps at FF.

2 Placement and orientation
===========================

The die is 367.200 x 263.520 um and its core 362.880 x 259.200 um, with a
margin of 2.16 um on every side (Specification, section 5.1). The height is a
multiple of the 2.16 um macro grid and the width a multiple of the 0.054 um
placement site. The views and every coordinate in these notes are in the
block frame, with the block in R0 and the origin at the lower-left corner of
the die (``flow/floorplan.tcl``).

The PLL (``u_clk_rst.u_pll``, 24.00 x 24.00 um) stands in R0 at the southwest
corner of the core, at (2.16, 2.16) um, inside a placement keep-out of 6 um.
The memories stand in rows along the north and south edges, with the logic in
the band between them (Specification, section 5.2).

3 Pins
======

Every signal pin is a rectangle of 0.024 x 0.240 um on the die edge, its long
side normal to the edge. The pins of a group are spread evenly over their span
in name order (dictionary order, so bus bits ascend), from south to north on
the west and east edges and from west to east on the north and south edges.
Each pin is then moved to the nearest track of its layer, and the LEF gives
its exact position (``flow/floorplan.tcl``).

The pin groups are listed below by edge, with their spans in the block frame.

====== ===== ==================== ==============================================================
Edge   Layer Span (um)            Pins, in order
====== ===== ==================== ==============================================================
West   M4    y = 92.16 to 171.36  ``re_tdata[0]`` to ``re_tdata[127]``, ``re_tlast``,
                                  ``re_tready``, ``re_tuser[0]`` to ``re_tuser[10]``,
                                  ``re_tvalid`` (142 pins)
East   M4    y = 92.16 to 171.36  ``res_tdata[0]`` to ``res_tdata[63]``, ``res_tlast``,
                                  ``res_tready``, ``res_tvalid`` (67 pins)
North  M5    x = 42.16 to 325.04  ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_pclk``,
                                  ``apb_penable``, ``apb_prdata[0]`` to ``apb_prdata[31]``,
                                  ``apb_pready``, ``apb_presetn``, ``apb_psel``,
                                  ``apb_pslverr``, ``apb_pwdata[0]`` to ``apb_pwdata[31]``,
                                  ``apb_pwrite`` (83 pins)
South  M5    x = 33.16 to 41.16   ``core_clk_out``, ``ref_clk``, ``rst_n``, ``test_clk``
South  M5    x = 41.16 to 45.16   ``scan_en``, ``test_mode``
South  M5    x = 45.16 to 355.04  ``scan_in[n]`` and ``scan_out[n]`` for n = 0 to 63, in 64
                                  slots of 4.842 um with chain 0 at the west end and
                                  ``scan_in[n]`` west of ``scan_out[n]`` in each slot
====== ===== ==================== ==============================================================

The clock and reset pins stand 1 um east of the PLL keep-out. The scan ports
follow in chain order, so that each chain starts and ends near its own ports.
The supply pins are on M9 (section 5.1).

4 Reserved M7 tracks
====================

Signals inside the block use M1 to M7, and M8 and M9 carry only its power grid
(Specification, section 5.3). Every third vertical M7 track is reserved for the
top-level buses that cross the block. The reserved tracks are tracks 0, 3, 6
and so on of the M7 track grid of the block, counted from the west, which puts
them three M7 track pitches apart, and each is kept empty over the full height
of the die (``flow/floorplan.tcl``). Signals of the block and the M7 cuts of its
power via stacks use the two tracks between.

The chip may route one M7 wire of the default width along each reserved track,
over the full height of the block. Nothing of the block is drawn on a reserved
track, and its wires on the neighbouring tracks keep the M7 spacing to it.
``check-layout`` checks the reserved tracks on the routed wires (Verification
Plan, section 5), and the release run r14 passes that item: 1,913 of the
5,738 M7 tracks reserved, no signal or power shape on them.

The LEF abstract leaves each reserved track open over the full height of the
die. The opening reaches the near edge of the wire on each neighbouring track,
so that a wire on the reserved track keeps the M7 spacing to the obstruction on
either side (``flow/views_layout.tcl``).

5 Power
=======

5.1 Supply pins and bump sites
------------------------------

The block has two supply pairs. VDD and VSS feed the standard cells and the
memories. VDDPLL and VSSPLL feed only the PLL, at the core supply voltage of
each corner (``views/gen_pll_views.py``), and each must come from a bump of its
own. All four are pins on M9.

The M9 straps of the grid run vertically, 1.6 um wide at a pitch of 14.976 um
per net, with a side strap of 1.44 um on either hand where there is room, and
M8 straps join them across the die (Specification, section 7). The chip bumps
land on the M9 straps as pads of 16 um, and each bump feeds every M9 shape of
its net under its pad. The LEF pin of a net is the piece of every such strap
under each of its bump sites.

The bump sites in the block frame are given below (``flow/bumps.tcl``). The
core sites lie on a 50 um grid per net, VSS offset from VDD by half a pitch in
both directions.

====== ================================================================= =====
Net    Bump sites (um)                                                   Sites
====== ================================================================= =====
VDD    x = 25 + 50i, y = 25 + 50j, for i = 0 to 6 and j = 0 to 4         35
VSS    x = 50 + 50i, y = 50 + 50j, for i = 0 to 6 and j = 0 to 4         35
VDDPLL centre of the middle VDDPLL M9 strap over the PLL                 1
VSSPLL centre of the middle VSSPLL M9 strap over the PLL                 1
====== ================================================================= =====

The VDD site at (25, 25) um lies over the PLL, where the core straps stop at
the keep-out. Of the 35 sites of each net, 34 VDD sites and all 35 VSS sites
therefore feed the core grid (Specification, section 7.1). The PLL has a grid
of its own, with M9 straps of 1.6 um at 5.376 um per net and M8 straps of
0.96 um at 3.072 um per net (Specification, section 7.3).

The two PLL bumps, centred on the PLL straps as the flow places them, are
3.1 um apart, and their 16 um pads overlap. Sites on the chip's bump grid for
VDDPLL and VSSPLL, with the PLL straps carried to them, are an open finding
(Plan Review, DR-19). Until it is closed, the PLL bump sites of the LEF cannot
be built as drawn.

The supply currents are given below, taken at TT from the measured power of run
r08 (112.1 mW) with every memory active (Specification, section 7.1). A core
bump carries 4.5 mA on average on the same basis.

======================== ================= =================== ==============
Load                     Power, r08 (mW)   Current, r08 (mA)   Nets
======================== ================= =================== ==============
Logic and memories       107.1             153.0               VDD, VSS
PLL                      5.0               7.1                 VDDPLL, VSSPLL
======================== ================= =================== ==============

5.2 IR-drop budget
------------------

The block's share of the chip's static IR-drop budget is 2% of the supply on
each of its four nets, 14 mV at 0.70 V, from the bump to the cells and memory
pins inside the block (Specification, section 7.1). The drop in the chip up
to the bumps must be budgeted on top of it. The ``ir`` check of sign-off feeds
each net at the bump sites of section 5.1.

The measured drop of each net is given below.

====== ====== ============================== ============
Net    Limit  Sign-off ``ir``                State
====== ====== ============================== ============
VDD    2%     1.84%, 12.9 mV (run r14)       met
VSS    2%     1.81%, 12.7 mV (run r14)       met
VDDPLL 2%     0.76%, 5.3 mV (run r14)        met
VSSPLL 2%     0.80%, 5.6 mV (run r14)        met
====== ====== ============================== ============

In run r14 the worst VDD point is a channel-store memory's supply pin and the
worst VSS point a BUFx24 of the clock tree's fourth level, in an 11 um channel
between the south memories; no cell reads over 14 mV, and the median cell
reads 1.1 mV (Run r14 record, section 4). The margin to the block's 2% is
1.1 mV on VDD and 1.3 mV on VSS, so the chip's budget should count the
block's full 2%.

6 Clocks
========

The clock ports are listed below with their SDC names (Specification,
section 4.1, Interface, section 2.1).

============== ============ ========================== ========= ==========================================
Port           SDC clock    Period                     Modes     Reaches
============== ============ ========================== ========= ==========================================
ref_clk        ref_clk      8.138 ns (122.88 MHz)      func,     PLL reference pin only
                                                       shift
apb_pclk       apb_clk      10 ns (100 MHz)            func      register file, APB side of the copy
test_clk       test_clk     10 ns (100 MHz)            shift     every register
core_clk_out   core_clk_out 1.25 ns (800 MHz) in func  func,     interface registers of the demodulator
               (output)     or test_clk in shift       shift     and the report buffer
============== ============ ========================== ========= ==========================================

6.1 Core clock and core_clk_out
-------------------------------

The PLL makes the core clock from ``ref_clk`` with a reference divider of 96
and a feedback divider of 625, and locks within 20 us of its enable (Interface,
sections 2.2 and 5.2). The core clock passes the test multiplexer beside the
PLL, a trunk of four inverters and a tree of four BUFx24 levels to the leaf
drivers. ``core_clk_out`` leaves through its own BUFx12f beside the second trunk
stage, before the tree (Specification, section 6.1). Both SDC files define it as
a generated clock at the port, of the PLL output in the functional mode and of
``test_clk`` in shift. ``core_clk_out`` is undefined unless the PLL is enabled
and locked.

The OFDM demodulator and the report buffer must clock the registers that face
``re_*`` and ``res_*`` from ``core_clk_out``. The clock tree of the chip must
balance those registers to the mean arrival of the core clock at the block's own
registers, because the port budgets of section 7 count from that arrival. The
timing models of section 1 hold the offset between the edge at ``core_clk_out``
and the block's registers in their arcs.

The targets of the core clock tree, from the PLL output pin to every register,
are given below with the figures of the release run r14 on its routed,
extracted layout (``check-clocks``; Specification, section 6.2, Plan Review,
section 2).

============================ ============ ============== ============== ==============
Figure                       Limit        Run r14, SS    Run r14, TT    Run r14, FF
============================ ============ ============== ============== ==============
Insertion, latest register   350 ps       369.0 ps       304.9 ps       273.6 ps
Skew                         80 ps        66.4 ps        61.1 ps        60.1 ps
Register clock-pin slew      60 ps at TT                 54.8 ps
============================ ============ ============== ============== ==============

At SS the earliest register of run r14 sees the edge 302.6 ps after the PLL
pin, and the memories' clock pins at most 345.5 ps after it (Run r14 record,
section 5). The insertion at SS is over its target, an open finding (Plan
Review, DR-14).

6.2 Reference clock
-------------------

``ref_clk`` reaches the PLL reference pin through buffers only, and must
arrive there with a transition under 25 ps (Specification, section 6.1). Run
r14 meets this with two BUFx6f and 9.3 ps at SS (README, Targets and results).
The reference keeps running in shift mode.

6.3 APB clock
-------------

``apb_pclk`` is asynchronous to the core clock. Inside the block it reaches the
APB registers through one level of four BUFx12f and the leaf drivers
(Specification, section 6.1). The chip propagates it into the block as section
1 describes.

6.4 Test clock
--------------

With ``test_mode`` high, ``test_clk`` replaces both the core clock and
``apb_pclk`` at every register, and ``core_clk_out`` carries ``test_clk``
(Interface, section 2.2). Section 9 gives the shift mode.

7 Port budgets
==============

Each neighbour must meet the port budgets below, which the block constraints
set and sign-off holds (``constraints/func.sdc``, ``constraints/shift.sdc``,
Specification, section 8). Every delay counts from the mean arrival of its
clock at the block's registers. For an input, the maximum is the latest and the
minimum the earliest time after that edge at which data from the neighbour
may reach the pin. For an output, the maximum is the time that the neighbour may
take from the pin to its capturing register, setup included, and a minimum of
0 means that the path in the neighbour from the pin must cover its hold time.

============= ===================================================== ==== ========= ======== ========
Interface     Ports                                                 Dir  Clock     Max (ns) Min (ns)
============= ===================================================== ==== ========= ======== ========
RE stream     ``re_tvalid``, ``re_tdata``, ``re_tuser``,            in   core_clk  0.50     0
              ``re_tlast``
RE stream     ``re_tready``                                         out  core_clk  0.50     0
Result stream ``res_tready``                                        in   core_clk  0.65     0
Result stream ``res_tvalid``, ``res_tdata``, ``res_tlast``          out  core_clk  0.65     0
APB           ``apb_psel``, ``apb_penable``, ``apb_pwrite``,        in   apb_clk   4.5      0
              ``apb_paddr``, ``apb_pwdata``
APB           ``apb_prdata``, ``apb_pready``, ``apb_pslverr``       out  apb_clk   4.5      0
Scan shift    every data input, ``scan_in`` included                in   test_clk  4.0      0
Scan shift    every data output, ``scan_out`` included              out  test_clk  4.0      0
============= ===================================================== ==== ========= ======== ========

Inside the block, sign-off adds 40 ps of setup and 10 ps of hold uncertainty to
every clock, and derates cells and nets by 5% and the memories by 10%. It drives
every input with a BUFx4_ASAP7_75t_R and loads every output with 5 fF
(``constraints/func.sdc``). The timing models are written without the driving
cell, and the drivers and loads of the chip apply at the ports.

``test_mode`` and ``scan_en`` are constant in both sign-off modes, and
``scan_in`` is held low in the functional mode. None of them has a functional
budget, and neither have the resets (section 8).

8 Resets
========

The block has two reset inputs, both active low. Each is asserted
asynchronously and released inside the block through a synchronizer on its
clock. The chip may therefore assert and release them at any time. The minimum
assertion lengths and the effect of each reset are given below (Specification,
section 4.2, Interface, section 5.1).

=========== ============ ==================================== ========================================
Reset       Minimum      Release inside the block             Effect
=========== ============ ==================================== ========================================
rst_n       100 ns       APB registers through a two-stage    PLL disabled at once, every APB register
                         synchronizer on apb_clk, the core    (PLL_CONTROL too) to its reset value,
                         16 core cycles after PLL lock        core held in reset until the PLL is
                                                              enabled again and locked
apb_presetn 20 ns (two   two-stage synchronizer on apb_clk    APB registers except PLL_CONTROL to their
            apb_pclk                                          reset values, APB side of the
            cycles)                                           configuration copy restarted, core keeps
                                                              running
PLL lock    none         the core 16 core cycles after lock   core held in reset while the PLL is
                         is seen                              unlocked or disabled
=========== ============ ==================================== ========================================

After ``rst_n`` the PLL runs only once software sets PLL_CONTROL.ENABLE. The
core then leaves reset, loads the committed configuration and only then raises
``re_tready`` (Interface, section 5.1). While the core is in reset,
``re_tready`` and ``res_tvalid`` are forced low asynchronously, so the
demodulator and the report buffer see no transfer even while ``core_clk_out``
is stopped. The first record after a core reset carries the restart flag
(Interface, section 2.5).

The functional constraints bound the paths from ``rst_n`` and ``apb_presetn``
inside the block to one core period (1.25 ns) with no hold check, because they
reach only the clears of the reset synchronizers (``constraints/func.sdc``). In
scan shift the test procedure holds both resets released, at 1.

9 Scan
======

Full scan is stitched into 64 chains between ``scan_in[63:0]`` and
``scan_out[63:0]`` (Specification, section 4.3). The test ports and their values
in the two sign-off modes are given below. Capture is not a sign-off mode.

=================== ======================================================= ========== ==========
Port                Function                                                func       shift
=================== ======================================================= ========== ==========
test_mode           selects test_clk at both clock multiplexers             0          1
scan_en             scan shift enable and test enable of every clock gate   0          1
scan_in[63:0]       chain inputs                                            0          shift data
scan_out[63:0]      chain outputs, each ANDed with scan_en                  0          shift data
test_clk            shift clock (section 6)                                 unused     clock
rst_n, apb_presetn  resets (section 8)                                      async      1
=================== ======================================================= ========== ==========

A chain holds at most 500 flops (Specification, section 4.3).
``flow/stitch.tcl`` gives every chain the same number of flops, the total
divided by 64 and rounded up, and leaves the remainder in the last chain. Run
r14 has 29,311 scan flops in 64 chains of 457 and 458 links, with 11 lockup
latches, and ``check-scan`` shifts every chain through on the final netlist
(Run r14 record, section 5).

Each chain holds its APB-tree flops first and its core flops after them. Where a
chain passes from one tree to the other, a lockup latch (DLLx1) clocked from the
last APB flop drives the first core flop, and it adds no shift cycle. Every scan
flop has only a QN output, so every stage inverts and a chain of odd length
inverts its data. ``flow/stitch.tcl`` writes the order of every chain, with its
lockup latch, to ``scan_chains.txt`` in the build folder of the flow, which is
not one of the views of section 1.

Shift runs on ``test_clk``, with both resets held released and the port budgets
of section 7. ``test_clk`` reaches the core registers through the core tree and
the APB registers through the APB tree, and delay cells on the test input of
the APB multiplexer balance the APB tree to the core tree (Specification,
section 6.1); since commit 01557b7 the middle of the APB tree's arrivals is
set to the middle of the core tree's, with an allowance for the routed
chain's wires. The timing ECO sets that chain on the extracted
wires: in run r14 two HB4xp67 and one HB1xp67 give 198.5 ps against a gap of
198.4 ps between the trees' mean arrivals at SS. On its extracted layout, run
r14 reads a shift skew of 66.4 ps at SS, 74.4 ps at TT and 97.7 ps at FF; the
RVT delay cells shrink more than the trees at FF, so the APB tree arrives
early there, over the 80 ps target (Plan Review, DR-18). Sign-off's shift
timing passes at SS, TT and FF (Run r14 record, section 4). The later run r15
(commit 459903b, not a release) sizes the chain on both corners with SLVT
delay cells and reads 74.5 ps at SS, 61.1 ps at TT and 60.2 ps at FF, with
shift insertion at SS rising from 385.8 to 392.4 ps (Run r15 record,
section 4); a chip built on release 1.0's views has r14's figures.
