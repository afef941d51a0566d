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
2      23 min    5,478                          37,786
3      14 min    225
4      8 min     31
5, 6   5 min     5
7      5 min     0
====== ========= ======== ========== ========== ============

Detailed routing ended clean after eight passes, 2 h 11 min for the stage on
fourteen threads: 1.32 m of wire, 1,919,868 vias, and ``check_antennas``
found no violation (the kit has no antenna rules).

5 Final stage and project checks
================================

The final stage was run on the routed database itself (``FINAL_SOURCE =
8_route``), to reach sign-off before the ECO: fill, extraction and the
hand-off files in 208 s, the GDS in 31 s. Its own timing on the extracted
wires read setup +88.5 ps at SS and hold -79.5 ps at FF (TNS -77.3 ns), the
worst at the channel-store macros' data inputs, whose Liberty asks 50 ps of
hold and whose clock arrives up to 80 ps after the launching flops.

The project's checks on ``9_final.odb``:

::

   PASS SLVT 7472 of 189096 standard cells, 4.0%, limit 32%
   PASS utilization 0.573, cells 28666 um2 and macros 25210 um2 over a core of 94058 um2, limit 0.70
   PASS M7 reserved tracks: 1913 of 5738 tracks blocked, 0 missing, 0 stray, 0 signal and 0 power shapes on them
   PASS PLL keep-out of 6.0 um: 0 instances inside
   PASS PLL box: 0 signal shapes on M1 to M5 away from its pins
   PASS clock trunk: 5 nets, 0 M6 segments at 0.160 um or wider, 0 narrower; wire by layer: M3 2.5 um, M4 112.1 um, M5 129.1 um, M2 0.5 um
   FAIL func slow flops insertion 383.8 ps at u_detector.final_second[7]_reg/CLK, limit 350 ps
   FAIL func slow flops skew 117.1 ps, 266.7 ps at dsp_rd_data[226]_reg/CLK to 383.8 ps ..., limit 80 ps
   PASS func fast flops insertion 246.0 ps ..., limit 350 ps
   PASS func fast flops skew 78.2 ps ..., limit 80 ps
   FAIL shift slow flops skew 249.4 ps, 176.5 ps at apb_pslverr_reg/CLK to 425.9 ps ..., limit 80 ps
   PASS func slow reference slew 8.0 ps at u_clk_rst.u_pll/ref_clk, limit 25 ps
   scan_shift: PASS 64 chains, 28910 flops

The trunk was routed on M4 and M5 only, so its M6 rule was not used; the
plant of a default-width M6 trunk wire made the check fail. Correction
(run r08): the check's timing did not use the parasitics it extracted, nor
did the final stage's (the +88.5 ps and -79.5 ps above). With the extraction
read back from SPEF (commit 650b25c) the same database reads 539.3 ps of
insertion and 100.2 ps of skew at SS, 379.1 ps and 72.2 ps at FF, near the
tree stage's estimate; the fast corner misses insertion too.
The scan check first failed to build, since its cell models lacked the
ICGx3 gate of the clock stage; ``checks/scan_cells.v`` now has it.

6 ECO
=====

The shift-mode step put two HB4xp67 cells on the APB test clock (163.5 ps
against a 200.7 ps gap) and 79 scan hold cells. The functional repair then
found no setup miss and 6,041 hold misses (a view without parasitics, see
above; sign-off found 99) and inserted 8,105 buffers, which
took hold from -79.5 ps to +10.0 ps on the extracted wires, with 13,340 cells
new or moved and 12,769 nets unrouted. Its detailed routing then went wrong:
1,595,525 markers at 20% of its first pass, and the kernel's out-of-memory
killer ended it at 22 minutes (28.6 GB resident, with the sign-off run beside
it). Destroying the wires of every net on a moved cell left the router
too much half-connected wiring; the next attempt should keep the moved
cells' neighbours in place (detailed placement of the new cells only) and
route on fewer, whole nets.

7 Sign-off
==========

``signoff run signoff/pinedale_csi.toml -j 10 --record`` ran on the final
stage of the routed database from 08:59. When this record was written it
had judged 23 checks and was still in the rest (routing, macros, ir, clocks,
sdc, constrained, exceptions, goals, faults, record). Passed: lock, size,
bench, design, coverage, mutants, and, failing only because their pending
rows were still listed, structure (after [[allow]] entries for apb_pready
and apb_paddr[1:0], run again alone), antenna, placement, equiv, gatesim,
lvs, crossings, grid, parasitics, corners and power. Failed:

::

   drc: M6.AUX.3 20156, M8.L.1 19471, M8.W.1 9845 (206 of 1026 windows), at the narrowed via stacks
   electrical: slew/func/SS 315 pins over, worst _132178_/Y 0.4251 ns (at most 0.32); port_buffers 132 ports
   rtl: 10585 of 28899 registers' next states differ from the RTL; 1285 of 3012 macro inputs
   slack: setup/func/SS -0.044503 ns, 60 of 61022 endpoints; hold/func/FF -0.024685 ns, 99 endpoints
          hold/shift/SS -0.30246 ns, u_cfg_sync.sack_q_reg/QN to u_cfg_sync.u_sync_sack.capture_stage_reg/D, 394 endpoints
          removal/shift/SS -0.049749 ns (rst_n), output_hold/shift/SS -0.06074 ns (apb_prdata)

The DRC rules are broken where commit 9b8fb37 narrowed the stacks: the
single-cut M7-to-M8 landing meets the 1.6 um wide M9 via's M8 shape in a
notch. The stacks must stay narrow on M3 to M5, where they blocked the
routing, and full width from M6 up; that is the next change to the grid.
