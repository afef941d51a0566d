// ==================================================================
// csi_trs.v
// TRS correlations, TRS store and TRS record
// ==================================================================

module csi_trs (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ds_valid,
  input  [127:0] ds_data,
  input  [3:0]   ds_symbol,
  input  [6:0]   ds_slot,
  input  [8:0]   ds_rb,
  input          ds_first,
  input          ds_last,
  input          ds_good,
  input          ds_slot_first,
  input          ds_slot_end,
  input          ds_trs_hit,
  input  [1:0]   ds_trs_index,
  input  [1:0]   ds_trs_seq,
  input          cfg_trs_enable,
  input  [3:0]   cfg_trs_l0,
  input  [6:0]   cfg_trs_slot,
  input  [8:0]   cfg_nrb,
  output         trsrec_valid,
  output [63:0]  trsrec_data,
  output         trsrec_last,
  input          trsrec_ready
);

  localparam IDLE    = 2'd0;
  localparam FIRST   = 2'd1;
  localparam BETWEEN = 2'd2;
  localparam SECOND  = 2'd3;

  // TRS symbol of the occasion: {second slot, symbol L0 + 4}
  localparam S0_L0 = 2'd0;
  localparam S0_L4 = 2'd1;
  localparam S1_L0 = 2'd2;
  localparam S1_L4 = 2'd3;

  // minus the sign offsets of two csi_trs_mul products
  localparam [47:0] RF_OFFSET = 48'hfff7_7e00_0000;
  localparam [47:0] TC_OFFSET = 48'hfffd_bf00_0000;

  reg rst_q;

  always @(posedge clk)
    rst_q <= rst_n;

  genvar a;
  genvar b;

  // ----------------------------------------------------------------
  // Stage 1: input registers
  // ----------------------------------------------------------------

  reg         s1_valid;
  reg         s1_hit;
  reg         s1_slot_end;
  reg  [1:0]  s1_index;
  reg  [1:0]  s1_seq;
  reg  [8:0]  s1_rb;
  reg  [3:0]  s1_symbol;
  reg  [6:0]  s1_slot;
  reg         s1_first;
  reg         s1_last;
  reg         s1_good;
  reg         s1_slot_first;
  reg  [127:0] s1_data;
  wire        s1_data_clk;

  always @(posedge clk)
    if (!rst_q) begin
      s1_valid    <= 1'b0;
      s1_hit      <= 1'b0;
      s1_slot_end <= 1'b0;
    end else begin
      s1_valid    <= ds_valid;
      s1_hit      <= ds_valid & ds_trs_hit;
      s1_slot_end <= ds_slot_end;
    end

  always @(posedge clk) begin
    s1_index      <= ds_trs_index;
    s1_seq        <= ds_trs_seq;
    s1_rb         <= ds_rb;
    s1_symbol     <= ds_symbol;
    s1_slot       <= ds_slot;
    s1_first      <= ds_first;
    s1_last       <= ds_last;
    s1_good       <= ds_good;
    s1_slot_first <= ds_slot_first;
  end

  csi_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (ds_valid & ds_trs_hit),
    .test_enable (scan_en),
    .gated_clk   (s1_data_clk)
  );

  always @(posedge s1_data_clk)
    s1_data <= ds_data;

  // ----------------------------------------------------------------
  // Occasion tracking
  // ----------------------------------------------------------------

  reg  [1:0] occasion;
  reg  [3:0] symbol_good;
  reg        record_busy;
  reg  [3:0] occ_l0;
  reg  [6:0] occ_slot;
  reg  [8:0] occ_nrb;
  wire       occ_clk;

  wire [1:0] after_end = ~s1_slot_end          ? occasion
                       : (occasion == FIRST)   ? BETWEEN
                       :                         IDLE;

  wire record_go   = s1_slot_end & (occasion == SECOND) & (&symbol_good);
  wire new_slot    = s1_valid & s1_slot_first;
  wire start_second = new_slot & (after_end == BETWEEN) & (s1_slot == occ_slot + 7'd1);
  wire start_first  = new_slot & ~start_second & cfg_trs_enable & (s1_slot == cfg_trs_slot);

  wire [1:0] occasion_next = start_second ? SECOND
                           : start_first  ? FIRST
                           : new_slot     ? IDLE
                           :                after_end;

  wire in_occasion = (occasion == FIRST) | (occasion == SECOND);
  wire s1_at_l0    = (s1_symbol == occ_l0);
  wire s1_at_l4    = (s1_symbol == occ_l0 + 4'd4);
  wire closed_good = s1_valid & s1_last & s1_good & in_occasion;

  csi_clock_gate u_occ_gate (
    .clk         (clk),
    .enable      (start_first),
    .test_enable (scan_en),
    .gated_clk   (occ_clk)
  );

  // configuration sampled in the cycle after the first beat of slot SLOT
  always @(posedge occ_clk) begin
    occ_l0   <= cfg_trs_l0;
    occ_slot <= s1_slot;
    occ_nrb  <= cfg_nrb;
  end

  always @(posedge clk)
    if (!rst_q) begin
      occasion    <= IDLE;
      symbol_good <= 4'd0;
    end else begin
      occasion <= occasion_next;
      if (start_first)
        symbol_good <= 4'd0;
      else if (closed_good)
        symbol_good <= symbol_good | {(occasion == SECOND) & s1_at_l4,
                                      (occasion == SECOND) & s1_at_l0,
                                      (occasion == FIRST) & s1_at_l4,
                                      (occasion == FIRST) & s1_at_l0};
    end

  // ----------------------------------------------------------------
  // Descrambling, first half
  // ----------------------------------------------------------------

  // d = s0 t with t = y +/- ..., and the sign s0 is applied where d is
  // used, so t stays within 17 bits
  wire         same_sign = (s1_seq[0] == s1_seq[1]);
  wire [135:0] s1_t;

  generate
    for (a = 0; a < 4; a = a + 1) begin : g_unscramble
      wire [16:0] y_i = {s1_data[32*a+15], s1_data[32*a+15:32*a]};
      wire [16:0] y_q = {s1_data[32*a+31], s1_data[32*a+31:32*a+16]};

      assign s1_t[34*a+16:34*a]    = y_i + (y_q ^ {17{~same_sign}}) + {16'd0, ~same_sign};
      assign s1_t[34*a+33:34*a+17] = y_q + (y_i ^ {17{same_sign}}) + {16'd0, same_sign};
    end
  endgenerate

  // ----------------------------------------------------------------
  // Stage 2: TRS RE qualification
  // ----------------------------------------------------------------

  reg          s2_valid;
  reg          s2_hit;
  reg  [1:0]   s2_index;
  reg  [8:0]   s2_rb;
  reg  [3:0]   s2_symbol;
  reg          s2_first;
  reg          s2_negate;
  reg  [135:0] s2_t;
  wire         s2_clk;

  always @(posedge clk)
    if (!rst_q) begin
      s2_valid <= 1'b0;
      s2_hit   <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_hit   <= s1_hit;
    end

  always @(posedge clk) begin
    s2_index  <= s1_index;
    s2_rb     <= s1_rb;
    s2_symbol <= s1_symbol;
    s2_first  <= s1_first;
    s2_negate <= s1_seq[0];
  end

  csi_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_hit),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk)
    s2_t <= s1_t;

  wire       s2_at_l0 = (s2_symbol == occ_l0);
  wire       s2_at_l4 = (s2_symbol == occ_l0 + 4'd4);
  wire       take     = s2_hit & in_occasion & (s2_at_l0 | s2_at_l4) & (s2_rb < occ_nrb);
  wire [1:0] s2_part  = {occasion == SECOND, s2_at_l4};
  wire       rb_event = take & (s2_index == 2'd2);

  reg have_prev;
  reg fresh_rf;
  reg fresh_rb;

  wire pair     = take & have_prev & ~s2_first;
  wire clear_rf = take & fresh_rf;
  wire clear_rb = rb_event & fresh_rb;

  always @(posedge clk)
    if (!rst_q) begin
      have_prev <= 1'b0;
      fresh_rf  <= 1'b0;
      fresh_rb  <= 1'b0;
    end else begin
      have_prev <= take | (have_prev & ~(s2_valid & s2_first));
      if (start_first)
        fresh_rf <= 1'b1;
      else if (take)
        fresh_rf <= 1'b0;
      if (start_first)
        fresh_rb <= 1'b1;
      else if (rb_event)
        fresh_rb <= 1'b0;
    end

  // ----------------------------------------------------------------
  // Stage 3: descrambled REs
  // ----------------------------------------------------------------

  reg          s3_take;
  reg          s3_pair;
  reg          s3_clear;
  reg  [1:0]   s3_index;
  reg          s3_negate;
  reg          prev_negate;
  reg  [135:0] s3_t;
  reg  [135:0] prev_t;
  wire         s3_clk;

  csi_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_t        <= s2_t;
    s3_negate   <= s2_negate;
    prev_t      <= s3_t;
    prev_negate <= s3_negate;
    s3_pair     <= pair;
    s3_clear    <= clear_rf;
    s3_index    <= s2_index;
  end

  always @(posedge clk)
    if (!rst_q)
      s3_take <= 1'b0;
    else
      s3_take <= take;

  // ----------------------------------------------------------------
  // Frequency correlation, one antenna per cycle
  // ----------------------------------------------------------------

  reg        rf_active;
  reg [1:0]  rf_antenna;

  always @(posedge clk)
    if (!rst_q) begin
      rf_active  <= 1'b0;
      rf_antenna <= 2'd0;
    end else if (take) begin
      rf_active  <= 1'b1;
      rf_antenna <= 2'd0;
    end else if (rf_active) begin
      rf_active  <= (rf_antenna != 2'd3);
      rf_antenna <= rf_antenna + 2'd1;
    end

  // Gauss form of conj(u) v with u the earlier RE: k1 = vi (ui - uq),
  // k2 = ui (vq - vi), k3 = uq (vi + vq), I = k1 + k3, Q = k1 + k2. The
  // signs s0 of both REs are applied to the 18-bit sums, where -x always
  // fits.
  wire [16:0] rf_u_i            = prev_t[34*rf_antenna +: 17];
  wire [16:0] rf_u_q            = prev_t[34*rf_antenna + 17 +: 17];
  wire [16:0] rf_v_i            = s3_t[34*rf_antenna +: 17];
  wire [16:0] rf_v_q            = s3_t[34*rf_antenna + 17 +: 17];
  wire        rf_flip           = prev_negate ^ s3_negate;
  wire [17:0] rf_u_minuend      = rf_flip ? {rf_u_q[16], rf_u_q} : {rf_u_i[16], rf_u_i};
  wire [17:0] rf_u_subtrahend   = rf_flip ? {rf_u_i[16], rf_u_i} : {rf_u_q[16], rf_u_q};
  wire [17:0] rf_v_minuend      = rf_flip ? {rf_v_i[16], rf_v_i} : {rf_v_q[16], rf_v_q};
  wire [17:0] rf_v_subtrahend   = rf_flip ? {rf_v_q[16], rf_v_q} : {rf_v_i[16], rf_v_i};
  wire [17:0] rf_v_total        = ({rf_v_i[16], rf_v_i} ^ {18{rf_flip}})
                                + ({rf_v_q[16], rf_v_q} ^ {18{rf_flip}})
                                + {16'd0, rf_flip, 1'b0};

  // multiplier operands
  reg  [16:0] rf_vi;
  reg  [16:0] rf_ui;
  reg  [16:0] rf_uq;
  reg  [17:0] rf_udiff;
  reg  [17:0] rf_vdiff;
  reg  [17:0] rf_vsum;
  reg         rf_op_valid;
  reg         rf_op_clear;
  wire        rf_op_clk;

  csi_clock_gate u_rf_op_gate (
    .clk         (clk),
    .enable      (rf_active),
    .test_enable (scan_en),
    .gated_clk   (rf_op_clk)
  );

  always @(posedge rf_op_clk) begin
    rf_vi    <= rf_v_i;
    rf_ui    <= rf_u_i;
    rf_uq    <= rf_u_q;
    rf_udiff <= rf_u_minuend - rf_u_subtrahend;
    rf_vdiff <= rf_v_minuend - rf_v_subtrahend;
    rf_vsum  <= rf_v_total;
  end

  always @(posedge clk)
    if (!rst_q) begin
      rf_op_valid <= 1'b0;
      rf_op_clear <= 1'b0;
    end else begin
      rf_op_valid <= rf_active & s3_pair;
      rf_op_clear <= rf_active & s3_clear & (rf_antenna == 2'd0);
    end

  // products, then slice sums of I = k1 + k3 and Q = k1 + k2
  wire [35:0] rf_k1_0;
  wire [35:0] rf_k1_1;
  wire [35:0] rf_k1_2;
  wire [35:0] rf_k2_0;
  wire [35:0] rf_k2_1;
  wire [35:0] rf_k2_2;
  wire [35:0] rf_k3_0;
  wire [35:0] rf_k3_1;
  wire [35:0] rf_k3_2;

  csi_trs_mul #(.WIDTH_A(18), .WIDTH_B(17)) u_mul_rf_k1 (
    .clk    (clk),
    .a      (rf_udiff),
    .b      (rf_vi),
    .term_0 (rf_k1_0),
    .term_1 (rf_k1_1),
    .term_2 (rf_k1_2)
  );

  csi_trs_mul #(.WIDTH_A(18), .WIDTH_B(17)) u_mul_rf_k2 (
    .clk    (clk),
    .a      (rf_vdiff),
    .b      (rf_ui),
    .term_0 (rf_k2_0),
    .term_1 (rf_k2_1),
    .term_2 (rf_k2_2)
  );

  csi_trs_mul #(.WIDTH_A(18), .WIDTH_B(17)) u_mul_rf_k3 (
    .clk    (clk),
    .a      (rf_vsum),
    .b      (rf_uq),
    .term_0 (rf_k3_0),
    .term_1 (rf_k3_1),
    .term_2 (rf_k3_2)
  );

  reg rf_prod_valid;
  reg rf_prod_clear;
  reg rf_sum_clear;

  always @(posedge clk)
    if (!rst_q) begin
      rf_prod_valid <= 1'b0;
      rf_prod_clear <= 1'b0;
      rf_sum_clear  <= 1'b0;
    end else begin
      rf_prod_valid <= rf_op_valid;
      rf_prod_clear <= rf_op_clear;
      rf_sum_clear  <= rf_prod_clear;
    end

  wire [18:0] rf_i_low;
  wire [18:0] rf_i_mid;
  wire [7:0]  rf_i_top;
  wire [18:0] rf_q_low;
  wire [18:0] rf_q_mid;
  wire [7:0]  rf_q_top;

  csi_trs_presum #(.OFFSET(RF_OFFSET)) u_presum_rf_i (
    .clk    (clk),
    .valid  (rf_prod_valid),
    .term_0 (rf_k1_0),
    .term_1 (rf_k1_1),
    .term_2 (rf_k1_2),
    .term_3 (rf_k3_0),
    .term_4 (rf_k3_1),
    .term_5 (rf_k3_2),
    .low    (rf_i_low),
    .mid    (rf_i_mid),
    .top    (rf_i_top)
  );

  csi_trs_presum #(.OFFSET(RF_OFFSET)) u_presum_rf_q (
    .clk    (clk),
    .valid  (rf_prod_valid),
    .term_0 (rf_k1_0),
    .term_1 (rf_k1_1),
    .term_2 (rf_k1_2),
    .term_3 (rf_k2_0),
    .term_4 (rf_k2_1),
    .term_5 (rf_k2_2),
    .low    (rf_q_low),
    .mid    (rf_q_mid),
    .top    (rf_q_top)
  );

  // The record reads held copies of the sums, so that the next
  // occasion can start while the record is built.
  wire [47:0] sum_rf_i;
  wire [47:0] sum_rf_q;

  csi_trs_acc u_acc_rf_i (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (rf_sum_clear),
    .valid   (1'b1),
    .hold    (record_busy),
    .low     (rf_i_low),
    .mid     (rf_i_mid),
    .top     (rf_i_top),
    .sum     (sum_rf_i)
  );

  csi_trs_acc u_acc_rf_q (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (rf_sum_clear),
    .valid   (1'b1),
    .hold    (record_busy),
    .low     (rf_q_low),
    .mid     (rf_q_mid),
    .top     (rf_q_top),
    .sum     (sum_rf_q)
  );

  // ----------------------------------------------------------------
  // RB averages
  // ----------------------------------------------------------------

  reg  [151:0] rb_sum;
  wire         rb_sum_clk;

  csi_clock_gate u_rb_sum_gate (
    .clk         (clk),
    .enable      (s3_take),
    .test_enable (scan_en),
    .gated_clk   (rb_sum_clk)
  );

  generate
    for (a = 0; a < 8; a = a + 1) begin : g_rb_sum
      wire [18:0] t_wide  = {{2{s3_t[17*a+16]}}, s3_t[17*a+16:17*a]};
      wire [18:0] d_wide  = t_wide ^ {19{s3_negate}};
      wire [18:0] sum_old = (s3_index == 2'd0) ? 19'd0 : rb_sum[19*a+18:19*a];

      always @(posedge rb_sum_clk)
        rb_sum[19*a+18:19*a] <= sum_old + d_wide + {18'd0, s3_negate};
    end
  endgenerate

  // RB event pipeline: read at stage 2, average at stage 4, write and
  // products from stage 5
  reg       ev3;
  reg       ev4;
  reg [8:0] ev3_rb;
  reg [8:0] ev4_rb;
  reg [1:0] ev3_part;
  reg [1:0] ev4_part;
  reg       ev3_clear;
  reg       ev4_clear;

  always @(posedge clk)
    if (!rst_q) begin
      ev3 <= 1'b0;
      ev4 <= 1'b0;
    end else begin
      ev3 <= rb_event;
      ev4 <= ev3;
    end

  always @(posedge clk) begin
    ev3_rb    <= s2_rb;
    ev4_rb    <= ev3_rb;
    ev3_part  <= s2_part;
    ev4_part  <= ev3_part;
    ev3_clear <= clear_rb;
    ev4_clear <= ev3_clear;
  end

  reg  [127:0] h_new;
  wire         h_clk;

  csi_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (ev4),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  generate
    for (a = 0; a < 8; a = a + 1) begin : g_average
      wire [16:0] quarter = rb_sum[19*a+18:19*a+2];
      wire        high    = ~quarter[16] & quarter[15];
      wire        low     = quarter[16] & ~quarter[15];

      always @(posedge h_clk)
        h_new[16*a+15:16*a] <= high ? 16'h7fff : (low ? 16'h8000 : quarter[15:0]);
    end
  endgenerate

  // ----------------------------------------------------------------
  // TRS store
  // ----------------------------------------------------------------

  reg        seq_write;
  reg [3:0]  seq_keep_low;
  reg [2:0]  seq_bank;
  reg [11:0] seq_bank_copy;
  reg [5:0]  seq_addr;
  reg [1:0]  seq_part;
  reg        seq_clear;
  wire       seq_clk;

  wire       read_issue = rb_event & (s2_part != S0_L0);
  wire [2:0] read_bank  = s2_rb[8:6];

  reg  [4:0]  read_q;
  wire [255:0] kept [0:4];

  csi_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (ev4),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always @(posedge seq_clk) begin
    seq_bank  <= ev4_rb[8:6];
    seq_addr  <= ev4_rb[5:0];
    seq_part  <= ev4_part;
    seq_clear <= ev4_clear;
  end

  always @(posedge clk)
    if (!rst_q)
      seq_write <= 1'b0;
    else
      seq_write <= ev4 & (ev4_part != S1_L4);

  // The word selects reach every bit of the write word, which goes to
  // all five macros, so each 64-bit quarter has its own copies.
  wire [255:0] old_word;
  wire [255:0] write_word;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_quarter
      wire [255:0] chosen = kept[seq_bank_copy[3*b +: 3]];

      (* keep *)
      always @(posedge seq_clk)
        seq_bank_copy[3*b +: 3] <= ev4_rb[8:6];

      (* keep *)
      always @(posedge clk)
        if (!rst_q)
          seq_keep_low[b] <= 1'b0;
        else
          seq_keep_low[b] <= ev4 & (ev4_part == S0_L4);

      assign old_word[64*b +: 64] = chosen[64*b +: 64];

      if (b < 2) begin : g_low
        assign write_word[64*b +: 64] = seq_keep_low[b] ? old_word[64*b +: 64] : h_new[64*b +: 64];
      end else begin : g_high
        assign write_word[64*b +: 64] = seq_keep_low[b] ? h_new[64*b-128 +: 64] : old_word[64*b +: 64];
      end
    end
  endgenerate

  generate
    for (b = 0; b < 5; b = b + 1) begin : g_bank
      wire         write_hit = seq_write & (seq_bank == b);
      wire         read_hit  = read_issue & (read_bank == b);
      wire [255:0] rdata;
      wire         capture_clk;
      reg  [255:0] capture;

      csi_sram_64x256 u_ram (
        .clk   (clk),
        .ce    (write_hit | read_hit),
        .we    (write_hit),
        .addr  (write_hit ? seq_addr : s2_rb[5:0]),
        .wdata (write_word),
        .rdata (rdata)
      );

      csi_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_q[b]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk)
        capture <= rdata;

      assign kept[b] = capture;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_q)
      read_q <= 5'd0;
    else
      read_q <= {5{read_issue}} & (5'd1 << read_bank);

  // ----------------------------------------------------------------
  // Time correlations, one antenna and lag per cycle
  // ----------------------------------------------------------------

  reg [2:0] tc_step;
  reg       tc_active;

  wire [2:0] tc_last = (seq_part == S1_L4) ? 3'd7
                     : (seq_part == S0_L0) ? 3'd0
                     :                       3'd3;

  always @(posedge clk)
    if (!rst_q) begin
      tc_active <= 1'b0;
      tc_step   <= 3'd0;
    end else if (ev4) begin
      tc_active <= 1'b1;
      tc_step   <= 3'd0;
    end else if (tc_active) begin
      tc_active <= (tc_step != tc_last);
      tc_step   <= tc_step + 3'd1;
    end

  // steps 4 to 7 of slot SLOT + 1, symbol L0 + 4 use h(0, L0 + 4)
  reg  [63:0] tc_operand;
  reg         tc_op_valid;
  reg         tc_op_clear;
  reg         tc_op_long;
  wire        tc_op_clk;
  wire        tc_long = (seq_part == S1_L0) | tc_step[2];

  csi_clock_gate u_tc_op_gate (
    .clk         (clk),
    .enable      (tc_active),
    .test_enable (scan_en),
    .gated_clk   (tc_op_clk)
  );

  always @(posedge tc_op_clk)
    tc_operand <= {old_word[128*tc_step[2] + 32*tc_step[1:0] +: 32], h_new[32*tc_step[1:0] +: 32]};

  always @(posedge clk)
    if (!rst_q) begin
      tc_op_valid <= 1'b0;
      tc_op_clear <= 1'b0;
      tc_op_long  <= 1'b0;
    end else begin
      tc_op_valid <= tc_active & (seq_part != S0_L0);
      tc_op_clear <= tc_active & seq_clear & (tc_step == 3'd0);
      tc_op_long  <= tc_long;
    end

  wire [15:0] tc_v_i = tc_operand[15:0];
  wire [15:0] tc_v_q = tc_operand[31:16];
  wire [15:0] tc_u_i = tc_operand[47:32];
  wire [15:0] tc_u_q = tc_operand[63:48];

  // Gauss operands, as for R_f
  reg  [15:0] tc_vi;
  reg  [15:0] tc_ui;
  reg  [15:0] tc_uq;
  reg  [16:0] tc_udiff;
  reg  [16:0] tc_vdiff;
  reg  [16:0] tc_vsum;
  reg         tc_gauss_valid;
  reg         tc_gauss_clear;
  reg         tc_gauss_long;
  wire        tc_gauss_clk;

  csi_clock_gate u_tc_gauss_gate (
    .clk         (clk),
    .enable      (tc_op_valid),
    .test_enable (scan_en),
    .gated_clk   (tc_gauss_clk)
  );

  always @(posedge tc_gauss_clk) begin
    tc_vi    <= tc_v_i;
    tc_ui    <= tc_u_i;
    tc_uq    <= tc_u_q;
    tc_udiff <= {tc_u_i[15], tc_u_i} - {tc_u_q[15], tc_u_q};
    tc_vdiff <= {tc_v_q[15], tc_v_q} - {tc_v_i[15], tc_v_i};
    tc_vsum  <= {tc_v_i[15], tc_v_i} + {tc_v_q[15], tc_v_q};
  end

  always @(posedge clk)
    if (!rst_q) begin
      tc_gauss_valid <= 1'b0;
      tc_gauss_clear <= 1'b0;
      tc_gauss_long  <= 1'b0;
    end else begin
      tc_gauss_valid <= tc_op_valid;
      tc_gauss_clear <= tc_op_clear;
      tc_gauss_long  <= tc_op_long;
    end

  // products, then slice sums shared by R_4 and R_14
  wire [35:0] tc_k1_0;
  wire [35:0] tc_k1_1;
  wire [35:0] tc_k1_2;
  wire [35:0] tc_k2_0;
  wire [35:0] tc_k2_1;
  wire [35:0] tc_k2_2;
  wire [35:0] tc_k3_0;
  wire [35:0] tc_k3_1;
  wire [35:0] tc_k3_2;

  csi_trs_mul #(.WIDTH_A(17), .WIDTH_B(16)) u_mul_tc_k1 (
    .clk    (clk),
    .a      (tc_udiff),
    .b      (tc_vi),
    .term_0 (tc_k1_0),
    .term_1 (tc_k1_1),
    .term_2 (tc_k1_2)
  );

  csi_trs_mul #(.WIDTH_A(17), .WIDTH_B(16)) u_mul_tc_k2 (
    .clk    (clk),
    .a      (tc_vdiff),
    .b      (tc_ui),
    .term_0 (tc_k2_0),
    .term_1 (tc_k2_1),
    .term_2 (tc_k2_2)
  );

  csi_trs_mul #(.WIDTH_A(17), .WIDTH_B(16)) u_mul_tc_k3 (
    .clk    (clk),
    .a      (tc_vsum),
    .b      (tc_uq),
    .term_0 (tc_k3_0),
    .term_1 (tc_k3_1),
    .term_2 (tc_k3_2)
  );

  reg tc_prod_valid;
  reg tc_prod_clear;
  reg tc_prod_long;
  reg tc_acc_valid;
  reg tc_acc_clear;
  reg tc_acc_long;

  always @(posedge clk)
    if (!rst_q) begin
      tc_prod_valid <= 1'b0;
      tc_prod_clear <= 1'b0;
      tc_prod_long  <= 1'b0;
      tc_acc_valid  <= 1'b0;
      tc_acc_clear  <= 1'b0;
      tc_acc_long   <= 1'b0;
    end else begin
      tc_prod_valid <= tc_gauss_valid;
      tc_prod_clear <= tc_gauss_clear;
      tc_prod_long  <= tc_gauss_long;
      tc_acc_valid  <= tc_prod_valid;
      tc_acc_clear  <= tc_prod_clear;
      tc_acc_long   <= tc_prod_long;
    end

  wire [18:0] tc_i_low;
  wire [18:0] tc_i_mid;
  wire [7:0]  tc_i_top;
  wire [18:0] tc_q_low;
  wire [18:0] tc_q_mid;
  wire [7:0]  tc_q_top;

  csi_trs_presum #(.OFFSET(TC_OFFSET)) u_presum_tc_i (
    .clk    (clk),
    .valid  (1'b1),
    .term_0 (tc_k1_0),
    .term_1 (tc_k1_1),
    .term_2 (tc_k1_2),
    .term_3 (tc_k3_0),
    .term_4 (tc_k3_1),
    .term_5 (tc_k3_2),
    .low    (tc_i_low),
    .mid    (tc_i_mid),
    .top    (tc_i_top)
  );

  csi_trs_presum #(.OFFSET(TC_OFFSET)) u_presum_tc_q (
    .clk    (clk),
    .valid  (1'b1),
    .term_0 (tc_k1_0),
    .term_1 (tc_k1_1),
    .term_2 (tc_k1_2),
    .term_3 (tc_k2_0),
    .term_4 (tc_k2_1),
    .term_5 (tc_k2_2),
    .low    (tc_q_low),
    .mid    (tc_q_mid),
    .top    (tc_q_top)
  );

  wire [47:0] sum_r4_i;
  wire [47:0] sum_r4_q;
  wire [47:0] sum_r14_i;
  wire [47:0] sum_r14_q;

  // R_4 and R_14 share the adders
  csi_trs_acc_pair u_acc_tc_i (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (tc_acc_clear),
    .valid   (tc_acc_valid),
    .select  (tc_acc_long),
    .hold    (record_busy),
    .low     (tc_i_low),
    .mid     (tc_i_mid),
    .top     (tc_i_top),
    .sum_0   (sum_r4_i),
    .sum_1   (sum_r14_i)
  );

  csi_trs_acc_pair u_acc_tc_q (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (tc_acc_clear),
    .valid   (tc_acc_valid),
    .select  (tc_acc_long),
    .hold    (record_busy),
    .low     (tc_q_low),
    .mid     (tc_q_mid),
    .top     (tc_q_top),
    .sum_0   (sum_r4_q),
    .sum_1   (sum_r14_q)
  );

  // ----------------------------------------------------------------
  // Record
  // ----------------------------------------------------------------

  localparam R_IDLE  = 2'd0;
  localparam R_DRAIN = 2'd1;
  localparam R_PHASE = 2'd2;
  localparam R_SEND  = 2'd3;

  reg  [1:0]  rec_state;
  reg  [4:0]  rec_count;
  reg  [6:0]  rec_slot;
  reg         rec_second;
  reg         cordic_start;
  wire        cordic_done;
  wire [15:0] cordic_phase0;
  wire [15:0] cordic_phase1;

  // The phases start 12 cycles after the slot end. R_4 is scaled four
  // cycles after R_f and R_14 some 48 cycles later, each after the last
  // products of the slot have reached its sum.
  always @(posedge clk)
    if (!rst_q) begin
      rec_state    <= R_IDLE;
      rec_count    <= 5'd0;
      rec_second   <= 1'b0;
      cordic_start <= 1'b0;
      record_busy  <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      case (rec_state)
        R_IDLE:
          if (record_go) begin
            rec_state   <= R_DRAIN;
            rec_count   <= 5'd0;
            record_busy <= 1'b1;
          end
        R_DRAIN: begin
          rec_count <= rec_count + 5'd1;
          if (rec_count == 5'd11) begin
            rec_state    <= R_PHASE;
            rec_second   <= 1'b0;
            cordic_start <= 1'b1;
          end
        end
        R_PHASE:
          if (cordic_done) begin
            if (rec_second) begin
              rec_state <= R_SEND;
              rec_count <= 5'd0;
            end else begin
              rec_second   <= 1'b1;
              cordic_start <= 1'b1;
            end
          end
        default:
          if (trsrec_ready) begin
            rec_count <= rec_count + 5'd1;
            if (rec_count == 5'd7) begin
              rec_state   <= R_IDLE;
              record_busy <= 1'b0;
            end
          end
      endcase
    end

  wire rec_slot_clk;

  csi_clock_gate u_rec_slot_gate (
    .clk         (clk),
    .enable      (record_go & (rec_state == R_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (rec_slot_clk)
  );

  always @(posedge rec_slot_clk)
    rec_slot <= occ_slot;

  // R_f and R_4 first, then R_14 alone
  csi_trs_cordic u_cordic (
    .clk     (clk),
    .rst_q   (rst_q),
    .scan_en (scan_en),
    .start   (cordic_start),
    .in_i0   (rec_second ? sum_r14_i : sum_rf_i),
    .in_q0   (rec_second ? sum_r14_q : sum_rf_q),
    .in_i1   (sum_r4_i),
    .in_q1   (sum_r4_q),
    .done    (cordic_done),
    .phase0  (cordic_phase0),
    .phase1  (cordic_phase1)
  );

  reg  [31:0] phase_first;
  wire        phase_clk;

  csi_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (cordic_done & ~rec_second),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always @(posedge phase_clk)
    phase_first <= {cordic_phase0, cordic_phase1};

  reg [63:0] word;

  always @*
    case (rec_count[2:0])
      3'd0:    word = {4'd3, 1'b0, rec_slot, 4'd7, 48'd0};
      3'd1:    word = {{16{sum_rf_i[47]}}, sum_rf_i};
      3'd2:    word = {{16{sum_rf_q[47]}}, sum_rf_q};
      3'd3:    word = {{16{sum_r4_i[47]}}, sum_r4_i};
      3'd4:    word = {{16{sum_r4_q[47]}}, sum_r4_q};
      3'd5:    word = {{16{sum_r14_i[47]}}, sum_r14_i};
      3'd6:    word = {{16{sum_r14_q[47]}}, sum_r14_q};
      default: word = {16'd0, phase_first, cordic_phase0};
    endcase

  assign trsrec_valid = (rec_state == R_SEND);
  assign trsrec_data  = word;
  assign trsrec_last  = (rec_count[2:0] == 3'd7);

endmodule
