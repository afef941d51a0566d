.. ==================================================================
.. r13_release.rst
.. Release run from a fresh clone
.. ==================================================================

=====================================================================
Run r13: the release run from a fresh clone
=====================================================================

1 Run
=====

Run r13 is ``make THREADS=14 signoff`` and then ``make THREADS=14 views`` in a
fresh clone of commit e155f94, with an empty HOME, on the frozen RTL of commit
c68834b. Every stage ran from synthesis, on fourteen threads; nothing was taken
from an earlier build. ``make signoff`` runs every stage, then the whole
``signoff run signoff/pinedale_csi.toml --record -j 14`` and the project's
checks. The run started at 12:12 UTC.

It differs from run r11 (``runs/r11_rebuild.rst``) in three things, each from
a miss of r11's sign-off or of its clock check:

- the threshold swap chooses its swaps in one session and applies them to a
  fresh read of the routed ECO database, because extraction strips the
  router's patches from every wire of the session's database (commit c570ec8;
  r11 record, section 7);
- a tree buffer takes a quiet spot only within 12 um of its loads' centre, and
  otherwise r10's column midway between straps on its own row (commits
  2d9c643, 18577b2 and 9be400e; r11 record, section 6);
- each memory's clock buffer stands midway between a VDD and a VSS strap that
  both cross its channel's row segment, two rows apart where two memories
  share a channel (commit f2a11b2, section 2).

Run r12 (flow of commit 18577b2, on r11's placement) reached global routing
only; its clock stage was started again on the flow of f2a11b2 and stopped
after two minutes, when the release run took its place.

The stage times and peak memory are given below.

============ ======== ======== ============
Stage        Threads  Time (s) Peak (MB)
============ ======== ======== ============
1_synth      14       198      1,096
2_scan       14       10       539
3_floorplan  14       14       611
4_pdn        14       220      1,234
4_pdn_grid   14       74       n/a
5_place      14       265      1,775
6_1_tree     14       29       1,410
6_2_shift    14       315      3,239
6_3_repair   14       533      3,760
7_grt        14       678      5,038
8_route      14       2,897    26,245
8_eco_shift  14       335      6,260
8_eco        14       443      6,167
8_eco_route  14       3,162    26,587
8_eco_vt     14       342      4,603
9_final      14       452      7,136
9_gds        14       42       2,015
============ ======== ======== ============

The power grid stage and synthesis ran beside a local CI run of the same
commit (23 minutes, passed), and the placement's timing reports (36 s and
31 s) are not in the table. From synthesis to GDS took 2 h 52 min.

2 Memory clock buffers
======================

Run r11's worst VDD drop, 16.1 mV (2.30%), was the BUFx12f that clocks the
channel-store macro u_chstore.g_antenna[1].g_bank[0] from (225.6, 261.1) um.
The memories' clock pins lie at their top corners, so that buffer stood in the
top row of the 11 um channel between two north macros, against the macro's
halo. The channel's row segment runs from 215.244 to 226.206 um and is crossed
by one VDD strap (215.664 um) and one VSS strap (223.152 um): the buffer's VDD
rail was fed from one side, 10 um away. The next memory buffers read 12.1 to
12.5 mV, against 1.1 mV for the median cell.

The clock stage now puts each memory's clock buffer midway between a VDD and
a VSS strap that both cross the row segment of its pin, at the pair nearest
the pin, so that each rail has a stack of its net 3.7 um away. Where two
memories share a channel, the second buffer goes two rows down, onto rails of
its own (flow/cts.tcl, memory_spot). The stage's log gives each position:

::

   cts: clk_core_memory_2 at (218.922, 260.550) um, clock pin at (213.214, 260.700) um
   cts: clk_core_memory_3 at (218.922, 260.010) um, clock pin at (228.270, 260.700) um
   cts: clk_core 519 leaf buffers for 5970 registers, 17 memories, 4 of their buffers off a strap pair's column
   cts: core tree of 170 buffers over 2542 leaf drivers, 22 beyond 12 um of a quiet spot

The four left on their pins' x are the south macros' buffers at y = 85.7 um,
whose row segment holds no strap pair. On the placement of this run, at the
tree stage (placement wires, SS), the memory clock pins read 372.3 to 393.1 ps,
inside the flops' 343.5 to 418.7 ps.

3 Stages
========

Placement read setup -7.6 ps (TNS -118.1 ps) with ideal clocks, hold +34.1 ps,
25,596 um2 of cells and 54.0% utilization, as r10 and r11 did. The clock stage
ended at setup -0.4 ps SS and hold -2.5 ps FF, and global routing at setup
+0.1 ps SS and hold -6.6 ps FF with the flow's extra 30 ps of hold uncertainty
at the memories, with no overflow (18.07% of resources, 1,621,463 um).

Detailed routing ended clean after its ninth pass (52,962, 7,106, 4,754, 232,
88, 15, 9, 9 and 0 markers) in 48 minutes at 26.2 GB.

The timing ECO's shift step took the test clock's chain out and built it again
on the extracted wires:

::

   test_clock_balance: core tree 28869 flops, mean arrival 340.7 ps; APB tree 491 flops, 142.7 ps; gap 198.0 ps
   test_clock_balance: HB4xp67_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 1, 198.4 ps of delay against a gap of 198.0 ps
   scan_hold: 1539 scan inputs below 10 ps, 1539 hold cells inserted
   [INFO RSZ-0032] Inserted 1846 hold buffers.

At its start the functional step read setup -4.2 ps SS (TNS -7.2 ps) and hold
-11.9 ps FF; it changed 3,487 cells and buffered no port. Its routing removed
the wires of all 178,397 routed nets, kept their guides, and ended clean after
its ninth pass (53,521, 7,596, 4,870, 281, 96, 54, 8, 8 and 0 markers) in
53 minutes at 26.6 GB.

The threshold swap read the rerouted database at setup -7.2 ps SS, swapped 76
cells on six endpoints to SLVT and took none back:

::

   eco_vt: setup WNS -7.2 ps at the start, margin 5.0 ps
   eco_vt: round 1, 6 endpoints under 5.0 ps, 76 cells swapped, setup WNS 8.6 ps
   eco_vt: func hold WNS 6.9 ps, 0 swaps taken back
   eco_vt_apply: 76 cells swapped

The final stage's extracted timing is given below.

::

   setup_wns_slow_ps        8.6
   hold_wns_slow_ps         28.1
   setup_wns_fast_ps        227.0
   hold_wns_fast_ps         6.9
   setup_tns_ps             0.0
   hold_tns_ps              0.0
   cells                    182037
   cell_area_um2            27850.7
   slvt_pct                 2.8
