.. ==================================================================
.. interface.rst
.. Ports, registers and result records
.. ==================================================================

=============================
Pinedale-CSI Interface
=============================

1 Overview
==========

Pinedale-CSI receives resource elements (RE) of four receive antennas on an
AXI4-Stream slave, detects which configured CSI-RS candidate is present in each
slot, ranks the channel of the active candidate per resource block (RB), and
estimates delay and Doppler from the tracking reference signal (TRS). Results
leave as records on a 64-bit AXI4-Stream master. Software configures the block
over APB. This document states what is seen at the ports and registers, fully
enough to verify the block from it. Section numbers are referred to by the
testbench and the reference model.

Standard references are to 3GPP TS 38.211, Physical channels and modulation.

2 Ports
=======

2.1 Port list
-------------

The top level ``pinedale_csi`` has the ports below. Directions are seen from the
block. All buses are little-endian (bit 0 is the least significant).

============== ===== ======= ============ =========================================
Port           Dir   Width   Clock        Function
============== ===== ======= ============ =========================================
ref_clk        in    1       (clock)      122.88 MHz PLL reference
rst_n          in    1       async        chip reset, active low
test_clk       in    1       (clock)      scan shift clock, 100 MHz
test_mode      in    1       static       selects test_clk for every register
scan_en        in    1       test_clk     scan shift enable
scan_in        in    64      test_clk     scan chain inputs
scan_out       out   64      test_clk     scan chain outputs
core_clk_out   out   1       (clock)      core clock after the test mux
re_tvalid      in    1       core_clk     RE stream valid
re_tready      out   1       core_clk     RE stream ready
re_tdata       in    128     core_clk     four antennas of 16-bit I/Q
re_tuser       in    11      core_clk     slot and symbol
re_tlast       in    1       core_clk     last RE of a symbol
res_tvalid     out   1       core_clk     result stream valid
res_tready     in    1       core_clk     result stream ready
res_tdata      out   64      core_clk     result word
res_tlast      out   1       core_clk     last word of a record
apb_pclk       in    1       (clock)      APB clock, 100 MHz
apb_presetn    in    1       async        APB reset, active low
apb_psel       in    1       apb_pclk     APB select
apb_penable    in    1       apb_pclk     APB enable
apb_pwrite     in    1       apb_pclk     APB write
apb_paddr      in    12      apb_pclk     APB byte address
apb_pwdata     in    32      apb_pclk     APB write data
apb_prdata     out   32      apb_pclk     APB read data
apb_pready     out   1       apb_pclk     APB ready
apb_pslverr    out   1       apb_pclk     APB slave error
============== ===== ======= ============ =========================================

The scan ports exist in the RTL with ``scan_out`` tied low; the implementation
flow stitches the chains. In functional operation ``test_mode``, ``scan_en`` and
``scan_in`` are held low.

2.2 Clocks
----------

The core clock (800 MHz) is made by the on-block PLL from ``ref_clk`` with a
reference divider of 96 and a feedback divider of 625 (122.88 MHz x 625 / 96 =
800 MHz). It is distributed to every core register and memory, and is driven on
``core_clk_out`` after the test multiplexer. The neighbouring demodulator and
report buffer must clock their interface registers from ``core_clk_out``, and
their clock trees must be balanced so that those registers see the edge at the
mean core register arrival (Section 6 of the integration notes). The core clock
runs only while the PLL is enabled and locked; ``core_clk_out`` is then
undefined.

With ``test_mode`` high, ``test_clk`` replaces both the core clock and
``apb_pclk``, and ``core_clk_out`` carries ``test_clk``.

2.3 RE stream
-------------

The RE stream follows AXI4-Stream. A beat is transferred on a rising core clock
edge with ``re_tvalid`` and ``re_tready`` both high. Each beat carries one
subcarrier of all four antennas:

================ ====================================================
Bits             Content
================ ====================================================
re_tdata[31:0]   antenna 0: I in [15:0], Q in [31:16], signed
re_tdata[63:32]  antenna 1, same layout
re_tdata[95:64]  antenna 2
re_tdata[127:96] antenna 3
re_tuser[3:0]    OFDM symbol number l within the slot, 0 to 13
re_tuser[10:4]   slot number n_s within the frame, 0 to 79
re_tlast         last beat of the symbol
================ ====================================================

A symbol is sent as 12 x NRB beats in increasing subcarrier order, starting at
subcarrier 0 of RB 0 of the bandwidth part, with ``re_tlast`` on the last beat.
``re_tuser`` is constant within a symbol. Symbols may be omitted, but a symbol
that is sent is sent whole. Beats of one symbol need not be consecutive:
``re_tvalid`` may be low between any two beats.

``re_tready`` is high whenever the core is out of reset and holds a loaded
configuration (Section 5.3). It is never low for any other reason, so the stream
is never back-pressured in operation. While the core is in reset, ``re_tready``
is low, forced so asynchronously at the start of the reset.

The ingress checks each symbol. After any core reset, beats are discarded, and
not counted, up to and including the first beat with ``re_tlast``, so that a
symbol cut by the reset is never taken as a whole one. Each symbol ends at
``re_tlast``. A symbol whose length differs from 12 x NRB beats is dropped: it
contributes to no score, channel estimate or TRS sum, an occasion whose pattern
includes the symbol is incomplete, and the counter SYMBOL_DROPS increments.

2.4 Slot end
------------

A slot ends at the first of these events:

1. the last beat (``re_tlast``) of symbol 13;
2. the first beat of a symbol whose slot number differs from that of the
   current slot, or whose symbol number is not greater than that of the
   previous symbol in the slot (the slot ends before this beat is taken);
3. no beat transferred for SLOT_IDLE core cycles after the last beat of a
   symbol, when SLOT_IDLE is not zero.

A slot is open from the first beat of its first symbol until its end. At each
slot end the block evaluates the detector (Section 4.3), writes one detector
record, and hands over or frees the occasion buffer (Section 4.4). A slot in
which every symbol was dropped still ends and still gives a detector record.
Two slot ends must be at least 128 core cycles apart; a stream with 14 symbols
of 12 x NRB beats each always is.

2.5 Result stream
-----------------

The result stream follows AXI4-Stream with 64-bit words. A record is a sequence
of words, the header first, with ``res_tlast`` on its last word. Records are
never interleaved. ``res_tdata`` and ``res_tlast`` are stable while
``res_tvalid`` is high and ``res_tready`` low. ``res_tlast`` is low whenever
``res_tvalid`` is low, so it is never unknown at the port; ``res_tdata`` may be
unknown while ``res_tvalid`` is low. While the core is in reset,
``res_tvalid`` is low, forced so asynchronously; a record in flight is then
abandoned, and the first record after any core reset has the restart flag set in
its header, so that the report buffer can discard a record cut short.

2.6 APB
-------

The APB slave follows AMBA APB (protocol version 2, with PREADY and PSLVERR).
Outside a reset every access completes in its first access phase, with
``apb_pready`` high. ``apb_pready`` is low while the APB side is in reset. It
falls at the first rising edge of ``apb_pclk`` after ``apb_presetn`` or
``rst_n`` is asserted, and rises again at the third rising edge after both are
deasserted, so a transfer whose setup phase ends at the first rising edge after
the release completes at the fourth. A transfer waits while ``apb_pready`` is
low, and its PSLVERR and PRDATA are decided in the cycle before it completes,
when the registers are already out of reset. A transfer that completes at the
edge where ``apb_pready`` falls is still served, and its write is then cleared
by the reset one edge later. ``apb_paddr[1:0]`` is ignored; every register is 32
bits wide. An access is refused with ``apb_pslverr`` high in the cases listed in
Section 3.4. A refused write changes nothing; a refused read returns zero.

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. RW registers are in the APB domain and are
reset by ``apb_presetn`` and by ``rst_n``, except PLL_CONTROL, which only
``rst_n`` resets. RO registers marked "core" are copies of core state, refreshed
at least every 2 us while the core runs (Section 5.4).

======= ================= ==== ============ =========================================
Offset  Name              Acc  Reset        Function
======= ================= ==== ============ =========================================
0x000   ID                RO   0x43534952   block identifier
0x004   CAPABILITY        RO   see 3.2      rotation units and candidate count
0x008   CONTROL           RW   0x00000001   selection mode
0x00C   COMMIT            RW   0x00000000   commit request and status
0x010   BANDWIDTH         RW   0x00000111   NRB and CRB offset
0x014   SCORE_THRESHOLD   RW   0x00010000   detector threshold
0x018   RANK_THRESHOLD    RW   0x00000400   eigenvalue threshold, fraction of the largest
0x01C   HOLD_SLOTS        RW   0x00000020   expiry of the active candidate
0x020   SLOT_IDLE         RW   0x00000000   idle time that ends a slot
0x024   TRS_CONFIG        RW   0x00000000   TRS set-up
0x030   PLL_CONTROL       RW   0x02716000   PLL enable and dividers
0x034   STATUS            RO   (core)       lock, readiness, active candidate
0x040   COUNTS_0          RO   (core)       symbol drops, occasion overflows
0x044   COUNTS_1          RO   (core)       incomplete occasions, record drops
0x100   CANDIDATE_0       RW   0x00000000   candidate 0
0x104   CANDIDATE_1       RW   0x00000000   candidate 1
...     ...
0x11C   CANDIDATE_7       RW   0x00000000   candidate 7
======= ================= ==== ============ =========================================

3.2 Fields
----------

The fields of each register are given below. Bits not listed read as zero and
are ignored on write.

**CAPABILITY** (RO): [3:0] ROTATION_UNITS (1 or 2), [7:4] candidates (8),
[16:8] channel-store RBs per occasion (273).

**CONTROL**: [0] AUTO (1: automatic candidate selection, 0: pinned),
[6:4] PINNED (the candidate used while AUTO is 0).

**COMMIT**: write 1 to [0] to request a commit. Read [0] BUSY, high from the
accepted request until the core applies the copied configuration.

**BANDWIDTH**: [8:0] NRB, the number of RBs in every symbol, 1 to 273;
[24:16] CRB_START, the common RB index of RB 0 of the bandwidth part, 0 to 274.
The reset value is NRB 273, CRB_START 0.

**SCORE_THRESHOLD**: [31:0] a candidate passes in a slot when its score is at
least this value (Section 4.3).

**RANK_THRESHOLD**: [15:0] T, in units of 2^-16. An eigenvalue counts toward the
rank when it is at least T x 2^-16 of the largest.

**HOLD_SLOTS**: [7:0] H. The active candidate's score expires after H slot ends
in a row in which it did not pass. H = 0 means that it never expires.

**SLOT_IDLE**: [23:0] core cycles without a beat, after the last beat of a
symbol, that end the slot. Zero disables the idle end.

**TRS_CONFIG**: [0] ENABLE, [3:2] K0 (first TRS subcarrier in the RB, 0 to 3),
[7:4] L0 (first TRS symbol, 0 to 9; the second is L0 + 4),
[14:8] SLOT (first slot of the two-slot occasion, 0 to 78),
[25:16] NID (scrambling ID, 0 to 1023).

**PLL_CONTROL**: [0] ENABLE, [14:8] REFDIV, [25:16] FBDIV. The reset value is
ENABLE 0, REFDIV 96, FBDIV 625. The PLL runs while ENABLE is high and ``rst_n`` is
high. The enable reaches the PLL three ``apb_pclk`` cycles after the write that
sets it.

**STATUS** (RO): [0] PLL_LOCK (synchronized to ``apb_pclk``), [1] CORE_READY
(core out of reset and configuration loaded), [2] BUSY (copy of COMMIT.BUSY),
[6:4] ACTIVE (active candidate), [7] ACTIVE_VALID, [8] PINNED (copy of
not CONTROL.AUTO as the core uses it).

**COUNTS_0** (RO, core): [15:0] SYMBOL_DROPS, [31:16] OCCASION_OVERFLOWS.
**COUNTS_1** (RO, core): [15:0] INCOMPLETE_OCCASIONS, [31:16] RECORD_DROPS.
Each counter saturates at 0xFFFF and is cleared by a core reset.

**CANDIDATE_c**: [0] VALID, [3:1] ROW (1 to 5), [5:4] CDM (0 noCDM, 1 FD-CDM2,
2 CDM4), [7:6] DENSITY (0: density 1, 1: density 0.5 on even common RBs,
2: density 0.5 on odd common RBs, 3: density 3), [11:8] K0 (first subcarrier),
[15:12] L0 (first symbol), [25:16] NID (scrambling ID n_ID).

3.3 Candidate patterns
----------------------

A candidate describes one CSI-RS resource of 38.211 Table 7.4.1.5.3-1 with at
most four ports. The legal combinations are listed below; k0 and l0 are the
fields K0 and L0. "REs" lists the subcarriers (within the RB) and symbols of one
RB. Index i numbers the REs of one RB in the order given; it is the k' and l'
position that the despreader uses.

===== ===== ====== ======== ========================================== ===== ======== =======
ROW   CDM   Ports  DENSITY  REs (subcarrier, symbol) by index i        K0    L0       alpha
===== ===== ====== ======== ========================================== ===== ======== =======
1     0     1      3        0:(k0,l0) 1:(k0+4,l0) 2:(k0+8,l0)          0-3   0-13     3
2     0     1      0,1,2    0:(k0,l0)                                  0-11  0-13     rho
3     1     2      0,1,2    0:(k0,l0) 1:(k0+1,l0)                      0-10  0-13     2 rho
4     1     4      0        0:(k0,l0) 1:(k0+1,l0) 2:(k0+2,l0)          0-8   0-13     2
                            3:(k0+3,l0)
5     1     4      0        0:(k0,l0) 1:(k0+1,l0) 2:(k0,l0+1)          0-10  0-12     2
                            3:(k0+1,l0+1)
5     2     4      0        same REs as row 5 with CDM 1               0-10  0-12     2
===== ===== ====== ======== ========================================== ===== ======== =======

Row 5 with CDM 2 is one CDM4 (FD2-TD2) group on the REs of row 5, as the first
CDM group of row 8 carries ports 0 to 3. rho is the density (1 or 0.5).

A write of CANDIDATE_c with VALID high and any other combination, or with K0 or
L0 outside the listed range, is refused. A write with VALID low is always
accepted and disables the candidate.

An RB carries the candidate if the density is 1 or 3, or if the density is 0.5
and (n + CRB_START) mod 2 equals 0 (DENSITY 1) or 1 (DENSITY 2), where n is the
RB index within the bandwidth part.

3.4 Refused accesses
--------------------

An access completes with PSLVERR high in each case below; otherwise PSLVERR is
low.

1. Any address not in the map of Section 3.1.
2. A write to an RO register.
3. A write to CONTROL, BANDWIDTH, SCORE_THRESHOLD, RANK_THRESHOLD, HOLD_SLOTS,
   SLOT_IDLE, TRS_CONFIG, COMMIT or any CANDIDATE while COMMIT.BUSY is high.
   The order of a write and a commit is therefore never in question: a write
   either lands before the commit request and is copied, or is refused.
4. A write of a value outside a field's range (NRB 0 or over 273, CRB_START
   over 274, TRS K0, L0 or SLOT outside their ranges, an illegal candidate).
5. A write to PLL_CONTROL that changes REFDIV or FBDIV while ENABLE is high, or
   that changes either and sets ENABLE in the same write. A write that only
   changes ENABLE is accepted.
6. A write of COMMIT with bit 0 high, or a read of COUNTS_0 or COUNTS_1, while
   the core is in reset (STATUS.CORE_READY low). STATUS is always readable;
   while the core is in reset its bits 2 to 8 read as zero.

4 Function and results
======================

4.1 Descrambling
----------------

Each RE of a candidate (or of the TRS) is descrambled with the candidate's
pseudo-random sequence, 38.211 section 7.4.1.5.2. The sequence c(i) is the Gold
sequence of section 5.2.1 with

  c_init = (2^10 x (14 x n_s + l + 1) x (2 x n_ID + 1) + n_ID) mod 2^31,

where n_s and l are the slot and symbol of the RE (from ``re_tuser``) and n_ID
the candidate's NID. The RE of RB n (within the bandwidth part) at index i uses
the sequence pair m' = floor((n + CRB_START) x alpha) + k' + floor(kbar x rho /
12), as section 7.4.1.5.3, with alpha from the table of Section 3.3. For the
patterns supported this is:

* ROW 1: m' = 3 x (n + CRB_START) + i;
* ROW 2: m' = floor((n + CRB_START) x rho);
* ROW 3: m' = floor(2 x rho x (n + CRB_START)) + i;
* ROW 4: m' = 2 x (n + CRB_START) + (i mod 2);
* ROW 5: m' = 2 x (n + CRB_START) + (i mod 2).

With y = yI + j yQ the received RE of one antenna and c0 = c(2m'),
c1 = c(2m' + 1), the descrambled RE is

  d = y x ((1 - 2 c0) - j (1 - 2 c1)),

that is dI = s0 yI + s1 yQ and dQ = s0 yQ - s1 yI with s0 = 1 - 2 c0 and
s1 = 1 - 2 c1. This is y times the conjugate of the QPSK reference symbol,
scaled by sqrt(2). dI and dQ are kept exact in 18-bit signed form (17 bits
suffice unless an input is -32768).

4.2 Channel estimate and channel store
--------------------------------------

For the active candidate (Section 4.4), each RB that carries it gives, for each
antenna, one estimate per port. With d_i the descrambled RE at index i of the RB
(Section 3.3), the port sums are:

======= =========================================================================
Pattern Port sums s_p
======= =========================================================================
ROW 1   s0 = d0 + d1 + d2 (n = 3)
ROW 2   s0 = d0 (n = 1)
ROW 3   s0 = d0 + d1, s1 = d0 - d1 (n = 2)
ROW 4   s0 = d0 + d1, s1 = d0 - d1, s2 = d2 + d3, s3 = d2 - d3 (n = 2)
ROW 5/1 s0 = d0 + d1, s1 = d0 - d1, s2 = d2 + d3, s3 = d2 - d3 (n = 2)
ROW 5/2 s0 = d0 + d1 + d2 + d3, s1 = d0 - d1 + d2 - d3,
        s2 = d0 + d1 - d2 - d3, s3 = d0 - d1 - d2 + d3 (n = 4)
======= =========================================================================

These are the OCC of 38.211 Tables 7.4.1.5.3-2 to 7.4.1.5.3-4. Each estimate is
the average h_p = sat16(floor((s_p x R[n] + 32768) / 65536)), applied to I and Q
alike, where R[1] = 65536, R[2] = 32768, R[3] = 21845, R[4] = 16384, floor
rounds toward minus infinity, and sat16 saturates to -32768..32767. Ports at and
above the candidate's port count are zero.

The channel store holds, per antenna and RB, one 128-bit word: port p's estimate
in bits [32p+15:32p] (I) and [32p+31:32p+16] (Q). There are two occasion
buffers, each with room for 273 RBs of all four antennas.

4.3 Detector
------------

Each valid candidate is scored in every slot. A detection unit is one antenna's
coherent sum, on one symbol, of the REs below, over a block of up to four
consecutive RBs that carry the candidate:

===== ===== =================================================================
ROW   CDM   Units per symbol and RB block, with the REs summed in each RB
===== ===== =================================================================
1     0     one: d0 + d1 + d2
2     0     one: d0
3     1     one: d0 + d1
4     1     two: d0 + d1, and d2 + d3
5     1, 2  one on symbol l0: d0 + d1; one on symbol l0 + 1: d2 + d3
===== ===== =================================================================

The RBs that carry the candidate in a symbol are numbered j = 0, 1, 2, ... in
increasing RB order, and block b holds RBs 4b to 4b + 3; the last block of a
symbol may hold fewer. For unit u, S_u is the complex sum of its REs over the
block, and n_u the number of REs in that sum (REs per RB times RBs in the
block). Its power is

  q_u = floor((S_uI^2 + S_uQ^2) x R[n_u] / 65536),

with R[n] = round(65536 / n) for n = 1 to 12 (R[3] = 21845, R[5] = 13107,
R[6] = 10923, R[7] = 9362, R[9] = 7282, R[10] = 6554, R[11] = 5958,
R[12] = 5461). Over the slot, A is the sum of q_u over all units of all four
antennas in the symbols that were not dropped, saturating at 2^48 - 1, and U is
the number of those units. The score is floor(A / U), saturated at 2^32 - 1, or
0 when U is 0. The candidate passes when it is valid, U is not 0 and the score
is at least SCORE_THRESHOLD, which is the same as A >= SCORE_THRESHOLD x U.
Where scores are compared with one another (Section 4.4) the exact quotients
A / U are compared, not the rounded scores.

Noise alone then gives the same expected score for every pattern, so that one
threshold serves all candidates, and a coherent sum over four RBs separates the
right scrambling ID from a wrong one.

At each slot end the active candidate is updated (Section 4.4), and within 128
core cycles a detector record (Section 4.7) is produced with the scores, the
pass mask and the new active candidate.

4.4 Active candidate and occasions
----------------------------------

The core holds an active candidate, a valid bit, and the active candidate's
reference score. After a core reset there is none. In pinned mode
(CONTROL.AUTO 0), the active candidate is PINNED, always valid, and the rules
below for automatic mode do not apply. When AUTO returns to 1 there is no active
candidate. In automatic mode, at each slot end:

1. If the active candidate passed in the slot, its reference score becomes its
   score in this slot and its miss count is cleared; otherwise its miss count
   increments, and while it is at least HOLD_SLOTS (not zero) the reference
   score is expired. This holds for a count reached before a commit changed
   HOLD_SLOTS, since a commit leaves the active candidate, its reference score
   and its miss count as they are.
2. Of the candidates that passed, the one with the highest score (the lowest
   index among equals) is the best.
3. The best becomes active, with its score as the reference score, if there is
   no active candidate, or the reference score is expired, or the best's score
   is greater than the reference score.

The update is complete within 72 core cycles of the slot end. The despreader
follows, throughout a slot, the candidate that is active when the slot's first
beat reaches it through the ingress and descrambler stages, so a slot that
starts at least 64 core cycles after the previous slot end is despread for the
candidate made active at that end. For a slot that starts sooner, the choice
between the old and the new active candidate is free. Its occasion starts at the
first beat of symbol l0 of that candidate in the slot. A buffer is then claimed
if one is free; if none is free the occasion is lost and OCCASION_OVERFLOWS
increments, and it counts in no other counter. The input stream is never
stalled. For ROW 5 the occasion spans symbols l0 and l0 + 1; if symbol l0 is not
received, the slot has no occasion.

At the slot end the occasion is complete if every symbol of its pattern was
received whole. A complete occasion whose candidate passed in the same slot is
handed to the rank engine. Any other claimed buffer is freed at the same time,
and an incomplete occasion also increments INCOMPLETE_OCCASIONS. Hand-over
happens within 72 core cycles of the slot end. The rank engine takes occasions
in the order handed over, and frees a buffer once the last RB's words have been
read.

An active candidate whose VALID is low, pinned or disabled by a commit, still
claims a buffer at its L0 and frees it at the slot end, with the counts above,
but it never passes, so its occasions are never handed over.

4.5 Rank engine
---------------

For each RB of an occasion that carries its candidate, in increasing RB order,
the rank engine reads the four antennas' words and forms the 4x4 Hermitian Gram
matrix G = H H^H, where H(a, p) is port p's estimate at antenna a. It computes
the eigenvalues of G by four cyclic Jacobi sweeps, sorts them so that
lambda_1 >= lambda_2 >= lambda_3 >= lambda_4 >= 0, and writes a rank record.

Each eigenvalue is reported as an unsigned 32-bit mantissa m_i with a shared
exponent e (0 to 63): lambda_i = m_i x 2^e, in units of the squared LSB of the
channel-store fields. The engine chooses e so that m_1 < 2^32 and, when e is
not zero, m_1 >= 2^29; when G is zero every m_i and e are zero. The eigenvalues of
the exact G are matched to within 2^-12 x lambda_1 + 2^(e+2) each.

The rank is the number of i in 1..4 with m_i x 65536 >= RANK_THRESHOLD x m_1,
and 0 when m_1 is 0. The condition number is floor(65536 x m_1 / m_P) in
unsigned 16.16 format, saturated at 0xFFFFFFFF, where P is the candidate's port
count. It is 0xFFFFFFFF when m_P is 0 and m_1 is not, and 0 when m_1 is 0. Rank
and condition number are exact functions of the reported mantissas. An
occasion's rank uses the RANK_THRESHOLD applied when the rank engine takes the
occasion.

While ``res_tready`` is high, the interval between the starts of two successive
RBs is at most 320 core cycles with ROTATION_UNITS = 2, and at most 600 with 1. Section 4.8 states
when the engine stalls.

4.6 TRS estimator
-----------------

While TRS_CONFIG.ENABLE is high, the TRS occupies, in every RB, subcarriers
K0, K0 + 4 and K0 + 8 of symbols L0 and L0 + 4 of slots SLOT and SLOT + 1, with
the sequence of ROW 1 and NID from TRS_CONFIG. Let d be its descrambled REs
(Section 4.1), and h(s, l, n) the scaled RB average of antenna a,
sat16(floor((d0 + d1 + d2) / 4)) for I and Q (divided by 4, not 3, to avoid a
division), where s is 0 for SLOT and 1 for
SLOT + 1. The estimator accumulates, over all four antennas:

* R_f, the sum over the four TRS symbols and every pair of TRS REs four
  subcarriers apart in the symbol (within and across RBs) of conj(d(k)) x
  d(k + 4);
* R_4, the sum over both slots and every RB of conj(h(s, L0, n)) x
  h(s, L0 + 4, n);
* R_14, the sum over every RB of conj(h(0, L0, n)) x h(1, L0, n) +
  conj(h(0, L0 + 4, n)) x h(1, L0 + 4, n).

Each sum is exact in 48-bit two's complement. At the end of slot SLOT + 1 a TRS
record is written, or dropped (Section 4.8), within 135 core cycles, with the
sums and the phase of each, in units of 2^-16 of a turn, in [-0.5, 0.5) turn. A
phase is within 4 units of the exact angle; the phase of a zero sum is zero. An
occasion that misses one of its four symbols, has one dropped, or in which slot
SLOT + 1 does not directly follow slot SLOT, gives no record. A dropped symbol
other than the four TRS symbols does not affect the occasion. The next occasion
can start as soon as slot SLOT + 1 ends.

The phases give the delay spread estimate and the Doppler shift: the delay is
-phase_f / (4 x subcarrier spacing), and the Doppler shift phase_14 / (14 x
symbol duration).

4.7 Records
-----------

Every record starts with a header word. The common header fields are:

========= ==========================================================
Bits      Field
========= ==========================================================
[63:60]   type: 1 rank, 2 detector, 3 TRS
[59]      restart: first record written after a core reset
[58:52]   slot number (rank: the occasion's slot; TRS: SLOT)
[51:48]   number of words after the header (rank 3, detector 4, TRS 7)
[47:40]   sequence number: 0 for the first record after a core reset, then
          incremented for every record written or dropped, modulo 256
========= ==========================================================

The type-specific header bits and the following words are:

**Rank record** (4 words): header [38:36] candidate, [34:32] port count P,
[24:16] RB index n, [15] last RB of the occasion, [8:0] RBs in the occasion.
Word 1: [63:32] m_1, [31:0] m_2. Word 2: [63:32] m_3, [31:0] m_4.
Word 3: [63:32] condition number, [13:8] e, [2:0] rank.

**Detector record** (5 words): header [39:32] pass mask (bit c for candidate
c), [30:28] active candidate after the update, [27] active valid, [26] pinned.
Word 1: [31:0] score of candidate 0, [63:32] candidate 1. Words 2 to 4:
candidates 2 to 7 likewise. An invalid candidate scores zero.

**TRS record** (8 words): header [15:0] zero. Words 1 and 2: R_f I and Q;
words 3 and 4: R_4 I and Q; words 5 and 6: R_14 I and Q, each a 48-bit value
sign-extended to 64 bits. Word 7: [47:32] phase of R_f, [31:16] phase of R_4,
[15:0] phase of R_14, signed.

4.8 Result FIFO and back-pressure
---------------------------------

Records pass through a 32-word FIFO. A detector or TRS record is written whole
when it is produced if the FIFO has room for it; otherwise it is dropped whole,
its sequence number is used, and RECORD_DROPS increments. The rank engine
writes a rank record only while at least 17 words are free (its own 4 words plus
one detector and one TRS record); otherwise it stalls, and the stall holds up
the next RB. When a detector and a TRS record are ready in the same cycle, the
detector record is written first. Otherwise records are written in the order in
which they become ready, and a rank record never overtakes either.

5 Resets and configuration
==========================

5.1 Resets
----------

=========== ============ =====================================================
Reset       Minimum      Effect
=========== ============ =====================================================
rst_n       100 ns       PLL disabled and PLL_CONTROL to its reset value; APB
                         registers to reset values; core reset until the PLL
                         is enabled again and locked
apb_presetn 2 apb_pclk   APB registers except PLL_CONTROL to reset values; APB
            cycles       side of the configuration transfer restarted; the
                         core keeps running on its loaded configuration
PLL unlock  none         core reset while the PLL is unlocked or disabled
=========== ============ =====================================================

Each reset is asserted asynchronously and released synchronously to its clock.
The core leaves reset 16 core cycles after lock is seen, copies the committed
configuration (Section 5.3) and only then raises ``re_tready``; a loss of lock
or a PLL re-program never leaves the core on default settings. A core reset
clears the core's state: slot, scores, active candidate, occasion buffers (their
contents are not cleared, but all are free), rank engine, TRS sums, FIFO and
counters. The first access after a reset ends waits until ``apb_pready`` is
high (Section 2.6) and is then served normally.

An APB reset alone resets every APB register except PLL_CONTROL, so software
must write its configuration again before the next commit. The core runs on
its last loaded configuration meanwhile.

5.2 PLL programming
-------------------

REFDIV and FBDIV may change only while ENABLE is low, and never in the write
that sets ENABLE (Section 3.4). The enable reaches the PLL three ``apb_pclk``
cycles (30 ns, more than two ``ref_clk`` periods) after the write that sets it,
so the divider inputs are stable at every ``ref_clk`` edge while the PLL runs.
Lock follows within 20 us of the enable. Clearing ENABLE stops the core clock
and resets the core.

An APB reset alone keeps the core on its loaded
configuration only while the core clock is at least 400 MHz. The core captures
a commit up to four core cycles after its request, and an APB reset clears the
request and the committed registers on one ``apb_pclk`` edge, so at a slower
clock an APB reset during a commit can leave the core on the register defaults.

5.3 Configuration commit
------------------------

The registers CONTROL, BANDWIDTH, SCORE_THRESHOLD, RANK_THRESHOLD, HOLD_SLOTS,
SLOT_IDLE, TRS_CONFIG and CANDIDATE_0 to 7 form the committed configuration.
Writing 1 to COMMIT copies them into the core. COMMIT.BUSY is high until the
core applies the copy. The core applies it between slots: at once if no slot is
open, otherwise at the slot end; the copy takes up to 5,000 core cycles before
it can be applied, because the descrambler prepares its sequence offsets for
CRB_START first. The new configuration governs every slot that starts after it
is applied. Writes to the committed registers are refused while BUSY is high.

When the core leaves reset the APB side copies the configuration again without
a request, and ``re_tready`` rises once it is applied. COMMIT.BUSY is high
during that copy too.

5.4 Status transfer
-------------------

The core sends its counters and status to the APB side continuously through a
four-phase handshake. An APB read returns the last value received, which is at
most 2 us old while the core runs. A counter or STATUS field shows an event
within 128 core cycles of the beat or slot end that causes it. STATUS.CORE_READY
rises only after the first status transfer that follows the core's first
configuration apply, so counters read once CORE_READY is high never show values
from before a core reset.

6 Shared resources and ordering
===============================

The cases in which two requests meet on one resource, and their outcome, are
listed below.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
Channel-store macro, despreader write and   The despreader always wins; the rank engine's read
rank engine read in one cycle               waits one cycle. The despreader never writes a buffer
                                            that the rank engine is reading.
APB write to a committed register during    Refused with PSLVERR (Section 3.4)
a pending commit
COMMIT written while BUSY                   Refused with PSLVERR
Divider write while the PLL runs            Refused with PSLVERR
Result back-pressure at slot end            Detector and TRS records are written if they fit, else
                                            dropped and counted; rank records wait
Both occasion buffers busy at an occasion   Occasion lost, OCCASION_OVERFLOWS increments
Commit applied while a slot is open         Applied at the slot end
Candidate change by the detector within     The despreader keeps the candidate that was active at
a slot                                      the slot's first symbol
Transfer during core reset                  re_tready and res_tvalid low; APB accesses that need the
                                            core are refused (Section 3.4)
Transfer during APB reset                   The APB transfer waits with PREADY low and is served
                                            once the reset ends; the RE and result streams go on
Detector and TRS record ready together      Detector record first
=========================================== =====================================================
