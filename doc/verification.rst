.. ==================================================================
.. verification.rst
.. Test plan, case files and testbench runs
.. ==================================================================

=================================
Pinedale-CSI Verification Plan
=================================

1 Approach
==========

The reference model (``model/``, Python) implements the function of the
interface specification and writes, for each case, the stimulus, the APB
program and the expected records into ``tests/cases/NAME/``. Its generator
``model/gen_cases.py`` rebuilds every case file, and each generated file says so
in its first line. The top-level testbench ``tb/pinedale_csi_tb.sv`` is written
from the specification. It interprets a case's command file, drives the ports,
checks every record against the expected words, and checks the port protocols
and the rules of the specification on its own, independently of the case.
Among them, ``apb_pready`` must be low at every rising edge of ``apb_pclk``
while either reset is asserted and at the first three edges after both are
released, high at every other edge, and no transfer may complete while a reset
is asserted (interface, Section 2.6).

A run is selected with ``+test=NAME``. The runs together take less than 40 s in
Verilator.

2 Case files
============

Each case directory holds three files, read with ``$readmemh``. A line that
begins with ``//`` is a comment.

2.1 commands.hex
----------------

One command per line, 24 hex digits (96 bits): [95:88] opcode, [87:64] A,
[63:32] B, [31:0] C. Addresses are A[11:0]; A[16] is the expected PSLVERR of an
APB access, and A[17] starts its setup phase at once instead of after the next
rising edge of ``apb_pclk``. The APB master waits while ``apb_pready`` is low,
and a wait of 1,000 cycles fails the run.

====== =============== ==========================================================
Opcode Name            Action
====== =============== ==========================================================
0x01   APB_WRITE       write C to address A[11:0]; check PSLVERR against A[16]
0x02   APB_READ        read A[11:0]; check (PRDATA & B) == (C & B) and PSLVERR
0x03   STREAM          start sending stream lines B to B + C - 1 in the
                       background; returns at once
0x04   WAIT_STREAM     wait until the stream sender is idle
0x05   WAIT_CORE       wait C cycles of ``core_clk_out``
0x06   WAIT_RECORDS    wait until C records in total have been received since
                       the last CLEAR_RECORDS (time-out fails the run)
0x07   RES_READY       ``res_tready`` pattern: C = 0 always high, 1 always low,
                       2 random with one-in-B high
0x08   RESET           A = 1 ``rst_n``, 2 ``apb_presetn``, 3 both; hold it low
                       for C picoseconds, then release; B[0] = 1 to release at a
                       random phase of every clock, B[1] = 1 to assert it 1 ns
                       after a falling edge of ``apb_pclk`` for whole periods,
                       B[2] = 1 to go on to the next command while it is low
0x09   WAIT_APB        wait C cycles of ``apb_pclk``
0x0A   POLL            read A[11:0] until (PRDATA & B) == C; time-out after
                       10,000 reads fails the run
0x0B   MARK_SLOT_END   the handshake of stream line B ends an occasion's slot;
                       its cycle starts the occasion_cycles measurement
0x0C   CHECK_RECORDS   the records received since the last CLEAR_RECORDS must
                       equal expect.hex lines B to B + C - 1, in order
0x0D   CLEAR_RECORDS   forget the records received so far
0x0E   EXPECT_RESTART  the next record received must carry the restart flag
0x0F   FIGURES         print the FIGURE lines of the workload (Section 4)
0x10   STREAM_ABORT    stop the stream sender after its current beat
0x11   EXPECT_SILENT   no record may arrive during the next C core cycles
0x12   POLL_ACCEPTED   read A[11:0] until PSLVERR is low; that read must give
                       (PRDATA & B) == (C & B); time-out after 10,000 reads
                       fails the run
0xFF   END             the case passed if nothing failed
====== =============== ==========================================================

2.2 stream.hex
--------------

One beat per line, 40 hex digits (160 bits): [159:144] idle cycles before the
beat (``re_tvalid`` low), [140] ``re_tlast``, [138:128] ``re_tuser``, [127:0]
``re_tdata``. The sender waits for ``re_tready`` and never drops ``re_tvalid``
once it has raised it for a beat.

2.3 expect.hex
--------------

One record word per line, 20 hex digits: [79:76] check class, [64] last word of
the record, [63:0] the word. The check classes are:

===== ==================================================================
Class Check
===== ==================================================================
0     equal
1     rank words 1 and 2: the model's eigenvalues as mantissas with m_1
      normalized to [2^31, 2^32), or e = 0 when lambda_1 < 2^31, and the
      exponent in word 3; each RTL
      eigenvalue m_i x 2^e must lie within 2^-12 x lambda_1 + 2^(e+2)
      of the model's
2     rank word 3: rank and condition number must be the exact functions
      of the RTL's own mantissas (interface, Section 4.5), and the rank
      must equal the model's unless a model eigenvalue lies within the
      tolerance of class 1 of the threshold
3     TRS word 7: each 16-bit phase within 4 units of the model's, modulo
      2^16
===== ==================================================================

The order of records of different types depends on timing, which the model
does not predict. The testbench therefore compares rank, detector and TRS
records each against their own expected list, in order (CHECK_RECORDS names
lines of expect.hex, which hold the records of each type in order). The
sequence number and the restart flag are masked in that comparison and checked
by the testbench's own rules instead: sequence numbers of successive records
increase by one, or by more exactly where records were dropped (RECORD_DROPS
read back), and the restart flag is set on the first record after each core
reset and on no other.

3 Cases and runs
================

The runs of ``design.json`` are listed below with the findings of the design
review (doc/design_review.rst) that each covers.

============ =============================================================== ==============
Run          Content                                                         Findings
============ =============================================================== ==============
workload     full 273-RB occasion (ROW 5, CDM4), eight candidates, a TRS     throughput
             occasion; prints the figures
patterns     every row, CDM type, density and port count; rank records;      DR-5
             ROW 4 scores on noise and estimates at K0 7 and 8
detect       present 1-port against absent 4-port candidates at 0 dB;        DR-1, DR-2,
             candidates that differ only in scrambling ID; CDM4 detector;    DR-3, RC-2,
             a candidate every 10 slots; A in slot 0 and B in slot 5;        RC-3
             HOLD_SLOTS committed below the active candidate's miss count
backpressure res_tready low over slot ends; both buffers busy; record drops   DR-4
slots        only symbol 4 of slot 0 each frame; idle end; short and long    DR-8, RC-4
             symbols; core reset in mid-symbol; counters at CORE_READY
             after a restart with a slow core clock (Section 3.1); TRS
             occasions 0 and 100 cycles apart
config       commits, refused writes, PLL divider rules; a slot that starts  DR-9
             in the cycle after the last beat of a slot that followed
             another candidate
reset_core   PLL disable and re-enable in mid-traffic; reset in every word   DR-6, DR-7
             of a record
reset_apb    APB reset alone in mid-traffic and in each cycle of a
             configuration transfer; a write in the first APB cycle after
             the release and one started during the reset
reset_chip   rst_n at its minimum length, alone and with apb_presetn, from
             a random start, with an access in the first cycle after each;
             the same two writes around rst_n
random       random traffic from a named seed
============ =============================================================== ==============

3.1 Status at a core restart
----------------------------

COUNTS_0 and COUNTS_1 are refused while STATUS.CORE_READY is low (interface,
Section 3.4), so the first accepted read after a restart is the first read with
CORE_READY high. It must show the counters cleared by the core reset (interface,
Section 5.4), not the copy from before the reset, which stays on the APB side
until the first status transfer after the apply replaces it.

The slots run drops a one-beat symbol, reads SYMBOL_DROPS as 1, and restarts
the PLL with REFDIV 127 and FBDIV 25, a 41.3 ns core cycle. POLL_ACCEPTED then
reads COUNTS_0 every third APB cycle and expects zero. At that core speed the
first status transfer takes longer than three APB cycles, so a CORE_READY raised
before it is always sampled. At 800 MHz the same window is one or two APB cycles
wide and is hit or missed depending on the phase of the restart. The PLL then
returns to REFDIV 96 and FBDIV 625 before the run ends.

4 Figures
=========

The workload run prints, with ``res_tready`` high throughout the occasion:

* ``FIGURE rotation_units N``, read from CAPABILITY over APB;
* ``FIGURE rb_cycles N``, the longest interval in core cycles between the
  headers of two successive rank records of the occasion;
* ``FIGURE occasion_cycles N``, from the handshake of the stream line marked by
  MARK_SLOT_END to the last word of the occasion's last rank record.

5 Project checks
================

The checks below cover what the sign-off command does not. Each exits non-zero
on a miss, and on a missing input, a crash or an unparsed report. ``make
signoff`` runs them after the command, on the final database; CI runs the RTL
view of the reset check. Each was seen to fail on a bad input, given in the
last column.

=============== ================================================ ============================
Make target     What it holds                                    Seen to fail on
=============== ================================================ ============================
check-scan      every chain link traced in the netlist written   a cut SI, chains swapped, a
                from the database, through the lockup latch      wrong list, two neighbours
                where a chain passes from the APB tree to the    swapped in the list, a latch
                core tree; random, zero, one and alternating     clocked from the core tree
                patterns shifted through all 64 chains           (``--fault``)
                (Verilator), each scan_out bit compared with
                the list's length and inversion parity
check-reset     Icarus from all-X inputs through every reset     ``res_tvalid`` without its
                and the PLL restart; no unknown on re_tready,    reset, ``re_tready`` unknown
                res_tvalid, res_tlast, apb_pready, apb_pslverr,  for one cycle (``--fault``)
                core_clk_out or scan_out; apb_prdata known in
                read access phases; RTL and synthesized netlist
check-clocks    insertion (350 ps) and skew (80 ps) from the     a leaf buffer made weak, an
                PLL pin (func) or test_clk (shift) to every      inverter in the reference
                flop, at SS, TT and FF, each in its own          route, an SDC slew limit
                session; memory clock pins apart; register       (``checks/plant_*.tcl``)
                clock-pin slew at TT (60 ps); the reference
                route's transition at the PLL (25 ps)
check-layout    SLVT share (32%), utilization, the reference     a wire on a reserved track,
                route's cells, the reserved M7 tracks and the    a cell in the keep-out, SLVT
                PLL keep-out on the routed wires; an M6 wire on  swaps, an inverter in the
                every clock trunk net, each at the planned       reference route, a trunk wire
                0.160 um width (review findings DR-11, DR-15)    at M6's default width, a
                                                                 trunk net routed on M4 only;
                                                                 a database with no routed
                                                                 trunk
check-floorplan utilization, keep-out, pin sides, macro          (previous runs)
                orientation, chains and layers of the placed
                database (CI)
=============== ================================================ ============================

On a routed database ``check-clocks`` extracts the wires with the platform's
via resistances, writes them to SPEF and reads them back; until commit 650b25c
it timed the routed clock tree without the parasitics it extracted, and its
figures for run r07 (383.8 ps and 117.1 ps at SS) were too low. The planted
faults were not run again after that change.

The shift simulation is two-state, so it cannot see an unknown; opens are
caught by the link trace and by data mismatches, and ``--sim icarus`` gives a
four-state shift in about 20 minutes. The reset bench sends no stream traffic,
so ``res_tdata`` and ``res_tlast`` are never judged with ``res_tvalid`` high
there; the testbench covers them.

6 Mutants
=========

The mutants group of the sign-off command was run with its default draw
(signoff 1.6d) on commit 265474c, first with the earlier slots case and then
with the case of Section 3.1. In both runs one mutant of each draw was proved
equivalent and replaced. The mutants caught are given below.

============================= ================ ================
Draw                          Earlier slots    Section 3.1
============================= ================ ================
all modules (bar 26 of 30)    28 of 30         29 of 30
control logic (bar 14 of 20)  19 of 20         20 of 20
============================= ================ ================

On commit 4afa68f, with the cases of the port repairs, the same draw catches
29 of 30 and 20 of 20 (the ``make test`` run before run r18 and r18's own
sign-off), with mutant 8 the one survivor. The survivors of the earlier run
are listed below with their verdict in the later one.

====== ============================ ========================================= =========
Mutant Place                        Change                                    Verdict
====== ============================ ========================================= =========
10     csi_cfg_sync.v, fresh_q      next value stuck at 1 while the core is   caught
                                    seen ready                                (slots)
110    csi_cfg_sync.v, fresh_q      register stuck at 1                       caught
                                                                              (slots)
8      csi_trs_cordic.v, length     bit 1 of a constant inverted in the       survived
                                    leading-bit search
====== ============================ ========================================= =========

Both fresh_q mutants raise CORE_READY before the first status transfer after
a restart, and the slots run fails at POLL_ACCEPTED with SYMBOL_DROPS read as 1
instead of 0.

Mutant 8 cannot be caught at the ports. Yosys turns the leading-bit loop into a
chain of multiplexers, and the mutated constant is the length held before bit 1
of the magnitude is tested. The length becomes 2 or 3 instead of 0 or 1 only
when both parts of a sum lie between -2 and 1. The sum is then still scaled to
at least 2^18, which keeps the CORDIC's precision. A simulation of
csi_trs_cordic with the change, over all 256 combinations of such sums in the
two lanes, gives the same phases as the design. The mutant therefore stays a
survivor within the bars.

7 Two rotation units
====================

The top's default is one rotation unit (specification, section 9), and the
sign-off bench may not override a parameter, so the sign-off bench, coverage
and mutants never simulate the two-unit branches of the rank engine
(``TWO_UNITS`` in ``csi_rank`` and ``csi_jacobi_cross``). ``make
rotation-units`` (``tb/rotation_units.py --units 2``) copies
``rtl/pinedale_csi.v`` into ``build/rotation_units/2/`` with ROTATION_UNITS
set to 2, builds the same bench, cases and models with Verilator, and runs
every entry of the bench's plusargs in ``design.json``. Each run must end
BENCH PASS with no BENCH FAIL, assertion or error, and the workload run's
figures must read 2 rotation units from CAPABILITY and an RB within the
budget of 40 + 560 / ROTATION_UNITS cycles (specification, section 3.1). The
cases hold for either unit count, since the rank words are judged against the
model's eigenvalues with a tolerance (Section 2.3). CI runs it after the
model's self-check. On the RTL of commit 4afa68f, unchanged since, it passes
all ten runs, with rb_cycles 277 against the budget of 320 (553 of 600 with
``--units 1``).

The sign-off command's ``faults`` check plants one fault for it
(``[[fault]]`` in ``signoff/pinedale_csi.toml``,
``tests/faults/jacobi_cross_negate1.patch``): line 214 of
``rtl/csi_jacobi_cross.v`` loses ``negate1 = pair_turns;``, so a cross term
of the two-unit round keeps the gain's sign where the rotation turns it. The
sign-off bench passes with it; ``tb/rotation_units.py`` fails all ten runs,
the first at the workload's rank record 0 with lambda_1 off by 3.3e8 against
a tolerance of 3.5e5. ``signoff run --only faults`` passed that item in 41 s.

The two-unit build has no coverage or mutant measure of its own: its branches
are held only by these ten runs and the one planted fault.
