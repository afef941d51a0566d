.. ==================================================================
.. r10_closure.rst
.. Rebuild with the grid redrawn and registers kept
.. ==================================================================

=============================================
Run r10: grid redrawn, every register kept
=============================================

1 Run
=====

Run r10 rebuilt the frozen RTL of commit c68834b from synthesis to GDS with the
flow of commit b5c11a7, on eight threads, and routed once. It changed five
things against run r09, each from a miss of r09's sign-off:

- synthesis keeps every RTL register as a flop of its own (section 2);
- the M9 widening is replaced by separate side straps, and the M8 straps' V8
  arrays stand only where no stack cut does (section 3);
- every clock tree buffer stands midway between a VDD and a VSS strap
  (section 4);
- the scan inputs fed by scan_in ports take a hold margin of 120 ps, the
  memories' clock pins a flow-only uncertainty of 80 ps for setup and 40 ps
  for hold, and repair_design a slew margin of 20% (section 5);
- the final stage takes the routed database (FINAL_SOURCE = 8_route).

The stage times and peak memory are given below.

============ ======== ============
Stage        Time (s) Peak (MB)
============ ======== ============
1_synth      141      1,105
4_pdn        179      1,233
5_place      238      1,772
6_1_tree     18       1,351
6_2_shift    257      3,240
6_3_repair   455      3,422
7_grt        588      5,031
8_route      3,841    24,816
9_final      334      7,079
9_gds        32       2,004
============ ======== ============

Detailed routing ended clean after its sixth pass (52,313, 6,894, 4,647, 114,
20, 1, 1 and 0 markers) with 1,855,978 vias, at a peak of 24.8 GB. Global
routing had no overflow (18.1% of resources, 1,619,022 um).

2 Register names and the rtl check
==================================

Run r09's rtl check found 14,759 of 28,895 registers whose next states differed
from the RTL, and 570 RTL registers without a partner. Its points list showed
the partnerless registers: among them the local reset stage of every unit
(``u_report.rst_q``, ``u_rank.rst_q``, ``u_descrambler.rst_q`` and others),
which all sample the same reset and which synthesis had merged into one flop,
and pipeline registers equal to another, such as ``u_detector.in_valid``.
Each register whose next state read a merged register then had no match.

``flow/synth.tcl`` now sets ``keep`` on every flop after ``proc``, so that no
register is merged or removed. Synthesis gives 147,162 cells and 29,349 flops
(r09: 146,399 and 28,948). The rtl check was run alone on the scan netlist of
this synthesis before the layout was built:

::

   PASS  rtl          7 of 7 items passed, 1689 s
           note: not a full proof: 676 of 92384 compare points rest on 20000 random cycles

3 Power grid
============

Run r09's M9 straps were widened to 6.4 um in one shape (M9.W.5, 47 markers),
the widenings of the two nets overlapped and shorted VDD to VSS (lvs and
routing), and the V8 arrays of the M8 straps were placed beside stack cuts
that stood off the strap's centre line (V8.S.1-2, 418, and V8.W.1, 632). The
M8 cover that LVS named lay on the shorted net and was not itself the cause.

``flow/pdn.tcl`` now draws a side strap of at most 1.44 um on either hand of
each core strap, 1.0 um away (M9.S.8 asks 1 um beside edges over 1 um), clipped
against every other M9 shape with the same spacing, and places a V8 array at an
M8 crossing only where no V8 cut stands within 0.1 um. The grid alone, streamed
with the memories and the PLL and no standard cells, was checked by sign-off's
drc in two window draws before the flow went on:

::

   PASS  drc          3 of 3 items passed, 401 s
           note: the deck ran on 206 of the die's 1026 windows; --seed draws others

The grid has 92 side straps and 12,396 M8-M9 arrays (r09: 100 widenings and
13,131 arrays).

4 Clock tree buffers and the drop
=================================

Run r09's worst static drop on both nets lay at a level-4 tree buffer:

::

   fail drop/VDD: 2.0859 % (at most 2), 14.6 mV at clk_core_1_0_0_1 (212.814, 53.19)

The drop map of sign-off's voltage file read 0.6 mV at the median cell and
3.7 mV at the 99th percentile, with spots of 10 to 15 mV at tree buffers only.
A buffer draws about 50 uA (35 uW at TT), almost all of it the charge of its
load, so a smaller cell would not lower it. The clock stage now puts each tree
buffer midway between a VDD and a VSS strap, where the longer of its two rail
paths is shortest (2.81 um equivalent against 3.75 um under a strap). The
position of r09's worst buffer was not measured before this change was made;
section 8 shows that it already stood there. The cost is up to 3.75 um of extra
wire per level; the insertion at SS rose from 363.2 ps to 378.4 ps (section 6).

5 Flow margins
==============

The scan inputs behind scan_in ports are checked against the test clock's mean
arrival, and run r09 missed hold there by 72 ps at SS at every chain that starts
on the APB tree. The shift stage now gives those 64 pins a margin of 120 ps
(354 hold cells). The setup misses of r09 were long wires to the TRS memories'
write data, 55 ps worse after extraction than at global routing; the hold
misses were at memory inputs at FF. The flow's repair stages now read a clock
uncertainty of 80 ps (setup) and 40 ps (hold) at each memory clock pin, in
place of the SDC's 40 ps and 10 ps, and sign-off reads the SDC alone.

6 Results
=========

The flow's extracted timing of the routed database, at the ECO's start (which
leaves the lockup latches' functional paths out, as sign-off does):

::

   setup_wns_slow_ps        0.0
   hold_wns_fast_ps         -14.5     u_chstore.out_data[307]_reg to u_despreader.back[223]_reg
   hold_tns_ps              -91.0

``check-clocks`` on the routed SPEF:

::

   FAIL func slow flops insertion 378.4 ps at u_chstore.g_antenna[2].g_bank[0].capture[63]_reg/CLK, limit 350 ps
   PASS func slow flops skew 76.3 ps
   PASS func typical register clock pin slew worst 55.8 ps, 0 of 28869 pins over 60 ps
   FAIL shift slow flops skew 102.7 ps, limit 80 ps

``check-scan`` passes on 64 chains of 457 and 458 links (29,311 flops, 11
lockup latches); ``check-reset`` passes; ``check-layout`` passes every item
but the trunk's 0.160 um M6 width (SLVT 2.7%, utilization 56.4%).

7 Timing ECO with the whole block routed again
==============================================

The timing ECO ran on a copy of the routed database. Its shift step measured
the test-clock trees on the extracted wires: the APB tree's mean arrival was
412.7 ps against the core tree's 343.6 ps at SS, so the three delay cells set
at the clock stage on estimates are 69 ps too long, and the balance step, which
can only add cells, added none. It then put 1,721 hold cells ahead of scan
inputs and 1,026 hold buffers on shift paths. The functional step read setup
0.0 ps at SS and hold -14.5 ps at FF, buffered the 2 slew violations and added
118 hold buffers (2,865 cells new, resized or moved).

Its routing ran with ECO_ROUTE = all: every signal wire of the 178,597 routed
nets was removed and every guide kept. The router then followed the same
course as the first routing and ended clean:

::

   eco_route: wires of all 178597 routed nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 52291.
   [INFO DRT-0199]   Number of violations = 6890.
   [INFO DRT-0199]   Number of violations = 4577.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   8_eco_route 5169 s, peak 24551 MB

It took 86 minutes on six threads beside the sign-off run, against 64 minutes
for the first routing on eight. Runs r08 and r09 had routed only the changed
nets beside the old wires and stalled past a million markers; that mode was not
run again, so its cause is still not known.

The final stage then read setup +1.3 ps at SS and hold +6.6 ps at FF on the
extracted wires. Sign-off ran on the ECO's database for some checks only
(``--only``, constraints of commit d27c462), so it is no sign-off of that
database:

::

   PASS  slack        42 of 42 items passed, 2616 s
   FAIL  electrical   11 of 13 items passed, 2614 s
           fail slew/func/SS: 1 pins over; worst _132876_/Y 0.3877 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 807 s

An earlier partial run on the same database, stopped when the constraints
changed, had passed ``equiv`` (279 s) and ``drc`` (1,264 s). The slew miss is
the INVx3 that drives the apb_prdata[14] port from about 200 um away; the
ECO's repair_design saw it and left it over the limit. The final stage now
takes the ECO's database (FINAL_SOURCE = 8_eco).

8 Sign-off
==========

The whole ``signoff run --record`` ran on the routed database of the flow (not
the ECO's), with the constraints of commit b5c11a7:

::

   SIGNOFF FAIL pinedale_csi (not signed off): 20 passed; failed: rtl, routing, drc,
   lvs, exceptions, record; open: ir, slack, electrical

rtl, routing, drc, lvs and record failed only on their pending rows of run r09,
with nothing failing under them, and the rows are removed. exceptions failed on
the maximum delay from the lockup latches, which matched no path, while slack
timed their hold from apb_clk to core_clk at -101 ps; commit e7a7e74 makes
those paths false in the functional mode. The open checks read:

::

   fail setup/func/SS: -0.000208 ns, u_trs.seq_bank_copy[2]_reg/QN to u_trs.g_bank[4].u_ram.u_macro/wd_in[0]; 1 of 63629 endpoints
   fail hold/func/FF: -0.09282 ns, scan_lockup_10/Q to u_cfg_sync.u_count_record.count_q[2]_reg/SI; 36 of 63200 endpoints
   fail hold/shift/SS: -0.034247 ns, u_cfg_sync.snapshot_q[47]_reg/QN to u_cfg_sync.status_q[47]_reg/D; 47 of 63674 endpoints
   fail hold/shift/FF: -0.018986 ns, u_cfg_sync.sack_q_reg/QN to u_cfg_sync.u_sync_sack.capture_stage_reg/D; 160 of 63674 endpoints
   fail slew/func/SS: 2 pins over; worst _132872_/Y 0.3556 ns (at most 0.32)
   fail drop/VDD: 2.538 % (at most 2), 17.8 mV at clk_core_1_0_0_1 (212.814, 53.19)
   fail drop/VSS: 2.8234 % (at most 2), 19.8 mV at clk_core_1_1_0_0 (294.3, 21.6)

The drop rose against run r09 (2.09% and 2.02%). The median cell now reads
1.1 mV (r09: 0.6 mV), the share of the narrower M9: 4.48 um of M9 per strap
and net against r09's 6.4 um, which broke the deck. The worst buffer stood at
the same place as in run r09, and the buffers' spots read 10 to 20 mV.

The voltage file traces the cause. Along the VDD rail of clk_core_1_0_0_1 the
drop rises evenly from 5.8 mV at the stack at x = 200.7 um to 17.8 mV at the
buffer (about 1 mV/um), while the rows above and below read 4 to 5 mV. The
row segment ends at x = 213.7 um, at a memory's halo, so the next stack of the
net is beyond the rail's end and the buffer draws its whole current from one
side, 12 um away. The VSS miss is the same case: clk_core_1_1_0_0 stands in an
11 um row segment between two memories (x = 285.0 to 296.0 um), and its VSS
rail rises from 9.1 mV to 19.7 mV towards it. The move of section 4 put the
buffers midway between two straps, but not between two stacks on their own
row segment.

The figures before and after are given below.

==================================== ====================== ======================
Check                                r09                    r10
==================================== ====================== ======================
rtl                                  14,759 registers       pass
drc                                  M9.W.5 and V8 rules    pass
lvs, routing                         VDD-VSS short          pass
setup, func SS                       -57.1 ps, 6 endpoints  -0.2 ps, 1 endpoint
hold, func FF (register paths)       -17.9 ps, 73           -14.5 ps, 25
hold, shift SS                       -71.7 ps, 96           -34.2 ps, 47
slew over 320 ps at SS               186 pins               2 pins
IR drop VDD, VSS                     2.09%, 2.02%           2.54%, 2.82%
insertion, func SS                   363.2 ps               378.4 ps
shift skew, SS                       90.0 ps                102.7 ps
==================================== ====================== ======================

9 Next run
==========

Each tree buffer is to stand midway between a VDD and a VSS stack that both
lie on its own row segment, and out of the short segments between memories
and at the halos' edges, which section 8 shows to be the cause of both drop
misses. The APB tree's test-mode delay is to be
set after global routing, with cells removed as well as added. The output
ports' drivers are to stand by their ports. The ECO's database is to be signed
off whole.

10 Runs after the sign-off
==========================

Four shorter runs followed the sign-off, each on r10's databases.

The constraints were changed twice for the lockup latches. The false path of
commit e7a7e74 left their apb_clk-to-core_clk crossing unbounded, and CI's early
run on a fresh clone failed it:

::

   FAIL  constrained  18 of 19 items passed, 202 s
           fail crossings/func: apb_clk to core_clk: no bound on the paths to u_cfg_sync.active_q[315]_reg/SI, ...

Commit d27c462 bounds the paths at the scan inputs the latches reach
(``set_max_delay -to``) with no hold check there. The early run on r10's placed
database then read:

::

   PASS  constrained  19 of 19 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  sdc          22 of 22 items passed, 250 s

CI (``.ci/run``) passed on a fresh clone of d27c462 in 26 min 24 s, beside the
ECO's sign-off run. No whole sign-off has read these constraints yet, and the
ECO's partial run of exceptions, constrained and sdc on the routed database had
not ended when the session stopped.

The clock stage of commit 443aa08 was run alone on r10's placed database to
check where it puts the tree buffers. A buffer counts as fed from both sides on
a net when its row segment holds a strap of that net on either side of it:

============================ ========== ==========
Tree buffers (170)           r10        443aa08
============================ ========== ==========
Both nets, both sides        143        167
One net from one side        4          1
============================ ========== ==========

The drop of this placement was not analysed; it needs a rebuild and sign-off's
``ir``.

``make views`` and ``make check-views`` ran on the ECO's database
(build/eco_r10). ``check-lef`` passed every item (426 signal pins, 1,913
reserved tracks open, M1 to M7 obstructed, 218 supply pin shapes at the feed
points), and the model check compared 574 slacks at each corner with the flat
block, every arc type within 0.1 ps at SS, TT and FF (doc/integration.rst,
section 1). The views are not released, since the database is not signed off.
