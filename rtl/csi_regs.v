// ==================================================================
// csi_regs.v
// APB slave and register file
// ==================================================================

module csi_regs #(
  parameter ROTATION_UNITS = 2
) (
  input         apb_clk,
  input         apb_rst_n,
  input         apb_chip_rst_n,
  input         scan_en,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        pll_enable,
  output [6:0]  pll_refdiv,
  output [9:0]  pll_fbdiv,
  input         pll_lock_apb,
  output        commit_request,
  input         commit_busy,
  input         core_ready_apb,
  input  [2:0]  st_active,
  input         st_active_valid,
  input         st_pinned,
  input  [15:0] st_symbol_drops,
  input  [15:0] st_occasion_overflows,
  input  [15:0] st_incomplete_occasions,
  input  [15:0] st_record_drops,
  output        cmt_auto,
  output [2:0]  cmt_pinned,
  output [8:0]  cmt_nrb,
  output [8:0]  cmt_crb_start,
  output [31:0] cmt_score_threshold,
  output [15:0] cmt_rank_threshold,
  output [7:0]  cmt_hold_slots,
  output [23:0] cmt_slot_idle,
  output        cmt_trs_enable,
  output [1:0]  cmt_trs_k0,
  output [3:0]  cmt_trs_l0,
  output [6:0]  cmt_trs_slot,
  output [9:0]  cmt_trs_nid,
  output [7:0]  cmt_cand_valid,
  output [23:0] cmt_cand_row,
  output [15:0] cmt_cand_cdm,
  output [15:0] cmt_cand_density,
  output [31:0] cmt_cand_k0,
  output [31:0] cmt_cand_l0,
  output [79:0] cmt_cand_nid
);

  // ----------------------------------------------------------------
  // Local resets
  // ----------------------------------------------------------------

  // Each reset takes effect on the edge after its input falls, through
  // the local register, and ends as soon as the input rises. PREADY is
  // the APB register apb_rst_q, so a transfer waits until the register
  // file has been out of reset for a whole cycle.
  reg  apb_rst_q;
  reg  chip_rst_q;
  wire apb_reset_n  = apb_rst_n | apb_rst_q;
  wire chip_reset_n = apb_chip_rst_n | chip_rst_q;

  always @(posedge apb_clk)
    apb_rst_q <= apb_rst_n;

  always @(posedge apb_clk)
    chip_rst_q <= apb_chip_rst_n;

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  wire [9:0] word = apb_paddr[11:2];

  wire hit_id        = (word == 10'h000);
  wire hit_cap       = (word == 10'h001);
  wire hit_control   = (word == 10'h002);
  wire hit_commit    = (word == 10'h003);
  wire hit_bandwidth = (word == 10'h004);
  wire hit_score     = (word == 10'h005);
  wire hit_rank      = (word == 10'h006);
  wire hit_hold      = (word == 10'h007);
  wire hit_idle      = (word == 10'h008);
  wire hit_trs       = (word == 10'h009);
  wire hit_pll       = (word == 10'h00C);
  wire hit_status    = (word == 10'h00D);
  wire hit_counts0   = (word == 10'h010);
  wire hit_counts1   = (word == 10'h011);
  wire hit_cand      = (word[9:3] == 7'h08);
  wire [2:0] cand_index = word[2:0];

  wire hit_committed = hit_control | hit_bandwidth | hit_score | hit_rank | hit_hold | hit_idle | hit_trs | hit_cand;
  wire hit_counts    = hit_counts0 | hit_counts1;
  wire hit_core      = hit_status | hit_counts;
  wire hit_ro        = hit_id | hit_cap | hit_core;
  wire mapped        = hit_ro | hit_committed | hit_commit | hit_pll;

  // access phase completed
  wire access = apb_psel & apb_penable & apb_pready;
  wire write  = access & apb_pwrite;

  // ----------------------------------------------------------------
  // Write range checks
  // ----------------------------------------------------------------

  wire [8:0] new_nrb       = apb_pwdata[8:0];
  wire [8:0] new_crb_start = apb_pwdata[24:16];
  wire       bandwidth_bad = (new_nrb == 9'd0) | (new_nrb > 9'd273) | (new_crb_start > 9'd274);

  wire [3:0] new_trs_l0    = apb_pwdata[7:4];
  wire [6:0] new_trs_slot  = apb_pwdata[14:8];
  wire       trs_bad       = (new_trs_l0 > 4'd9) | (new_trs_slot > 7'd78);

  // candidate pattern
  wire       new_valid   = apb_pwdata[0];
  wire [2:0] new_row     = apb_pwdata[3:1];
  wire [1:0] new_cdm     = apb_pwdata[5:4];
  wire [1:0] new_density = apb_pwdata[7:6];
  wire [3:0] new_k0      = apb_pwdata[11:8];
  wire [3:0] new_l0      = apb_pwdata[15:12];

  wire l0_to_13    = (new_l0 <= 4'd13);
  wire half_or_one = (new_density != 2'd3);

  wire row1_legal = (new_row == 3'd1) & (new_cdm == 2'd0) & (new_density == 2'd3) & (new_k0 <= 4'd3) & l0_to_13;
  wire row2_legal = (new_row == 3'd2) & (new_cdm == 2'd0) & half_or_one & (new_k0 <= 4'd11) & l0_to_13;
  wire row3_legal = (new_row == 3'd3) & (new_cdm == 2'd1) & half_or_one & (new_k0 <= 4'd10) & l0_to_13;
  wire row4_legal = (new_row == 3'd4) & (new_cdm == 2'd1) & (new_density == 2'd0) & (new_k0 <= 4'd8) & l0_to_13;
  wire row5_legal = (new_row == 3'd5) & ((new_cdm == 2'd1) | (new_cdm == 2'd2)) & (new_density == 2'd0) & (new_k0 <= 4'd10) & (new_l0 <= 4'd12);

  wire candidate_bad = new_valid & ~(row1_legal | row2_legal | row3_legal | row4_legal | row5_legal);

  // PLL dividers move only with the PLL disabled and left disabled.
  reg        pll_enable_q;
  reg [6:0]  pll_refdiv_q;
  reg [9:0]  pll_fbdiv_q;

  wire divider_change = (apb_pwdata[14:8] != pll_refdiv_q) | (apb_pwdata[25:16] != pll_fbdiv_q);
  wire pll_bad        = divider_change & (pll_enable_q | apb_pwdata[0]);

  // ----------------------------------------------------------------
  // Refusal
  // ----------------------------------------------------------------

  wire write_refused = ~mapped
                     | hit_ro
                     | ((hit_committed | hit_commit) & commit_busy)
                     | (hit_bandwidth & bandwidth_bad)
                     | (hit_trs & trs_bad)
                     | (hit_cand & candidate_bad)
                     | (hit_pll & pll_bad)
                     | (hit_commit & apb_pwdata[0] & ~core_ready_apb);

  wire read_refused = ~mapped | (hit_counts & ~core_ready_apb);

  // Response registered ahead of the completing cycle
  // The access is decided on the setup edge and again on each wait edge,
  // so that PRDATA and PSLVERR leave from flops and fit the 4.5 ns output
  // budget after a 4.5 ns input delay. The last decision is taken with the
  // register file out of reset, and the write follows it.
  wire decide = apb_psel & (~apb_penable | ~apb_pready);
  reg  refused_q;

  always @(posedge apb_clk)
    if (decide)
      refused_q <= apb_pwrite ? write_refused : read_refused;
    else
      refused_q <= 1'b0;

  wire write_ok = write & ~refused_q;

  assign apb_pready  = apb_rst_q;
  assign apb_pslverr = refused_q;

  assign commit_request = write_ok & hit_commit & apb_pwdata[0];

  // ----------------------------------------------------------------
  // CONTROL
  // ----------------------------------------------------------------

  reg       auto_q;
  reg [2:0] pinned_q;

  always @(posedge apb_clk)
    if (!apb_reset_n) begin
      auto_q   <= 1'b1;
      pinned_q <= 3'd0;
    end else if (write_ok & hit_control) begin
      auto_q   <= apb_pwdata[0];
      pinned_q <= apb_pwdata[6:4];
    end

  // ----------------------------------------------------------------
  // BANDWIDTH
  // ----------------------------------------------------------------

  wire bandwidth_clk;
  reg [8:0] nrb_q;
  reg [8:0] crb_start_q;

  csi_clock_gate u_gate_bandwidth (
    .clk         (apb_clk),
    .enable      (~apb_reset_n | (write_ok & hit_bandwidth)),
    .test_enable (scan_en),
    .gated_clk   (bandwidth_clk)
  );

  always @(posedge bandwidth_clk)
    if (!apb_reset_n) begin
      nrb_q       <= 9'd273;
      crb_start_q <= 9'd0;
    end else begin
      nrb_q       <= new_nrb;
      crb_start_q <= new_crb_start;
    end

  // ----------------------------------------------------------------
  // SCORE_THRESHOLD
  // ----------------------------------------------------------------

  wire score_clk;
  reg [31:0] score_q;

  csi_clock_gate u_gate_score (
    .clk         (apb_clk),
    .enable      (~apb_reset_n | (write_ok & hit_score)),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always @(posedge score_clk)
    if (!apb_reset_n)
      score_q <= 32'h0001_0000;
    else
      score_q <= apb_pwdata;

  // ----------------------------------------------------------------
  // RANK_THRESHOLD
  // ----------------------------------------------------------------

  wire rank_clk;
  reg [15:0] rank_q;

  csi_clock_gate u_gate_rank (
    .clk         (apb_clk),
    .enable      (~apb_reset_n | (write_ok & hit_rank)),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always @(posedge rank_clk)
    if (!apb_reset_n)
      rank_q <= 16'h0400;
    else
      rank_q <= apb_pwdata[15:0];

  // ----------------------------------------------------------------
  // HOLD_SLOTS
  // ----------------------------------------------------------------

  wire hold_clk;
  reg [7:0] hold_q;

  csi_clock_gate u_gate_hold (
    .clk         (apb_clk),
    .enable      (~apb_reset_n | (write_ok & hit_hold)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk)
    if (!apb_reset_n)
      hold_q <= 8'h20;
    else
      hold_q <= apb_pwdata[7:0];

  // ----------------------------------------------------------------
  // SLOT_IDLE
  // ----------------------------------------------------------------

  wire idle_clk;
  reg [23:0] idle_q;

  csi_clock_gate u_gate_idle (
    .clk         (apb_clk),
    .enable      (~apb_reset_n | (write_ok & hit_idle)),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always @(posedge idle_clk)
    if (!apb_reset_n)
      idle_q <= 24'd0;
    else
      idle_q <= apb_pwdata[23:0];

  // ----------------------------------------------------------------
  // TRS_CONFIG
  // ----------------------------------------------------------------

  wire trs_clk;
  reg       trs_enable_q;
  reg [1:0] trs_k0_q;
  reg [3:0] trs_l0_q;
  reg [6:0] trs_slot_q;
  reg [9:0] trs_nid_q;

  csi_clock_gate u_gate_trs (
    .clk         (apb_clk),
    .enable      (~apb_reset_n | (write_ok & hit_trs)),
    .test_enable (scan_en),
    .gated_clk   (trs_clk)
  );

  always @(posedge trs_clk)
    if (!apb_reset_n) begin
      trs_enable_q <= 1'b0;
      trs_k0_q     <= 2'd0;
      trs_l0_q     <= 4'd0;
      trs_slot_q   <= 7'd0;
      trs_nid_q    <= 10'd0;
    end else begin
      trs_enable_q <= apb_pwdata[0];
      trs_k0_q     <= apb_pwdata[3:2];
      trs_l0_q     <= new_trs_l0;
      trs_slot_q   <= new_trs_slot;
      trs_nid_q    <= apb_pwdata[25:16];
    end

  // ----------------------------------------------------------------
  // PLL_CONTROL
  // ----------------------------------------------------------------

  // Only the chip reset returns PLL_CONTROL to its default.
  wire pll_clk;
  wire pll_write = write_ok & hit_pll;

  csi_clock_gate u_gate_pll (
    .clk         (apb_clk),
    .enable      (~chip_reset_n | pll_write),
    .test_enable (scan_en),
    .gated_clk   (pll_clk)
  );

  always @(posedge pll_clk)
    if (!chip_reset_n) begin
      pll_enable_q <= 1'b0;
      pll_refdiv_q <= 7'd96;
      pll_fbdiv_q  <= 10'd625;
    end else begin
      pll_enable_q <= apb_pwdata[0];
      pll_refdiv_q <= apb_pwdata[14:8];
      pll_fbdiv_q  <= apb_pwdata[25:16];
    end

  // PLL enable delay
  // The pin rises on the third apb_clk edge after the edge that stores
  // ENABLE, so the dividers are stable for more than two ref_clk periods
  // before the PLL starts. It falls on the edge that clears ENABLE, so a
  // divider write that follows never meets a running PLL.
  wire      pll_enable_next = pll_write ? apb_pwdata[0] : pll_enable_q;
  reg [2:0] pll_delay_q;

  always @(posedge apb_clk)
    if (!chip_reset_n)
      pll_delay_q <= 3'd0;
    else
      pll_delay_q <= {pll_delay_q[1:0], pll_enable_q} & {3{pll_enable_next}};

  assign pll_enable = pll_delay_q[2];
  assign pll_refdiv = pll_refdiv_q;
  assign pll_fbdiv  = pll_fbdiv_q;

  // ----------------------------------------------------------------
  // CANDIDATE_0 to CANDIDATE_7
  // ----------------------------------------------------------------

  wire [25:0] cand_q [0:7];

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_cand
      wire cand_clk;
      reg [25:0] field_q;

      csi_clock_gate u_gate (
        .clk         (apb_clk),
        .enable      (~apb_reset_n | (write_ok & hit_cand & (cand_index == c))),
        .test_enable (scan_en),
        .gated_clk   (cand_clk)
      );

      always @(posedge cand_clk)
        if (!apb_reset_n)
          field_q <= 26'd0;
        else
          field_q <= apb_pwdata[25:0];

      assign cand_q[c] = field_q;

      assign cmt_cand_valid[c]             = field_q[0];
      assign cmt_cand_row[3*c+2:3*c]       = field_q[3:1];
      assign cmt_cand_cdm[2*c+1:2*c]       = field_q[5:4];
      assign cmt_cand_density[2*c+1:2*c]   = field_q[7:6];
      assign cmt_cand_k0[4*c+3:4*c]        = field_q[11:8];
      assign cmt_cand_l0[4*c+3:4*c]        = field_q[15:12];
      assign cmt_cand_nid[10*c+9:10*c]     = field_q[25:16];
    end
  endgenerate

  // ----------------------------------------------------------------
  // Committed configuration
  // ----------------------------------------------------------------

  assign cmt_auto            = auto_q;
  assign cmt_pinned          = pinned_q;
  assign cmt_nrb             = nrb_q;
  assign cmt_crb_start       = crb_start_q;
  assign cmt_score_threshold = score_q;
  assign cmt_rank_threshold  = rank_q;
  assign cmt_hold_slots      = hold_q;
  assign cmt_slot_idle       = idle_q;
  assign cmt_trs_enable      = trs_enable_q;
  assign cmt_trs_k0          = trs_k0_q;
  assign cmt_trs_l0          = trs_l0_q;
  assign cmt_trs_slot        = trs_slot_q;
  assign cmt_trs_nid         = trs_nid_q;

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  // RBs per occasion (273) needs nine bits, so the field ends at bit 16.
  wire [3:0]  rotation_units = ROTATION_UNITS;
  wire [31:0] capability     = {15'd0, 9'd273, 4'd8, rotation_units};

  // STATUS bits 2 to 8 read as zero while the core is not ready.
  wire [6:0]  core_status = {st_pinned, st_active_valid, st_active, 1'b0, commit_busy} & {7{core_ready_apb}};
  wire [31:0] status      = {23'd0, core_status, core_ready_apb, pll_lock_apb};

  wire [31:0] counts0 = {st_occasion_overflows, st_symbol_drops};
  wire [31:0] counts1 = {st_record_drops, st_incomplete_occasions};

  wire [31:0] read_word =
      ({32{hit_id}}        & 32'h4353_4952)
    | ({32{hit_cap}}       & capability)
    | ({32{hit_control}}   & {25'd0, pinned_q, 3'd0, auto_q})
    | ({32{hit_commit}}    & {31'd0, commit_busy})
    | ({32{hit_bandwidth}} & {7'd0, crb_start_q, 7'd0, nrb_q})
    | ({32{hit_score}}     & score_q)
    | ({32{hit_rank}}      & {16'd0, rank_q})
    | ({32{hit_hold}}      & {24'd0, hold_q})
    | ({32{hit_idle}}      & {8'd0, idle_q})
    | ({32{hit_trs}}       & {6'd0, trs_nid_q, 1'b0, trs_slot_q, trs_l0_q, trs_k0_q, 1'b0, trs_enable_q})
    | ({32{hit_pll}}       & {6'd0, pll_fbdiv_q, 1'b0, pll_refdiv_q, 7'd0, pll_enable_q})
    | ({32{hit_status}}    & status)
    | ({32{hit_counts0}}   & counts0 & {32{core_ready_apb}})
    | ({32{hit_counts1}}   & counts1 & {32{core_ready_apb}})
    | ({32{hit_cand}}      & {6'd0, cand_q[cand_index]});

  wire        read_decide = decide & ~apb_pwrite & ~read_refused;
  wire        read_clk;
  reg  [31:0] read_q;

  csi_clock_gate u_gate_read (
    .clk         (apb_clk),
    .enable      (read_decide | (|read_q)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk)
    read_q <= read_decide ? read_word : 32'd0;

  assign apb_prdata = read_q;

endmodule
