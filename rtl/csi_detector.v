// ==================================================================
// csi_detector.v
// Candidate scores, pass mask and active candidate
// ==================================================================

module csi_detector (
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
  input  [7:0]   ds_hit,
  input  [15:0]  ds_index,
  input  [15:0]  ds_seq,
  input  [7:0]   cfg_cand_valid,
  input  [23:0]  cfg_cand_row,
  input  [15:0]  cfg_cand_cdm,
  input  [31:0]  cfg_cand_l0,
  input  [31:0]  cfg_score_threshold,
  input  [7:0]   cfg_hold_slots,
  input          cfg_auto,
  input  [2:0]   cfg_pinned,
  output         act_valid,
  output [2:0]   act_cand,
  output         det_done,
  output [7:0]   det_pass,
  output         detrec_valid,
  output [63:0]  detrec_data,
  output         detrec_last,
  input          detrec_ready
);

  // Unit B takes REs 2 and 3 of ROW 4 and the second symbol of ROW 5.
  // Units are summed per symbol (first: l0, second: l0 + 1 of ROW 5),
  // and a symbol's sum enters the slot only if the symbol was whole.

  // Sums stay within 21 bits (12 REs of 17 bits). A slot gives at most
  // 552 units of at most 2^36.6 each, so A stays below 2^46 and the
  // 48-bit saturation of the score sum can never take effect.

  localparam [3:0] IDLE  = 4'd0;
  localparam [3:0] DRAIN = 4'd1;
  localparam [3:0] FIN   = 4'd2;
  localparam [3:0] BEST1 = 4'd3;
  localparam [3:0] BEST3 = 4'd4;
  localparam [3:0] REF1  = 4'd5;
  localparam [3:0] REF3  = 4'd6;
  localparam [3:0] DIV0  = 4'd7;
  localparam [3:0] DIV   = 4'd8;
  localparam [3:0] REC   = 4'd9;
  localparam [3:0] BEST0 = 4'd10;
  localparam [3:0] BEST2 = 4'd11;
  localparam [3:0] REF2  = 4'd12;
  localparam [3:0] FIN2  = 4'd13;

  integer k;
  genvar  gc;
  genvar  ga;

  reg rst_q;

  always @(posedge clk)
    rst_q <= rst_n;

  // ----------------------------------------------------------------
  // Slot configuration
  // ----------------------------------------------------------------

  reg [7:0]  slot_valid;
  reg [23:0] slot_row;
  reg [31:0] slot_l0;
  reg [31:0] slot_threshold;
  reg [7:0]  slot_hold;
  reg        slot_auto;
  reg [2:0]  slot_pinned;
  reg [6:0]  slot_number;

  wire slot_clk;

  csi_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (ds_valid & ds_slot_first),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot_valid     <= cfg_cand_valid;
    slot_row       <= cfg_cand_row;
    slot_l0        <= cfg_cand_l0;
    slot_threshold <= cfg_score_threshold;
    slot_hold      <= cfg_hold_slots;
    slot_auto      <= cfg_auto;
    slot_pinned    <= cfg_pinned;
    slot_number    <= ds_slot;
  end

  // Copied at the slot end, before the next slot's first beat lands.
  reg [7:0]  eval_valid;
  reg [31:0] eval_threshold;
  reg [7:0]  eval_hold;
  reg        eval_auto;
  reg [2:0]  eval_pinned;
  reg [6:0]  eval_number;

  wire eval_clk;

  csi_clock_gate u_gate_eval (
    .clk         (clk),
    .enable      (ds_slot_end),
    .test_enable (scan_en),
    .gated_clk   (eval_clk)
  );

  always @(posedge eval_clk) begin
    eval_valid     <= slot_valid;
    eval_threshold <= slot_threshold;
    eval_hold      <= slot_hold;
    eval_auto      <= slot_auto;
    eval_pinned    <= slot_pinned;
    eval_number    <= slot_number;
  end

  // ----------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------

  reg               in_valid;
  reg               in_slot_end;
  reg signed [16:0] in_plus  [0:3];
  reg signed [16:0] in_minus [0:3];
  reg [7:0]         in_hit;
  reg [15:0]        in_index;
  reg [15:0]        in_seq;
  reg [3:0]         in_symbol;
  reg               in_last;
  reg               in_good;

  always @(posedge clk)
    if (!rst_q) begin
      in_valid    <= 1'b0;
      in_slot_end <= 1'b0;
    end else begin
      in_valid    <= ds_valid;
      in_slot_end <= ds_slot_end;
    end

  // yI + yQ and yI - yQ per antenna
  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      in_plus[k]  <= {ds_data[32*k+15], ds_data[32*k +: 16]} + {ds_data[32*k+31], ds_data[32*k+16 +: 16]};
      in_minus[k] <= {ds_data[32*k+15], ds_data[32*k +: 16]} - {ds_data[32*k+31], ds_data[32*k+16 +: 16]};
    end
    in_hit    <= ds_hit;
    in_index  <= ds_index;
    in_seq    <= ds_seq;
    in_symbol <= ds_symbol;
    in_last   <= ds_last;
    in_good   <= ds_good;
  end

  // ----------------------------------------------------------------
  // Lane stage
  // ----------------------------------------------------------------

  // The input registers would drive all 64 accumulator lanes. Each
  // candidate instead takes its own copy of the terms, already swapped
  // and inverted for its code, so the accumulator stage is one add.

  reg        lane_valid;
  reg        lane_slot_end;
  reg [7:0]  lane_hit;
  reg [15:0] lane_index;
  reg [23:0] lane_row;
  reg        lane_last;

  always @(posedge clk)
    if (!rst_q) begin
      lane_valid    <= 1'b0;
      lane_slot_end <= 1'b0;
    end else begin
      lane_valid    <= in_valid;
      lane_slot_end <= in_slot_end;
    end

  wire lane_clk;

  csi_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // the row of each beat travels with it, as the slot may turn over
  always @(posedge lane_clk) begin
    lane_hit   <= in_hit;
    lane_index <= in_index;
    lane_row   <= slot_row;
    lane_last  <= in_last;
  end

  // ----------------------------------------------------------------
  // Coherent sums per candidate
  // ----------------------------------------------------------------

  reg  [15:0]  pend;
  reg  [15:0]  old_mask;
  wire [15:0]  closing;
  wire [15:0]  drain_onehot;
  wire [167:0] snap [0:15];
  wire [3:0]   snap_count [0:15];
  wire [15:0]  snap_tag;

  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_cand
      wire [2:0] row  = lane_row[3*gc +: 3];
      wire [1:0] i    = lane_index[2*gc +: 2];
      wire       c0   = in_seq[2*gc];
      wire       c1   = in_seq[2*gc+1];
      wire       swap = c0 ^ c1;
      wire       hit  = lane_valid & lane_hit[gc];
      wire       unit = ((row == 3'd4) | (row == 3'd5)) & i[1];
      wire [3:0] full = (row == 3'd1) ? 4'd12 : (row == 3'd2) ? 4'd4 : 4'd8;

      reg  [3:0] count_a;
      reg  [3:0] count_b;

      wire hit_a  = hit & ~unit;
      wire hit_b  = hit & unit;
      wire [3:0] next_a = count_a + {3'd0, hit_a};
      wire [3:0] next_b = count_b + {3'd0, hit_b};
      wire close_a = (hit_a & (next_a == full)) | (lane_valid & lane_last & (next_a != 4'd0));
      wire close_b = (hit_b & (next_b == full)) | (lane_valid & lane_last & (next_b != 4'd0));

      always @(posedge clk)
        if (!rst_q) begin
          count_a <= 4'd0;
          count_b <= 4'd0;
        end else begin
          count_a <= close_a ? 4'd0 : next_a;
          count_b <= close_b ? 4'd0 : next_b;
        end

      // which open sum the next beat adds to, known a cycle early
      wire [2:0] next_row  = slot_row[3*gc +: 3];
      wire       next_unit = ((next_row == 3'd4) | (next_row == 3'd5)) & in_index[2*gc+1];
      wire       open_a    = ~close_a & (next_a != 4'd0);
      wire       open_b    = ~close_b & (next_b != 4'd0);

      reg  [167:0] acc_a;
      reg  [167:0] acc_b;
      reg  [167:0] snap_a;
      reg  [167:0] snap_b;
      reg  [3:0]   snap_count_a;
      reg  [3:0]   snap_count_b;
      reg          tag_b;
      reg          shot_a;
      reg          shot_b;
      wire [167:0] sum;

      reg [16:0] term_i [0:3];
      reg [16:0] term_q [0:3];
      reg        neg_i;
      reg        neg_q;

      wire term_clk;

      csi_clock_gate u_gate_term (
        .clk         (clk),
        .enable      (in_valid & in_hit[gc]),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
      );

      // d = y ((1 - 2 c0) - j (1 - 2 c1)): dI = +-(a or b), dQ = +-(b or a)
      always @(posedge term_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
          term_i[k] <= (swap ? in_minus[k] : in_plus[k]) ^ {17{c0}};
          term_q[k] <= (swap ? in_plus[k] : in_minus[k]) ^ {17{~c1}};
        end
        neg_i <= c0;
        neg_q <= ~c1;
      end

      for (ga = 0; ga < 4; ga = ga + 1) begin : g_antenna
        reg take_a;
        reg take_b;

        // one copy per antenna keeps the select fanout low
        always @(posedge clk)
          if (!rst_q) begin
            take_a <= 1'b0;
            take_b <= 1'b0;
          end else begin
            take_a <= ~next_unit & open_a;
            take_b <= next_unit & open_b;
          end

        wire [20:0] base_i = (acc_a[42*ga +: 21] & {21{take_a}}) | (acc_b[42*ga +: 21] & {21{take_b}});
        wire [20:0] base_q = (acc_a[42*ga+21 +: 21] & {21{take_a}}) | (acc_b[42*ga+21 +: 21] & {21{take_b}});

        wire [10:0] high_term_i = {{4{term_i[ga][16]}}, term_i[ga][16:10]};
        wire [10:0] high_term_q = {{4{term_q[ga][16]}}, term_q[ga][16:10]};

        // carry select, halving the carry chain; carry-in through an
        // extra low bit keeps two-operand adds
        wire [11:0] low_i   = {1'b0, base_i[9:0], 1'b1} + {1'b0, term_i[ga][9:0], neg_i};
        wire [11:0] low_q   = {1'b0, base_q[9:0], 1'b1} + {1'b0, term_q[ga][9:0], neg_q};
        wire [10:0] plain_i = base_i[20:10] + high_term_i;
        wire [10:0] plain_q = base_q[20:10] + high_term_q;
        wire [11:0] carry_i = {base_i[20:10], 1'b1} + {high_term_i, 1'b1};
        wire [11:0] carry_q = {base_q[20:10], 1'b1} + {high_term_q, 1'b1};

        assign sum[42*ga +: 10]       = low_i[10:1];
        assign sum[42*ga+10 +: 11]    = low_i[11] ? carry_i[11:1] : plain_i;
        assign sum[42*ga+21 +: 10]    = low_q[10:1];
        assign sum[42*ga+31 +: 11]    = low_q[11] ? carry_q[11:1] : plain_q;
      end

      wire acc_a_clk;
      wire acc_b_clk;
      wire snap_a_clk;
      wire snap_b_clk;

      csi_clock_gate u_gate_acc_a (
        .clk         (clk),
        .enable      (hit_a),
        .test_enable (scan_en),
        .gated_clk   (acc_a_clk)
      );

      csi_clock_gate u_gate_acc_b (
        .clk         (clk),
        .enable      (hit_b),
        .test_enable (scan_en),
        .gated_clk   (acc_b_clk)
      );

      csi_clock_gate u_gate_snap_a (
        .clk         (clk),
        .enable      (shot_a),
        .test_enable (scan_en),
        .gated_clk   (snap_a_clk)
      );

      csi_clock_gate u_gate_snap_b (
        .clk         (clk),
        .enable      (shot_b),
        .test_enable (scan_en),
        .gated_clk   (snap_b_clk)
      );

      always @(posedge acc_a_clk)
        acc_a <= sum;

      always @(posedge acc_b_clk)
        acc_b <= sum;

      // The snapshot copies the accumulator in the cycle after the close.
      // A new unit may load the accumulator in that cycle; the copy still
      // takes the value from before that edge.
      always @(posedge clk)
        if (!rst_q) begin
          shot_a <= 1'b0;
          shot_b <= 1'b0;
        end else begin
          shot_a <= close_a;
          shot_b <= close_b;
        end

      always @(posedge clk) begin
        if (close_a)
          snap_count_a <= next_a;
        if (close_b) begin
          snap_count_b <= next_b;
          tag_b        <= (row == 3'd5);
        end
      end

      always @(posedge snap_a_clk)
        snap_a <= acc_a;

      always @(posedge snap_b_clk)
        snap_b <= acc_b;

      assign closing[2*gc]      = shot_a;
      assign closing[2*gc+1]    = shot_b;
      assign snap[2*gc]         = snap_a;
      assign snap[2*gc+1]       = snap_b;
      assign snap_count[2*gc]   = snap_count_a;
      assign snap_count[2*gc+1] = snap_count_b;
      assign snap_tag[2*gc]     = 1'b0;
      assign snap_tag[2*gc+1]   = tag_b;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Symbol status
  // ----------------------------------------------------------------

  reg [7:0] whole_first;
  reg [7:0] whole_second;
  reg [7:0] final_first;
  reg [7:0] final_second;

  wire whole_clk;

  csi_clock_gate u_gate_whole (
    .clk         (clk),
    .enable      (~rst_q | in_slot_end | (in_valid & in_last)),
    .test_enable (scan_en),
    .gated_clk   (whole_clk)
  );

  always @(posedge whole_clk)
    if (!rst_q) begin
      whole_first  <= 8'd0;
      whole_second <= 8'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (in_slot_end) begin
          whole_first[k]  <= 1'b0;
          whole_second[k] <= 1'b0;
        end
        if (in_valid & in_last & (in_symbol == slot_l0[4*k +: 4]))
          whole_first[k] <= in_good;
        if (in_valid & in_last & (slot_row[3*k +: 3] == 3'd5) & (in_symbol == slot_l0[4*k +: 4] + 4'd1))
          whole_second[k] <= in_good;
      end
    end

  wire final_clk;

  csi_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (in_slot_end),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always @(posedge final_clk) begin
    final_first  <= whole_first;
    final_second <= whole_second;
  end

  // ----------------------------------------------------------------
  // Drain selection
  // ----------------------------------------------------------------

  reg  [3:0]  state;
  reg         pipe_busy;
  reg         fin_active;
  reg  [2:0]  fin_cand;

  // The pick drives the 16-way snapshot multiplexer, so it is found a
  // cycle ahead from the next pool and registered, with a copy per
  // antenna for the multiplexer. The pool takes no new sums while the
  // state is DRAIN or the slot sums are running.
  reg  [3:0]  pick;
  reg  [15:0] pick_copy;
  reg         pick_any;

  assign drain_onehot = pick_any ? (16'd1 << pick) : 16'd0;

  wire [15:0] pend_next     = (pend & ~drain_onehot) | closing;
  wire [15:0] old_mask_next = lane_slot_end ? ((pend | closing) & ~drain_onehot) : (old_mask & ~drain_onehot);
  wire        allow_next    = (state != DRAIN) & ~((state == IDLE) & lane_slot_end) & ~(fin_active & (fin_cand != 3'd7));
  wire [15:0] pool_next     = (old_mask_next != 16'd0) ? old_mask_next
                            : allow_next ? pend_next
                            : 16'd0;

  reg [3:0] pick_next;
  reg       pick_any_next;

  always @(*) begin
    pick_next     = 4'd0;
    pick_any_next = 1'b0;
    for (k = 15; k >= 0; k = k - 1)
      if (pool_next[k]) begin
        pick_next     = k[3:0];
        pick_any_next = 1'b1;
      end
  end

  always @(posedge clk)
    if (!rst_q) begin
      pick     <= 4'd0;
      pick_any <= 1'b0;
    end else begin
      pick     <= pick_next;
      pick_any <= pick_any_next;
    end

  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_pick
      (* keep *)
      always @(posedge clk)
        if (!rst_q)
          pick_copy[4*ga +: 4] <= 4'd0;
        else
          pick_copy[4*ga +: 4] <= pick_next;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_q) begin
      pend     <= 16'd0;
      old_mask <= 16'd0;
    end else begin
      pend     <= pend_next;
      old_mask <= old_mask_next;
    end

  // ----------------------------------------------------------------
  // Power pipeline
  // ----------------------------------------------------------------

  // stage 1: selected snapshot
  reg         p1_valid;
  reg [2:0]   p1_cand;
  reg         p1_tag;
  reg [3:0]   p1_count;
  reg [167:0] p1_sum;

  always @(posedge clk) begin
    p1_cand  <= pick[3:1];
    p1_tag   <= snap_tag[pick];
    p1_count <= snap_count[pick];
  end

  // Each sum is held as its sign and m = value ^ sign, which the
  // square takes as it is.
  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_select
      wire [167:0] chosen  = snap[pick_copy[4*ga +: 4]];
      wire         sign_i  = chosen[42*ga+20];
      wire         sign_q  = chosen[42*ga+41];

      always @(posedge clk) begin
        p1_sum[42*ga +: 21]    <= {sign_i, chosen[42*ga +: 20] ^ {20{sign_i}}};
        p1_sum[42*ga+21 +: 21] <= {sign_q, chosen[42*ga+21 +: 20] ^ {20{sign_q}}};
      end
    end
  endgenerate

  // stage 2: partial squares of the magnitudes
  reg        p2_valid;
  reg [2:0]  p2_cand;
  reg        p2_tag;
  reg [3:0]  p2_count;
  reg [19:0] p2_high [0:7];
  reg [19:0] p2_middle [0:7];
  reg [20:0] p2_low [0:7];

  wire [19:0] part_high [0:7];
  wire [19:0] part_middle [0:7];
  wire [20:0] part_low [0:7];

  generate
    for (ga = 0; ga < 8; ga = ga + 1) begin : g_part
      csi_detector_square u_square (
        .value  (p1_sum[21*ga +: 21]),
        .high   (part_high[ga]),
        .middle (part_middle[ga]),
        .low    (part_low[ga])
      );
    end
  endgenerate

  always @(posedge clk) begin
    p2_cand  <= p1_cand;
    p2_tag   <= p1_tag;
    p2_count <= p1_count;
    for (k = 0; k < 8; k = k + 1) begin
      p2_high[k]  <= part_high[k];
      p2_middle[k] <= part_middle[k];
      p2_low[k]   <= part_low[k];
    end
  end

  // stage 3: power per antenna
  reg        p3_valid;
  reg [2:0]  p3_cand;
  reg        p3_tag;
  reg [16:0] p3_scale;
  reg [63:0] p3_scale_copy;
  reg [41:0] p3_power [0:3];

  // R[n] = round(65536 / n)
  reg [16:0] scale;

  always @(*)
    case (p2_count)
      4'd1:    scale = 17'd65536;
      4'd2:    scale = 17'd32768;
      4'd3:    scale = 17'd21845;
      4'd4:    scale = 17'd16384;
      4'd6:    scale = 17'd10923;
      4'd8:    scale = 17'd8192;
      4'd9:    scale = 17'd7282;
      default: scale = 17'd5461;
    endcase

  always @(posedge clk) begin
    p3_cand  <= p2_cand;
    p3_tag   <= p2_tag;
    p3_scale <= scale;
    for (k = 0; k < 4; k = k + 1)
      p3_power[k] <= {2'd0, p2_high[2*k], 20'd0}
                   + {11'd0, p2_middle[2*k], 11'd0}
                   + {21'd0, p2_low[2*k]}
                   + {2'd0, p2_high[2*k+1], 20'd0}
                   + {11'd0, p2_middle[2*k+1], 11'd0}
                   + {21'd0, p2_low[2*k+1]};
  end

  // one copy of the scale per antenna product
  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_antenna_scale
      (* keep *)
      always @(posedge clk)
        p3_scale_copy[16*ga +: 16] <= scale[15:0];
    end
  endgenerate

  // Stages 4 to 6 give the sum over antennas of floor(P_a R / 2^16) as
  // (R sum(P_a) - sum((P_a R) mod 2^16)) / 2^16, which is exact and
  // needs one wide product instead of four.

  // stage 4: power sum, and the dropped low parts
  reg        p4_valid;
  reg [2:0]  p4_cand;
  reg        p4_tag;
  reg [50:0] p4_scale_copy;
  reg [43:0] p4_power;
  reg [15:0] p4_low [0:3];

  always @(posedge clk) begin
    p4_cand  <= p3_cand;
    p4_tag   <= p3_tag;
    p4_power <= {2'd0, p3_power[0]} + {2'd0, p3_power[1]} + {2'd0, p3_power[2]} + {2'd0, p3_power[3]};
    for (k = 0; k < 4; k = k + 1)
      p4_low[k] <= p3_power[k][15:0] * p3_scale_copy[16*k +: 16];
  end

  // one copy of the scale per slice
  generate
    for (gc = 0; gc < 3; gc = gc + 1) begin : g_scale
      (* keep *)
      always @(posedge clk)
        p4_scale_copy[17*gc +: 17] <= p3_scale;
    end
  endgenerate

  // stage 5: scaled power sum in three slices
  reg        p5_valid;
  reg [2:0]  p5_cand;
  reg        p5_tag;
  reg [31:0] p5_slice [0:2];
  reg [17:0] p5_low;

  always @(posedge clk) begin
    p5_cand     <= p4_cand;
    p5_tag      <= p4_tag;
    p5_slice[0] <= p4_power[14:0] * p4_scale_copy[16:0];
    p5_slice[1] <= p4_power[29:15] * p4_scale_copy[33:17];
    p5_slice[2] <= p4_power[43:30] * p4_scale_copy[50:34];
    p5_low      <= {2'd0, p4_low[0]} + {2'd0, p4_low[1]} + {2'd0, p4_low[2]} + {2'd0, p4_low[3]};
  end

  // stage 6: sum of q over antennas
  reg        p6_valid;
  reg [2:0]  p6_cand;
  reg        p6_tag;
  reg [43:0] p6_total;

  wire [61:0] scaled = {30'd0, p5_slice[0]} + ({30'd0, p5_slice[1]} << 15) + ({30'd0, p5_slice[2]} << 30) - {44'd0, p5_low};

  always @(posedge clk) begin
    p6_cand  <= p5_cand;
    p6_tag   <= p5_tag;
    p6_total <= scaled[59:16];
  end

  always @(posedge clk)
    if (!rst_q) begin
      p1_valid  <= 1'b0;
      p2_valid  <= 1'b0;
      p3_valid  <= 1'b0;
      p4_valid  <= 1'b0;
      p5_valid  <= 1'b0;
      p6_valid  <= 1'b0;
      pipe_busy <= 1'b0;
    end else begin
      p1_valid  <= pick_any;
      p2_valid  <= p1_valid;
      p3_valid  <= p2_valid;
      p4_valid  <= p3_valid;
      p5_valid  <= p4_valid;
      p6_valid  <= p5_valid;
      pipe_busy <= pick_any | p1_valid | p2_valid | p3_valid | p4_valid | p5_valid;
    end

  // ----------------------------------------------------------------
  // Temporaries, slot sums and dividers
  // ----------------------------------------------------------------

  reg [2:0]  step_cand;
  reg [5:0]  step_count;
  reg [45:0] fin_first;
  reg [45:0] fin_second;
  reg [9:0]  fin_units;
  reg        fin_load;
  reg [2:0]  fin_load_cand;

  wire [45:0] temp_first   [0:7];
  wire [45:0] temp_second  [0:7];
  wire [7:0]  units_first  [0:7];
  wire [7:0]  units_second [0:7];
  wire [45:0] score_sum    [0:7];
  wire [9:0]  score_units  [0:7];
  wire [7:0]  saturated;

  wire fin_now = fin_active;
  wire div0    = (state == DIV0);
  wire div_now = (state == DIV);

  // temporaries holding at least one unit of the slot
  reg [7:0] used_first;
  reg [7:0] used_second;

  wire use_first  = final_first[fin_cand] & used_first[fin_cand];
  wire use_second = final_second[fin_cand] & used_second[fin_cand];

  // Slot sums take two steps, the selection and then the add, to keep
  // the 8:1 multiplexer and the 46-bit adder in separate cycles.
  wire fin_clk;

  csi_clock_gate u_gate_fin (
    .clk         (clk),
    .enable      (fin_now),
    .test_enable (scan_en),
    .gated_clk   (fin_clk)
  );

  always @(posedge fin_clk) begin
    fin_first     <= use_first ? temp_first[fin_cand] : 46'd0;
    fin_second    <= use_second ? temp_second[fin_cand] : 46'd0;
    fin_units     <= {(use_first ? units_first[fin_cand] : 8'd0), 2'd0}
                   + {(use_second ? units_second[fin_cand] : 8'd0), 2'd0};
    fin_load_cand <= fin_cand;
  end

  always @(posedge clk)
    if (!rst_q)
      fin_load <= 1'b0;
    else
      fin_load <= fin_now;

  wire [45:0] fin_sum = fin_first + fin_second;

  wire used_clk;

  csi_clock_gate u_gate_used (
    .clk         (clk),
    .enable      (~rst_q | fin_now | p6_valid),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always @(posedge used_clk)
    if (!rst_q) begin
      used_first  <= 8'd0;
      used_second <= 8'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (fin_now & (fin_cand == k[2:0])) begin
          used_first[k]  <= 1'b0;
          used_second[k] <= 1'b0;
        end
        if (p6_valid & (p6_cand == k[2:0]) & ~p6_tag)
          used_first[k] <= 1'b1;
        if (p6_valid & (p6_cand == k[2:0]) & p6_tag)
          used_second[k] <= 1'b1;
      end
    end

  // One adder serves all temporaries, as one unit lands per cycle. The
  // base is selected a stage early; when the unit ahead adds into the
  // same temporary, its sum is forwarded into the base instead, which
  // keeps the adder inputs straight from flops.
  reg [45:0] base_sum;
  reg [7:0]  base_count;

  wire        next_used  = p5_tag ? used_second[p5_cand] : used_first[p5_cand];
  wire        next_ahead = p6_valid & (p6_cand == p5_cand) & (p6_tag == p5_tag);
  wire [45:0] add_sum    = base_sum + {2'd0, p6_total};
  wire [7:0]  add_units  = base_count + 8'd1;

  wire base_clk;

  csi_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always @(posedge base_clk) begin
    base_sum   <= next_ahead ? add_sum : ~next_used ? 46'd0 : p5_tag ? temp_second[p5_cand] : temp_first[p5_cand];
    base_count <= next_ahead ? add_units : ~next_used ? 8'd0 : p5_tag ? units_second[p5_cand] : units_first[p5_cand];
  end

  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_score
      wire add_first  = p6_valid & (p6_cand == gc) & ~p6_tag;
      wire add_second = p6_valid & (p6_cand == gc) & p6_tag;
      wire clear      = fin_load & (fin_load_cand == gc);

      wire first_clk;
      wire second_clk;
      wire score_clk;

      reg [45:0] first_q;
      reg [7:0]  first_count;
      reg [45:0] second_q;
      reg [7:0]  second_count;
      reg [45:0] sum_q;
      reg [9:0]  units_q;
      reg [9:0]  remainder_q;
      reg        saturated_q;

      assign temp_first[gc]   = first_q;
      assign units_first[gc]  = first_count;
      assign temp_second[gc]  = second_q;
      assign units_second[gc] = second_count;
      assign score_sum[gc]    = sum_q;
      assign score_units[gc]  = units_q;
      assign saturated[gc]    = saturated_q;

      csi_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (add_first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
      );

      csi_clock_gate u_gate_second (
        .clk         (clk),
        .enable      (add_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      always @(posedge first_clk) begin
        first_q     <= add_sum;
        first_count <= add_units;
      end

      always @(posedge second_clk) begin
        second_q     <= add_sum;
        second_count <= add_units;
      end

      csi_clock_gate u_gate_score (
        .clk         (clk),
        .enable      (clear | div0 | div_now),
        .test_enable (scan_en),
        .gated_clk   (score_clk)
      );

      // Restoring division of the low 32 bits, the high part first
      // giving the saturation test A >= 2^32 U.
      wire [10:0] trial = {remainder_q, sum_q[31]};
      wire        take  = (trial >= {1'b0, units_q});
      wire [10:0] rest  = take ? trial - {1'b0, units_q} : trial;

      always @(posedge score_clk)
        if (clear) begin
          sum_q   <= fin_sum;
          units_q <= fin_units;
        end else if (div0) begin
          saturated_q <= ({4'd0, units_q} <= sum_q[45:32]);
          remainder_q <= sum_q[41:32];
        end else begin
          remainder_q <= rest[9:0];
          sum_q[31:0] <= {sum_q[30:0], take};
        end
    end
  endgenerate

  // ----------------------------------------------------------------
  // Pass, best and reference compare
  // ----------------------------------------------------------------

  reg        best_any;
  reg [2:0]  best_cand;
  reg [7:0]  pass;

  reg        act_valid_q;
  reg [2:0]  act_q;
  reg [7:0]  miss_q;
  reg        expired_q;
  reg [45:0] ref_sum;
  reg [9:0]  ref_units;

  // Operands are registered before the products: the candidate (or at
  // the end the reference) and the best so far.
  reg [45:0] op_sum;
  reg [9:0]  op_units;
  reg [45:0] best_sum;
  reg [9:0]  best_units;
  reg [55:0] cross_left;
  reg [55:0] cross_right;
  reg [41:0] bar;
  reg [25:0] left_low;
  reg [25:0] left_mid;
  reg [23:0] left_high;
  reg [25:0] right_low;
  reg [25:0] right_mid;
  reg [23:0] right_high;
  reg [25:0] bar_low;
  reg [25:0] bar_high;

  // products in 16-bit slices, then their sums, then the compare
  // each product has its own copy of the units
  reg [49:0] op_units_copy;
  reg [29:0] best_units_copy;

  always @(posedge clk) begin
    left_low   <= op_sum[15:0] * best_units_copy[9:0];
    left_mid   <= op_sum[31:16] * best_units_copy[19:10];
    left_high  <= op_sum[45:32] * best_units_copy[29:20];
    right_low  <= best_sum[15:0] * op_units_copy[9:0];
    right_mid  <= best_sum[31:16] * op_units_copy[19:10];
    right_high <= best_sum[45:32] * op_units_copy[29:20];
    bar_low    <= eval_threshold[15:0] * op_units_copy[39:30];
    bar_high   <= eval_threshold[31:16] * op_units_copy[49:40];
  end

  // The slices overlap two at a time, in bits 16 to 25 and 32 to 41.
  // Bits 32 and up are added for both carries out of bit 31 and then
  // selected; the keep holds the adders apart in synthesis.
  (* keep *) wire [16:0] left_lower  = {7'd0, left_low[25:16]} + {1'b0, left_mid[15:0]};
  (* keep *) wire [23:0] left_upper  = {14'd0, left_mid[25:16]} + left_high;
  (* keep *) wire [24:0] left_carry  = {14'd0, left_mid[25:16], 1'b1} + {left_high, 1'b1};
  (* keep *) wire [16:0] right_lower = {7'd0, right_low[25:16]} + {1'b0, right_mid[15:0]};
  (* keep *) wire [23:0] right_upper = {14'd0, right_mid[25:16]} + right_high;
  (* keep *) wire [24:0] right_carry = {14'd0, right_mid[25:16], 1'b1} + {right_high, 1'b1};

  always @(posedge clk) begin
    cross_left  <= {left_lower[16] ? left_carry[24:1] : left_upper, left_lower[15:0], left_low[15:0]};
    cross_right <= {right_lower[16] ? right_carry[24:1] : right_upper, right_lower[15:0], right_low[15:0]};
    bar         <= {16'd0, bar_low} + {bar_high, 16'd0};
  end

  wire passes  = eval_valid[step_cand] & (op_units != 10'd0) & ({4'd0, bar} <= op_sum);
  wire better  = passes & (~best_any | (cross_left > cross_right));
  wire greater = (cross_right > cross_left);

  // the active candidate's pass, its own bit possibly landing now
  wire        act_pass      = act_valid_q & pass[act_q];
  wire        act_pass_now  = act_valid_q & ((act_q == step_cand) ? passes : pass[act_q]);
  wire [2:0]  next_cand     = step_cand + 3'd1;
  wire        load_ref      = (state == BEST3) & (step_cand == 3'd7);
  wire [45:0] op_sum_next   = load_ref ? (act_pass_now ? score_sum[act_q] : ref_sum)
                            : score_sum[(state == BEST0) ? step_cand : next_cand];
  wire [9:0]  op_units_next = load_ref ? (act_pass_now ? score_units[act_q] : ref_units)
                            : score_units[(state == BEST0) ? step_cand : next_cand];

  wire op_clk;
  wire best_clk;

  csi_clock_gate u_gate_op (
    .clk         (clk),
    .enable      ((state == BEST0) | (state == BEST3)),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  csi_clock_gate u_gate_best (
    .clk         (clk),
    .enable      ((state == BEST3) & better),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always @(posedge op_clk) begin
    op_sum   <= op_sum_next;
    op_units <= op_units_next;
  end

  always @(posedge best_clk) begin
    best_sum   <= op_sum;
    best_units <= op_units;
  end

  generate
    for (gc = 0; gc < 5; gc = gc + 1) begin : g_op_units
      (* keep *)
      always @(posedge op_clk)
        op_units_copy[10*gc +: 10] <= op_units_next;
    end

    for (gc = 0; gc < 3; gc = gc + 1) begin : g_best_units
      (* keep *)
      always @(posedge best_clk)
        best_units_copy[10*gc +: 10] <= op_units;
    end
  endgenerate

  // A commit may set HOLD_SLOTS at or below a count already reached, so
  // the count expires the score once it is at least H, not only at H.
  wire [7:0] miss_next = (miss_q == 8'hFF) ? miss_q : miss_q + 8'd1;
  wire       expire    = expired_q | ((eval_hold != 8'd0) & (miss_next >= eval_hold));
  wire       replace   = best_any & (~act_valid_q | (~act_pass & expire) | greater);

  // Slot sums of the candidates, one per cycle. The compare starts on
  // candidate 0 while the later ones are still being summed.
  always @(posedge clk)
    if (!rst_q) begin
      fin_active <= 1'b0;
      fin_cand   <= 3'd0;
    end else if ((state == DRAIN) & (old_mask == 16'd0) & ~pick_any & ~pipe_busy & ~p6_valid) begin
      fin_active <= 1'b1;
      fin_cand   <= 3'd0;
    end else if (fin_active) begin
      fin_active <= (fin_cand != 3'd7);
      fin_cand   <= fin_cand + 3'd1;
    end

  reg done_q;

  always @(posedge clk)
    if (!rst_q) begin
      state       <= IDLE;
      step_cand   <= 3'd0;
      step_count  <= 6'd0;
      best_any    <= 1'b0;
      best_cand   <= 3'd0;
      act_valid_q <= 1'b0;
      act_q       <= 3'd0;
      expired_q   <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state)
        IDLE:
          if (lane_slot_end)
            state <= DRAIN;
        DRAIN:
          if ((old_mask == 16'd0) & ~pick_any & ~pipe_busy & ~p6_valid) begin
            state     <= FIN;
            step_cand <= 3'd0;
          end
        FIN: begin
          state    <= FIN2;
          best_any <= 1'b0;
        end
        FIN2:
          state <= BEST0;
        BEST0:
          state <= BEST1;
        BEST1:
          state <= BEST2;
        BEST2:
          state <= BEST3;
        BEST3: begin
          if (better) begin
            best_any  <= 1'b1;
            best_cand <= step_cand;
          end
          step_cand <= step_cand + 3'd1;
          if (step_cand == 3'd7)
            state <= REF1;
          else
            state <= BEST1;
        end
        REF1:
          state <= REF2;
        REF2:
          state <= REF3;
        REF3: begin
          state  <= DIV0;
          done_q <= 1'b1;
          if (!eval_auto) begin
            act_valid_q <= 1'b0;
            expired_q   <= 1'b0;
          end else if (replace) begin
            act_valid_q <= 1'b1;
            act_q       <= best_cand;
            expired_q   <= 1'b0;
          end else if (act_valid_q) begin
            expired_q <= ~act_pass & expire;
          end
        end
        DIV0: begin
          state      <= DIV;
          step_count <= 6'd0;
        end
        DIV: begin
          step_count <= step_count + 6'd1;
          if (step_count == 6'd31) begin
            state      <= REC;
            step_count <= 6'd0;
          end
        end
        REC:
          if (detrec_ready) begin
            step_count <= step_count + 6'd1;
            if (step_count == 6'd4)
              state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end

  // pass mask, one candidate per BEST3 cycle
  wire pass_clk;

  csi_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (state == BEST3),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always @(posedge pass_clk)
    pass[step_cand] <= passes;

  // slot ends in a row without a pass of the active candidate
  wire miss_clk;

  csi_clock_gate u_gate_miss (
    .clk         (clk),
    .enable      (~rst_q | (state == REF3)),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always @(posedge miss_clk)
    if (!rst_q | !eval_auto | replace | act_pass)
      miss_q <= 8'd0;
    else if (act_valid_q)
      miss_q <= miss_next;

  // reference score of the active candidate
  wire ref_clk;

  csi_clock_gate u_gate_ref (
    .clk         (clk),
    .enable      ((state == REF3) & eval_auto & (replace | act_pass)),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  always @(posedge ref_clk)
    if (replace) begin
      ref_sum   <= best_sum;
      ref_units <= best_units;
    end else begin
      ref_sum   <= op_sum;
      ref_units <= op_units;
    end

  // ----------------------------------------------------------------
  // Outputs and record
  // ----------------------------------------------------------------

  assign act_valid = cfg_auto ? act_valid_q : 1'b1;
  assign act_cand  = cfg_auto ? act_q : cfg_pinned;
  assign det_done  = done_q;
  assign det_pass  = pass;

  reg [31:0] score [0:7];

  always @(*)
    for (k = 0; k < 8; k = k + 1)
      if (score_units[k] == 10'd0)
        score[k] = 32'd0;
      else if (saturated[k])
        score[k] = 32'hFFFFFFFF;
      else
        score[k] = score_sum[k][31:0];

  wire [2:0] rec_cand  = eval_auto ? act_q : eval_pinned;
  wire       rec_valid = eval_auto ? act_valid_q : 1'b1;

  reg [63:0] word;

  always @(*)
    case (step_count[2:0])
      3'd0:    word = {4'd2, 1'b0, eval_number, 4'd4, 8'd0, pass, 1'b0, rec_cand, rec_valid, ~eval_auto, 26'd0};
      3'd1:    word = {score[1], score[0]};
      3'd2:    word = {score[3], score[2]};
      3'd3:    word = {score[5], score[4]};
      default: word = {score[7], score[6]};
    endcase

  assign detrec_valid = (state == REC);
  assign detrec_data  = word;
  assign detrec_last  = (step_count == 6'd4);

endmodule
