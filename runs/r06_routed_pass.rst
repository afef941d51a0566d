.. ==================================================================
.. r06_routed_pass.rst
.. Frozen RTL through detailed routing, the ECO and sign-off
.. ==================================================================

======================================
Run r06: first routed pass
======================================

1 Run
=====

Run r06 took the placed database of run r05 (frozen RTL of commit c68834b,
placement of the flow of commit 027f0ac, unchanged since) through the clock
stage of commit 9300a37 and the later stages of commit 4248588: the clock tree
with ICGx3 SLVT gates and memory leaf buffers on the tap, repair at both
corners, global routing, and detailed routing on twelve threads. Detailed
routing ran for 2 h 40 min and was stopped in its fourth pass, when the
markers had stopped falling (section 4); the cause was in the power grid,
and commit 9b8fb37 changes it. So this run made no routed database, GDS or
sign-off run either. The figures below are the flow's own reports unless a
line names another tool.

2 Clock tree
============

``check_clocks`` on the repaired tree database (``6_cts.odb``, placement
estimates) read:

============ ============ ============ ============ ===================
Mode, corner Flop insert. Flop skew    Memory ins.  Worst clock slew
============ ============ ============ ============ ===================
func, SS     562.0 ps     92.8 ps      540.5 ps     234.9 ps
func, FF     397.8 ps     78.2 ps      362.0 ps     243.3 ps
shift, SS    679.7 ps     398.7 ps     623.2 ps     234.9 ps
============ ============ ============ ============ ===================

The func figures equal those of the same tree measured before repair on r05's
placement (r05's record, section 3). The targets, 350 ps and 80 ps, are missed at SS; skew meets 80 ps at FF.
The worst clock slew is at the input of ``clkbuf_leaf_39`` below the clock
gate ``u_despreader.u_gate_wr``, whose gated net runs to a leaf buffer far
from it. In shift mode the APB registers arrive first (281.0 ps at
``apb_pslverr_reg`` against 679.7 ps), which the ECO stage now balances
(section 5).

3 Repair and global routing
===========================

The scan inputs short of hold took 16,488 delay cells (14,664 inputs below the
10 ps margin; r05: 18,533), and hold repair then 11,083 buffers for the 5,230
endpoints left (r05: 9,299 for 7,056). After the tree and repair, setup read
-10.6 ps at SS and hold +9.0 ps at FF, with 188,777 cells and 3.3% SLVT.
Global routing ended with no overflow and 19.9% of the resources used (M7
3.1%), with setup repair on its estimates:

::

   setup_wns_slow_ps        0.3
   hold_wns_slow_ps         -9.3
   hold_wns_fast_ps         -24.2
   hold_tns_ps              -487.0
   cells                    189132
   slvt_pct                 4.0

Its electrical report lists 43 slew misses (worst 365 ps against Liberty's
320 ps) left to the repair of the ECO stage on extracted wires.

4 Detailed routing
==================

4.1 Memory
----------

Detailed routing keeps a batch of up to 1,024 router workers in memory at
once, each with its own routing grid for about 8 by 8 um (the router's
``BATCHSIZE``; 6,072 workers of seven 0.57 um global-routing cells on this
die, a quarter of them in each pass of its checkerboard). That is what grew
to 49 GB in run r05, and it does not fall with fewer threads. A probe on r05's
database with jemalloc in place of the C library's allocator read the same
24 GB at 10% of the first pass, so the memory is in use, not fragmented. This
run had 40 GB of swap beside the machine's 47 GB, and the Makefile now stops
the route and ECO stages at once on a machine with less than 64 GB of memory
and swap.

::

   [INFO DRT-0199]   Number of violations = 118097.
   [INFO DRT-0267] cpu time = 08:10:40, elapsed time = 00:44:15, memory = 44528.21 (MB), peak = 47769.54 (MB)
   Total wire length = 1344946 um.

Pin access took 7 min 23 s. The first pass peaked at 47.8 GB, of which up to
19 GB went to swap, with the router at 1,170% of CPU, so the swap cost little
time.

4.2 Markers
-----------

The markers after each pass were:

====== ========= ============== ========== ============ ==========
Pass   Time      Markers        M3 shorts  M2 shorts    M2 EOL
                                                        keep-out
====== ========= ============== ========== ============ ==========
0      44 min    118,097        31,669     6,488        17,439
1      59 min    40,003         26,761     587          3,372
2      45 min    37,786         26,321     460          3,105
3      stopped   32,975 at 20%
====== ========= ============== ========== ============ ==========

Every other kind fell by a factor of five to forty from the first pass to the
third, and the M3 shorts by a sixth: something fixed on M3 was in the way.
The router's report is written only at the eighth pass, so the shapes of
the power grid were read instead (``4_pdn.odb``). Each rail meets each
1.6 um M9 strap of its net in a stack of vias from M2 to M9, 16,176 stacks in
all, and pdngen filled the whole crossing with cuts:

::

   VDD M3 1.566x0.028 VIA23_1_44_36_36 : 7990
   VDD M3 1.588x0.034 VIA34_1_31_58_52 : 7990
   VDD M4 1.554x0.024 VIA45_1_27_58_58 : 9004

So every 0.54 um along each strap, M3 carries a horizontal bar across the
strap's width: a vertical M3 wire cannot run anywhere under a strap, which
is 21% of the core's width (two 1.6 um straps in every 15 um), while a
fifth of the standard cells sit there with their pins. M5 and M7 have the
same bars. Global routing had taken the lost tracks off M3 (19.1% of it),
but the pins under the straps still had to be reached.

Commit 9b8fb37 limits each via in those stacks to four cuts across
(``add_pdn_connect -max_columns``, ``STACK_COLUMNS``); the bars are then 0.126
to 0.184 um wide and block four or five tracks of each vertical layer in the
middle of a strap. At the specification's first power estimate (at most
90 mW of logic and 53.5 mW of macros, about 0.21 A at 0.7 V) each of the
8,000 stacks of a net carries under 26 uA, through four cuts on each of seven
via layers in place of 27 to 44; whether the drop stays within 2% is for the
sign-off's IR analysis to show (review finding DR-13). The run was stopped
in its fourth pass, 2 h 40 min in, since at its rate it could not end within
the session, and the next run starts again from the power grid. Run r07
did so, and its M3 shorts after the first pass fell from 31,669 to 2,743
(its record).
