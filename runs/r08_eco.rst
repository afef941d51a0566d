.. ==================================================================
.. r08_eco.rst
.. The ECO stage on run r07's routed database, final stage and sign-off
.. ==================================================================

======================================
Run r08: ECO on the routed database
======================================

1 Run
=====

Run r08 is the ECO stage of commit 982be58 and later (``flow/eco_shift.tcl``,
``flow/eco.tcl``, ``flow/grid_fix.tcl``, ``flow/parasitics.tcl``) on run
r07's routed database (0 router markers), then the final stage, the GDS and a
whole ``signoff run``. Placement, tree, global and detailed routing are run
r07's: nothing before the ECO changed. The ECO ran on twelve threads, with
40 GB of swap beside the 47 GB of memory.

2 DRC at the grid's via stacks
==============================

Run r07's sign-off DRC failed three rules that stock blocks do not break,
M6.AUX.3 (20,156 markers), M8.L.1 (19,471) and M8.W.1 (9,845), on 206 of the
1,026 windows that it drew. The shapes that pdngen drew at each rail-to-M9
stack of the core grid (read from ``4_pdn.odb``):

- M6: the single M5-M6 cut's via draws a 0.046 x 0.054 um pad across the
  0.032 um M6 bar that ``pdn.tcl`` draws to join the split M6-M7 cuts, so
  the metal is a cross (M6 may not bend).
- M8: the split M7-M8 cuts' vias and pdngen's fill between them are 0.032 um
  tall, beside the M8-M9 via's 0.040 um landing: below M8's 40 nm width, with
  4 nm steps.

The kit's KLayout deck, run on the grid's M4 to M9 shapes of ``4_pdn.odb``
alone (a diagnostic GDS of the special wires, not the sign-off's), also found
two shapes that r07's windows had not drawn: the PLL stacks' M6 pads over
the whole crossing of its M5 pin and M8 strap (0.162 x 1.968 um, M6.W.2, 20
vias) and the memories' M4 pads of 96 nm (an even multiple of the 24 nm
width, M4.W.3, 114 markers), and one more cross on the memories' stacks where
pdngen's M6 fill is 0.054 um tall.

``flow/grid_fix.tcl`` mends all of them on the routed database, removing
metal or adding it on M8, which carries no signal: M5-M6 vias with the M6
pad cut to the bar's height (18,681), taller M6 fill inside a bar removed
(384), one 40 nm M8 rectangle over each stack's landings (18,681), the PLL
pads split into strips at the M6-M7 cuts (20) and the M4 pads cut to 72 nm
(2,325). The same deck on the mended grid then reports only rules that stock
blocks break too (M5.W.2, M8.S.8, M8.W.2 to W.4 and the via-array rules).

3 Parasitics in the flow's own reports
======================================

The ECO of run r07 and its final report read setup +88.5 ps and hold
-79.5 ps (6,041 endpoints at the memories' inputs), where sign-off read
-44.5 ps and -24.7 ps (99 endpoints) on the same database. A session with
the flow's own libraries and sign-off's SPEF, read for each corner,
reproduced sign-off's figures exactly (-44.50 ps and -24.69 ps), so the
cause was the parasitics: after ``extract_parasitics`` in a session with two
corners, the timing read the routed wires without them. The flow now sets
each cut layer's resistance from the platform's ``setRC.tcl``, writes the
extraction to SPEF and reads it back for each corner (``flow/parasitics.tcl``).
The ECO's first report then read setup -44.4 ps at SS and hold -8.6 ps at SS
and -33.3 ps at FF, with the shift step's cells in.

r07's ECO had added 8,105 hold buffers against the wrong view; that is what
made its re-routing fail.

4 Timing ECO
============

The shift-mode step (``flow/eco_shift.tcl``, 322 s) read the core tree's
mean arrival at 562.3 ps and the APB tree's at 258.2 ps in shift mode at SS,
and put four HB4xp67 cells (332.3 ps) on the APB multiplexer's test input;
86 scan inputs then got 112 hold cells, and the general hold repair in shift
mode 156 buffers for 107 endpoints (APB registers into ``u_cfg_sync``'s
capture, the reset synchronizer's removal, the APB read data).

The functional step (``flow/eco.tcl``, 612 s), on extracted wires read back
for each corner:

::

   8_eco_start   setup_wns_slow_ps -44.4   hold_wns_slow_ps -8.6   hold_wns_fast_ps -33.3
   eco: 120 ports buffered
   [INFO RSZ-0038] Inserted 50 buffers in 34 nets.          (slew)
   setup repair: 60 endpoints, -44.4 ps -> +1.7 ps, 17 resized, 3 cloned, 6 pin swaps
   [INFO RSZ-0046] Found 1508 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1780 hold buffers.              (hold +10.0 ps, the margin)
   eco: 189070 unchanged cells locked for legalization
   eco: 2242 cells new, resized or moved, 1842 nets to route again

With the unchanged cells locked, legalization moved only the new and resized
cells (at most 31.5 um).

5 ECO routing
=============

Three attempts, none finished:

===== ============================================ ===================================
Try   Set-up                                       First pass
===== ============================================ ===================================
1     routing in the repair session                10% at 9 min; the process reached
                                                   60 GB and stalled on swap; stopped
2     own session (``eco_route.tcl``)              0 markers at 10%, 1,833,358 at 20%,
                                                   2,389,396 at 30%; stopped
3     as 2, old guides cleared: 188,088 nets keep  0 at 10%, 1,833,305 at 20%,
      their wires, 4,267 nets to route             2,389,388 at 30%; stopped
===== ============================================ ===================================

Run r07's ECO had failed the same way (1.6 million markers at 20%). The
markers do not depend on the old guides (tries 2 and 3 differ by a few dozen)
nor on the number of nets to route (12,769 in r07, 1,842 here), so the router
does not take the routed database's wires as they are; the cause was not
found. The r07 full route's first pass had 9,876 markers at 20%. The final
stage therefore takes ``8_eco_grid``: the grid shapes of section 2 mended on
the routed database itself (106 s), and no timing change.

6 Why rtl fails
===============

Run r07's ``rtl`` check left 7,835 registers unmatched, 2,750 different and
1,108 undecided (its ``points.txt``). The netlists were read against the RTL
elaborated by Yosys, flop by flop:

- The layout is not older than the RTL: the checksums that the synthesis
  stage stamped equal the committed RTL's, and scan and repair renamed no
  flop (the 28,948 flop names of ``1_synth.v`` and ``9_final.v`` are equal).
- 10,445 flops are named after a net alias, not their RTL register:
  ``cmt_cand_cdm[0]_reg`` holds ``u_regs.g_cand[0].field_q[4]``. The script
  runs ``opt -purge`` before ``splitnets; rename -wire``, and in purge mode
  Yosys's ``opt_clean`` no longer prefers the net that a register drives, so
  the alphabetically first alias names the flop. 2,106 of them are among the
  unmatched (5,512 alias-named flops were proved anyway).
- 3,554 unmatched flops carry their RTL names but read, in the RTL, a
  register that synthesis merged into an identical copy (89 such among the
  proved flops), and 1,415 read a state register that synthesis recoded.
- The undecided points are mostly multiplier partial products.

With ``opt`` in place of ``opt -purge``, a synthesis in a separate folder
named 28,854 of the 28,948 flops after their RTL registers and none after an
alias, with 146,399 cells against 146,382 and the same flop count; ABC's
``cec``, with the flops as paired cut points, found the two netlists equal,
and failed when two flop inputs were swapped. The change needs a rebuild
from synthesis, so this run does not have it, and how many points it clears
was not measured. The crossing entries ``core_rst_n*`` and
``pend_crb_start*`` of ``signoff/pinedale_csi.toml`` name flops by their
present names and must follow them.

7 Final stage and the project's checks
======================================

The final stage (364 s) filled ``8_eco_grid.odb``, extracted it with via
resistance and read the SPEF back for each corner; its report now equals
sign-off's timing of r07 (the grid change touches no signal):

::

   setup_wns_slow_ps        -44.5
   hold_wns_slow_ps         -11.9
   hold_wns_fast_ps         -24.7
   setup_tns_ps             -887.2
   hold_tns_ps              -548.1
   cells                    189096
   slvt_pct                 4.0

The GDS took 32 s. The project's checks on ``9_final.odb``:

::

   PASS SLVT 7472 of 189096 standard cells, 4.0%, limit 32%
   PASS utilization 0.573, cells 28666 um2 and macros 25210 um2 over a core of 94058 um2, limit 0.70
   PASS reference route ref_clk to u_clk_rst.u_pll/ref_clk through 2 buffers
   PASS M7 reserved tracks: 1913 of 5738 tracks blocked, 0 missing, 0 stray, 0 signal and 0 power shapes on them
   PASS PLL keep-out of 6.0 um: 0 instances inside
   PASS PLL box: 0 signal shapes on M1 to M5 away from its pins
   PASS clock trunk: 5 nets, 0 M6 segments at 0.160 um or wider, 0 narrower
   scan_shift: PASS 64 chains, 28910 flops
   FAIL func slow flops insertion 539.3 ps, limit 350 ps
   FAIL func slow flops skew 100.2 ps, limit 80 ps
   INFO func slow clock slew worst 212.6 ps at clkbuf_leaf_39_u_despreader.u_gate_wr.gated_clk/A
   PASS func slow reference slew 9.2 ps, limit 25 ps
   FAIL func fast flops insertion 379.1 ps, limit 350 ps
   PASS func fast flops skew 72.2 ps, limit 80 ps
   FAIL shift slow flops skew 376.8 ps (APB registers at 257.4 ps), limit 80 ps

The clock figures are the first read with the extracted wires (commit
650b25c): until then the check's timing, like the flow's, had not used the
parasitics it extracted, and it had read 383.8 ps and 117.1 ps at SS on the
same wires. The 212.6 ps slew is at the input of a leaf buffer below the
despreader's write clock gate, whose net drives the leaf at 68 ps of delay;
the shift-mode skew is the APB tree, which the timing ECO's test-clock delay
(332.3 ps) would have moved to the core tree's mean.

8 Sign-off
==========

``signoff run signoff/pinedale_csi.toml -j 10 --record`` on ``9_final.odb``
and ``9_final.gds`` took 7,145 s:

::

   SIGNOFF FAIL pinedale_csi (not signed off): 22 passed; failed: sdc, record;
   open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

- drc passes: no marker on the 206 windows drawn in a rule that stock blocks
  keep (103,871 markers lie in 25 stock rules); lvs passes (metal and vias
  traced to every pin), as do routing, grid, macros, crossings, equiv,
  gatesim, power and the rest.
- slack: func setup -44.5 ps at SS (60 endpoints); func hold -8.6 ps SS,
  -17.1 ps TT, -24.7 ps FF (99 endpoints at FF, scan inputs of the detector);
  shift hold -302.5 ps SS, -250.9 ps TT, -228.7 ps FF (394 to 623 endpoints,
  APB registers into ``u_cfg_sync``), shift removal -49.6 ps (``rst_n``),
  shift output hold -60.9 ps (``apb_prdata``): r07's figures, since no timing
  change was routed.
- electrical: 314 pins over 320 ps at SS (worst 425.1 ps), 132 bare ports.
- clocks: clock-pin slew up to 171.8 ps at TT on 5 pins (ASAP7 limit 60 ps).
- ir: VDD 63.8% (447 mV) and VSS 86.8% (608 mV) at memory supply pins,
  VDDPLL 2.80%, VSSPLL 2.78%. The worst standard cell drops 101 mV on VDD and
  the average is 16.1 mV (2.3%), so the rails' four-cut stacks under the M9
  straps do not carry the core's current either; DR-13 fails.
- rtl: 10,585 registers and 1,285 macro inputs, as in r07 (section 6).
- sdc: ``object 'NULL' not found`` at ``constraints/func.sdc:132``, in the
  walk through the clock gates' trees of lines 147 and 153. Traced after the
  run: the walk reaches ``clkload359``, a dummy load buffer that the tree
  builder hung on the configuration gate's tree, whose output has no net.
  The placed database has no such cell, so ``--early`` passed. The walk must
  skip a pin without a net; an SDC change reruns the flow from global
  routing. It had no pending row.
- record: the pending row said no run had written ``runs/signoff.csv``; this
  run wrote it (18 figures), so nothing failed under the row and the check
  failed on the stale row. The row is removed.

Figures of the run (``runs/signoff.csv``): 146,382 synthesized cells, cell
area 28,348 um2 in a core of 94,058 um2, 1.32 m of wire, 112.1 mW, setup
slack -44.5 ps, hold slack -302.5 ps, 122,420 timed endpoints, 21
exceptions.

9 Stage times
=============

Twelve threads unless said: ECO shift step 322 s, ECO repair 612 s, grid
mending 106 s, final 364 s (fourteen threads), GDS 32 s; the ECO routing
tries were stopped after 9, 24 and 22 minutes.
