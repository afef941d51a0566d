.. ==================================================================
.. microarchitecture.rst
.. Unit boundaries, internal buses and pipelines
.. ==================================================================

=================================
Pinedale-CSI Microarchitecture
=================================

1 Units and clocking
====================

The block is one flat level, ``pinedale_csi``, built from the units below. Each
unit is one module in one file under ``rtl/``. Instance names are fixed because
the floorplan and constraint scripts find macros and clock cells by them.

================== =============== ==================================================
Module             Instance        Function
================== =============== ==================================================
csi_clk_rst        u_clk_rst       PLL, clock multiplexers, reset synchronizers
csi_regs           u_regs          APB slave and register file (APB domain)
csi_cfg_sync       u_cfg_sync      configuration copy and status return
csi_ingress        u_ingress       RE stream slave, symbol and slot tracking
csi_descrambler    u_descrambler   Gold sequences and pattern decode
csi_detector       u_detector      candidate scores and active candidate
csi_despreader     u_despreader    per-RB port estimates of the active candidate
csi_chstore        u_chstore       12 channel-store macros, buffers, arbitration
csi_rank           u_rank          Gram matrix, Jacobi sweeps, rank records
csi_jacobi_rot     u_rank.u_rot0   one complex Jacobi rotation unit (a second,
                                   u_rank.g_second.u_rot1, with two units)
csi_trs            u_trs           TRS correlations, 5 TRS-store macros
csi_report         u_report        record FIFO and result stream master
================== =============== ==================================================

The wrappers hold every kit cell and macro:

================== ======================================= =========================
Wrapper            Contents                                Instance of the kit cell
================== ======================================= =========================
csi_sram_256x128   fakeram_256x128                         u_macro
csi_sram_64x256    fakeram7_64x256                         u_macro
csi_clock_gate     ICGx1_ASAP7_75t_R, test enable SE       u_icg
csi_clock_mux      static clock multiplexer                (behavioural, kept)
csi_sync           two-stage synchronizer, optional reset  (behavioural)
================== ======================================= =========================

Memory instances are ``u_chstore.g_antenna[A].g_bank[B].u_ram.u_macro`` (A 0 to
3, B 0 to 2) and ``u_trs.g_bank[B].u_ram.u_macro`` (B 0 to 4). The PLL is
``u_clk_rst.u_pll``, its output pin ``clk_out``.

Every register bank of eight or more bits that loads under an enable is clocked
through its own ``csi_clock_gate``, whose test enable is ``scan_en``. Registers
without an enable and small control registers use the free clock.

Core registers take a synchronous reset from a local reset register in each unit
(``rst_n`` registered once), so that the reset tree is pipelined and every core
register can be a scan flop. Datapath registers guarded by a valid bit take no
reset. Only the reset synchronizers in ``csi_clk_rst`` use asynchronous reset.

2 Common signals
================

Every core unit has these inputs:

=========== ===== ============================================================
Signal      Width Meaning
=========== ===== ============================================================
clk         1     core clock
rst_n       1     core reset, asserted asynchronously, released synchronously
scan_en     1     test enable of the unit's clock gates
=========== ===== ============================================================

The core configuration is carried by ``cfg_*`` signals from ``csi_cfg_sync``.
They change only in the cycle after ``cfg_apply``. Each unit samples the fields
that it uses when a slot starts, in the cycle after it sees the slot's first
beat at its own input, and keeps that copy for the whole slot, so a commit that
is applied at a slot boundary governs exactly the slots after it. RANK_THRESHOLD
is the exception. The rank engine samples it when it takes an occasion, which
can be after a later commit, so an occasion's rank uses the threshold applied at
that time.

============================ ====== ==================================================
Signal                       Width  Field (interface, Section 3.2)
============================ ====== ==================================================
cfg_auto                     1      CONTROL.AUTO
cfg_pinned                   3      CONTROL.PINNED
cfg_nrb                      9      BANDWIDTH.NRB
cfg_crb_start                9      BANDWIDTH.CRB_START
cfg_score_threshold          32     SCORE_THRESHOLD
cfg_rank_threshold           16     RANK_THRESHOLD
cfg_hold_slots               8      HOLD_SLOTS
cfg_slot_idle                24     SLOT_IDLE
cfg_trs_enable               1      TRS_CONFIG.ENABLE
cfg_trs_k0                   2      TRS_CONFIG.K0
cfg_trs_l0                   4      TRS_CONFIG.L0
cfg_trs_slot                 7      TRS_CONFIG.SLOT
cfg_trs_nid                  10     TRS_CONFIG.NID
cfg_cand_valid               8      CANDIDATE_c.VALID, bit c
cfg_cand_row                 24     CANDIDATE_c.ROW in [3c+2:3c]
cfg_cand_cdm                 16     CANDIDATE_c.CDM in [2c+1:2c]
cfg_cand_density             16     CANDIDATE_c.DENSITY in [2c+1:2c]
cfg_cand_k0                  32     CANDIDATE_c.K0 in [4c+3:4c]
cfg_cand_l0                  32     CANDIDATE_c.L0 in [4c+3:4c]
cfg_cand_nid                 80     CANDIDATE_c.NID in [10c+9:10c]
============================ ====== ==================================================

Pulses that increment the counters go to ``csi_cfg_sync``, which holds the
counters: ``symbol_drop`` (ingress), ``occasion_overflow`` and
``occasion_incomplete`` (channel store), ``record_drop`` (report).

3 Beat stream
=============

``csi_ingress`` registers the port signals and forwards accepted beats as the
beat stream ``bt_*``. ``csi_descrambler`` delays the same stream by a fixed
number of cycles and adds per-candidate decode as the ``ds_*`` stream, which the
detector, despreader and TRS estimator all take in the same cycle.

============== ===== ===================================================================
Signal         Width Meaning
============== ===== ===================================================================
bt_valid       1     a beat is present
bt_data        128   RE of four antennas, layout of ``re_tdata``
bt_symbol      4     symbol number l
bt_slot        7     slot number n_s
bt_rb          9     RB index n within the bandwidth part
bt_sc          4     subcarrier within the RB, 0 to 11
bt_first       1     first beat of a symbol
bt_last        1     last beat of a symbol (``re_tlast``)
bt_good        1     with bt_last: the symbol had exactly 12 x NRB beats
bt_slot_first  1     first beat of a slot
bt_slot_end    1     the open slot ended before this cycle's beat (with or without a beat)
slot_open      1     a slot is open (registered state before this cycle)
============== ===== ===================================================================

``bt_slot_end`` may come with no beat (idle end), one cycle after the last beat
of symbol 13, or in the same cycle as the first beat of the next slot. Beats
past the 12 x NRB-th of a long symbol are not forwarded except the closing one,
which has ``bt_last`` high, ``bt_good`` low and ``bt_rb`` equal to NRB; a beat
with ``bt_rb`` at or above NRB carries no RE. Beats discarded after a reset are
not forwarded.

The descrambler adds, for each candidate c (using the configuration sampled at
the slot start):

============== ===== ===================================================================
Signal         Width Meaning
============== ===== ===================================================================
ds_hit         8     bit c: the beat is an RE of candidate c (pattern, density, symbol)
ds_index       16    [2c+1:2c]: index i of the RE in its RB (interface, Section 3.3)
ds_seq         16    [2c+1:2c]: c(2m') in bit 2c, c(2m'+1) in bit 2c+1
ds_trs_hit     1     the beat is a TRS RE
ds_trs_index   2     index of the TRS RE in its RB, 0 to 2
ds_trs_seq     2     TRS sequence bits, as ds_seq
============== ===== ===================================================================

The descrambler computes, for the pending CRB_START, the jump of the sequence
generators to the first RB (``pend_valid``, ``pend_crb_start`` in,
``jump_ready`` out) and switches to the new offsets at ``cfg_apply``.

4 Configuration apply
=====================

``csi_cfg_sync`` applies a received configuration with a one-cycle
``cfg_apply`` pulse when ``jump_ready`` is high and the ingress reports a slot
boundary: ``bt_slot_end`` high, or ``slot_open`` low. ``core_ready`` rises with
the first apply after a core reset and enables ``re_tready``.

5 Detector and occasions
========================

The detector gives the channel store, within 64 cycles of ``ds_slot_end``, a
pulse ``det_done`` with ``det_pass`` (8 bits), and updates ``act_valid`` and
``act_cand``. The despreader samples ``act_valid`` and ``act_cand`` with the
slot's first beat.

The despreader claims a buffer with ``occ_claim``; the channel store answers in
the next cycle with ``occ_granted`` and ``occ_buffer``, or with
``occ_overflow`` (and pulses ``occasion_overflow``). After its last write of the
slot it pulses ``occ_end`` with ``occ_complete``, ``occ_candidate``,
``occ_slot``, ``occ_ports`` (1, 2 or 4), ``occ_first_rb``, ``occ_rb_step`` (1 or
2) and ``occ_rb_count``. The channel store waits for both ``occ_end`` and
``det_done`` of the slot, then hands the buffer to the rank engine (complete and
passed) or frees it.

Hand-over to the rank engine is a descriptor ``ho_*`` (valid, ready, buffer,
candidate, ports, slot, first_rb, rb_step, rb_count). The rank engine pulses
``rk_release`` with ``rk_release_buffer`` after its last read of the buffer.

6 Channel-store ports
=====================

The despreader writes all four antennas of one RB in one cycle
(``dsp_wr_valid``, ``dsp_wr_buffer``, ``dsp_wr_rb``, ``dsp_wr_data[511:0]``,
antenna a in bits [128a+127:128a]) and reads the same way for its
read-modify-write (``dsp_rd_valid``, ``dsp_rd_buffer``, ``dsp_rd_rb``;
``dsp_rd_data`` three cycles after the request). The despreader always wins the
macro. The rank engine reads with ``rk_rd_valid``, ``rk_rd_ready``,
``rk_rd_buffer``, ``rk_rd_rb``; ``rk_rd_data[511:0]`` arrives with
``rk_rd_data_valid`` three cycles after the accepted request (macro, register at
the antenna group, register at the rank engine).

The word of buffer b, RB n, lies at linear index 273 b + n of the antenna's 768
words: macro ``g_bank[(273 b + n) / 256]``, address ``(273 b + n) mod 256``.
The TRS store keeps RB n at ``g_bank[n / 64]``, address ``n mod 64``; its
256-bit word holds h(L0) of antennas 0 to 3 in bits [31:0] to [127:96] and
h(L0 + 4) in bits [159:128] to [255:224], each I in the low half.

7 Record ports
==============

Each record source (detector, TRS, rank) has a word-serial port to
``csi_report``: ``*rec_valid``, ``*rec_data[63:0]``, ``*rec_last``,
``*rec_ready``. A source presents the header first and then every word of the
record on consecutive cycles while ready is high. The header's sequence number
and restart flag are zero at the source; the report fills them. For a detector
or TRS record, ready on the header means accepted or dropped: the report
consumes a dropped record at the same rate and discards it. For a rank record
the report raises ready on the header only while 17 or more FIFO words are
free.

8 Pipelines and budgets
=======================

The core clock is 1.25 ns. Every macro output is registered before any logic,
and no path crosses the die in one cycle: channel-store read data is
registered at each antenna group and again at the rank engine. Multipliers are
pipelined to at most one 16 x 16 product per stage.

The Jacobi rotation is a recurrence: from the pivot entries leaving the matrix
registers to the updated matrix written back, one rotation takes at most 24
cycles. With two rotation units the rounds are (1,2)(3,4), (1,3)(2,4) and
(1,4)(2,3), both units take their angles from the same matrix, and the 2x2 cross
blocks between the two pairs are rotated by the first unit's rotation from the
left and the second unit's from the right. Four sweeps are 12 rounds, 288
cycles; the next RB's reads and Gram formation overlap them, so an RB takes at
most 320 cycles. With one unit a sweep is six rotations and an RB at most 600
cycles.

9 Wrapper and clocking ports
============================

The wrappers have the ports below, so that every unit instantiates them alike.

================== ==========================================================================
Wrapper            Ports
================== ==========================================================================
csi_sram_256x128   clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
csi_sram_64x256    clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]
csi_clock_gate     clk, enable, test_enable, gated_clk
csi_clock_mux      clk0, clk1, select, clk_out (clk1 when select is high)
csi_sync           parameter STAGES (default 2); clk, rst_n (asynchronous, clears q), d, q
================== ==========================================================================

``csi_clk_rst`` has these ports:

================ ===== ======================================================================
Port             Dir   Meaning
================ ===== ======================================================================
ref_clk          in    PLL reference
test_clk         in    scan shift clock
test_mode        in    selects test_clk for both clock multiplexers
rst_n            in    chip reset
apb_pclk         in    APB clock
apb_presetn      in    APB reset
pll_enable       in    PLL_CONTROL.ENABLE after its three-cycle delay (APB domain)
pll_refdiv       in    [6:0] PLL_CONTROL.REFDIV
pll_fbdiv        in    [9:0] PLL_CONTROL.FBDIV
core_clk         out   core clock to every core unit and memory
apb_clk          out   APB clock to csi_regs and the APB side of csi_cfg_sync
core_clk_out     out   the port of the same name
core_rst_n       out   core reset: asserted at once by rst_n low or lock low, released
                       16 core cycles after lock is seen (core domain)
apb_rst_n        out   APB reset: apb_presetn or rst_n, released on apb_clk
apb_chip_rst_n   out   rst_n alone, released on apb_clk (PLL_CONTROL only)
pll_lock_apb     out   lock synchronized to apb_clk
================ ===== ======================================================================

The PLL enable pin is ``pll_enable`` and ``rst_n``, so that the chip reset stops
the PLL at once. Because the core clock stops while the PLL is disabled, any
signal that the APB side must see fall during a core reset is taken through
``core_rst_n``, which falls without a clock edge: ``re_tready`` and
``res_tvalid`` are ANDed with ``core_rst_n`` at the ports, and the core's
readiness is sent to the APB side as ``core_rst_n`` AND ``core_ready``.
