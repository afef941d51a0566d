.. ==================================================================
.. r07_narrow_stacks.rst
.. The power grid's narrowed via stacks, through detailed routing
.. ==================================================================

======================================
Run r07: narrowed via stacks
======================================

1 Run
=====

Run r07 is run r06 with the power grid of commit 9b8fb37, whose rail-to-M9 via
stacks are four cuts across in place of the strap's full width (r06's record,
section 4). It started from the power grid stage of the frozen RTL's
floorplan and ran on fourteen threads, with 40 GB of swap beside the 47 GB of
memory.

2 Placement, tree and repair
============================

Placement gave the same figures as run r05 (WNS -11.1 ps, TNS -0.023 ns, hold
+33.8 ps, 155,705 cells, 53.8%), and the tree and its repair the same as run
r06 (setup -10.6 ps at SS, hold +9.0 ps at FF, 188,777 cells): neither reads
the grid's vias. ``make check-floorplan`` passed all items and ``signoff run
--early`` on the placed database passed its five checks (sdc 22 of 22).

3 Global routing
================

With the bars gone, global routing found 22% more M3 (3,361,694 tracks'
resources against 2,763,186), 17% more M5, and used 18.0% of all resources
(19.9% in r06), with no overflow and 1.62 m of wire (1.70 m):

::

   setup_wns_slow_ps        0.2
   hold_wns_fast_ps         -24.6
   hold_tns_ps              -141.2
   cells                    189096
   slvt_pct                 4.0

4 Detailed routing
==================

Pin access took 5 min 16 s. The first pass took 32 min (44 min in r06) and
peaked at 47.7 GB with swap:

::

   [INFO DRT-0199]   Number of violations = 57913.
   Short                0      3   6137    251   2743     28    662     33    127      3     22      4      4
   eolKeepOut           0      0  16770      0   2280      0   1596      0    165      0     57      0     15

So the M3 shorts fell from 31,669 to 2,743 after the first pass, and all
markers from 118,097 to 57,913; the rest are mostly M2 end-of-line keep-out,
rechecks and shorts, which fell fast in r06 too.

====== ========= ======== ========== ========== ============
Pass   Time      Markers  M3 shorts  M2 shorts  r06 markers
====== ========= ======== ========== ========== ============
0      32 min    57,913   2,743      6,137      118,097
1      37 min    7,538    762        344        40,003
====== ========= ======== ========== ========== ============

At the commit of this record the router was in its third pass; the later
passes, the ECO, the final stage and sign-off follow in this record when they
end.
