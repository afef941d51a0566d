// ==================================================================
// csi_descrambler.v
// Gold sequences, pattern decode and stream delay
// ==================================================================

module csi_descrambler (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          bt_valid,
  input  [127:0] bt_data,
  input  [3:0]   bt_symbol,
  input  [6:0]   bt_slot,
  input  [8:0]   bt_rb,
  input  [3:0]   bt_sc,
  input          bt_first,
  input          bt_last,
  input          bt_good,
  input          bt_slot_first,
  input          bt_slot_end,
  input  [8:0]   cfg_crb_start,
  input  [7:0]   cfg_cand_valid,
  input  [23:0]  cfg_cand_row,
  input  [15:0]  cfg_cand_cdm,
  input  [15:0]  cfg_cand_density,
  input  [31:0]  cfg_cand_k0,
  input  [31:0]  cfg_cand_l0,
  input  [79:0]  cfg_cand_nid,
  input          cfg_trs_enable,
  input  [1:0]   cfg_trs_k0,
  input  [3:0]   cfg_trs_l0,
  input  [6:0]   cfg_trs_slot,
  input  [9:0]   cfg_trs_nid,
  input          pend_valid,
  input  [8:0]   pend_crb_start,
  output         jump_ready,
  input          cfg_apply,
  output         ds_valid,
  output [127:0] ds_data,
  output [3:0]   ds_symbol,
  output [6:0]   ds_slot,
  output [8:0]   ds_rb,
  output [3:0]   ds_sc,
  output         ds_first,
  output         ds_last,
  output         ds_good,
  output         ds_slot_first,
  output         ds_slot_end,
  output [7:0]   ds_hit,
  output [15:0]  ds_index,
  output [15:0]  ds_seq,
  output         ds_trs_hit,
  output [1:0]   ds_trs_index,
  output [1:0]   ds_trs_seq
);

  // Generators 0 to 7 serve the candidates, generator 8 the TRS.
  // Sequence classes by alpha: 0 for 0.5, 1 for 1, 2 for 2, 3 for 3.

  // Delay from bt_* to ds_*, in cycles. The jump unit fills the last
  // generator's start state in cycle 11 after a symbol's first beat.
  localparam DELAY = 12;

  // ----------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------

  // class of a candidate from ROW and DENSITY
  function [1:0] class_of;
    input [2:0] row;
    input [1:0] density;
    begin
      case (row)
        3'd1:    class_of = 2'd3;
        3'd2:    class_of = (density == 2'd0) ? 2'd1 : 2'd0;
        3'd3:    class_of = (density == 2'd0) ? 2'd2 : 2'd1;
        default: class_of = 2'd2;
      endcase
    end
  endfunction

  // x1 window extended by six terms
  function [36:0] x1_ext;
    input [30:0] w;
    integer t;
    reg [36:0] e;
    begin
      e = {6'd0, w};
      for (t = 0; t < 6; t = t + 1)
        e[31 + t] = e[3 + t] ^ e[t];
      x1_ext = e;
    end
  endfunction

  // x2 window extended by six terms
  function [36:0] x2_ext;
    input [30:0] w;
    integer t;
    reg [36:0] e;
    begin
      e = {6'd0, w};
      for (t = 0; t < 6; t = t + 1)
        e[31 + t] = e[3 + t] ^ e[2 + t] ^ e[1 + t] ^ e[t];
      x2_ext = e;
    end
  endfunction

  // three addends to sum and carry, modulo 2^21
  function [41:0] carry_save;
    input [20:0] a;
    input [20:0] b;
    input [20:0] c;
    begin
      carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    end
  endfunction

  // window advanced by 0, 2, 4 or 6 terms
  function [30:0] advance;
    input [36:0] e;
    input [1:0]  half;
    begin
      case (half)
        2'd0:    advance = e[30:0];
        2'd1:    advance = e[32:2];
        2'd2:    advance = e[34:4];
        default: advance = e[36:6];
      endcase
    end
  endfunction

  reg rst_q;

  always @(posedge clk)
    rst_q <= rst_n;

  // ----------------------------------------------------------------
  // Offsets for CRB_START, prepared before apply
  // ----------------------------------------------------------------

  // Both windows advance two terms per cycle. The jump of class k is
  // J = 1600 + 2 floor(alpha CRB_START); it is taken when the pair
  // count reaches J / 2, holding the count while several classes meet.

  reg        prep_busy;
  reg        prep_done;
  reg [8:0]  prep_crb;
  reg [1:0]  prep_phase;
  reg [10:0] prep_count;
  reg [10:0] prep_target;
  reg [30:0] prep_poly;
  reg [30:0] prep_x1;

  wire prep_start = pend_valid & ~prep_busy & ~(prep_done & (prep_crb == pend_crb_start));
  wire prep_hit   = prep_busy & (prep_count == prep_target);

  assign jump_ready = prep_done & (prep_crb == pend_crb_start);

  always @(posedge clk)
    if (!rst_q) begin
      prep_busy  <= 1'b0;
      prep_done  <= 1'b0;
      prep_phase <= 2'd0;
    end else if (prep_start) begin
      prep_busy  <= 1'b1;
      prep_done  <= 1'b0;
      prep_phase <= 2'd0;
    end else if (prep_hit) begin
      prep_phase <= prep_phase + 2'd1;
      if (prep_phase == 2'd3) begin
        prep_busy <= 1'b0;
        prep_done <= 1'b1;
      end
    end

  // x^2 a(x) mod p2(x), p2 = x^31 + x^3 + x^2 + x + 1
  wire [30:0] poly_once  = {prep_poly[29:0], 1'b0} ^ {27'd0, {4{prep_poly[30]}}};
  wire [30:0] poly_twice = {poly_once[29:0], 1'b0} ^ {27'd0, {4{poly_once[30]}}};
  wire [36:0] prep_x1_ext = x1_ext(prep_x1);

  wire [10:0] prep_step = (prep_phase == 2'd0) ? {2'd0, prep_crb} - {3'd0, prep_crb[8:1]} : {2'd0, prep_crb};

  wire prep_clk;

  csi_clock_gate u_gate_prep (
    .clk         (clk),
    .enable      (prep_start | prep_busy),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always @(posedge prep_clk)
    if (prep_start) begin
      prep_crb    <= pend_crb_start;
      prep_count  <= 11'd0;
      prep_target <= 11'd800 + {3'd0, pend_crb_start[8:1]};
      prep_poly   <= 31'd1;
      prep_x1     <= 31'd1;
    end else if (prep_hit) begin
      prep_target <= prep_target + prep_step;
    end else begin
      prep_count  <= prep_count + 11'd1;
      prep_poly   <= poly_twice;
      prep_x1     <= prep_x1_ext[32:2];
    end

  // prepared and applied offsets per class
  wire [30:0] new_poly [0:3];
  wire [30:0] new_x1   [0:3];
  reg  [30:0] act_poly [0:3];
  reg  [30:0] act_x1   [0:3];

  genvar gk;
  generate
    for (gk = 0; gk < 4; gk = gk + 1) begin : g_class
      wire       new_clk;
      reg [30:0] poly_q;
      reg [30:0] x1_q;

      csi_clock_gate u_gate_new (
        .clk         (clk),
        .enable      (prep_hit & (prep_phase == gk)),
        .test_enable (scan_en),
        .gated_clk   (new_clk)
      );

      always @(posedge new_clk) begin
        poly_q <= prep_poly;
        x1_q   <= prep_x1;
      end

      assign new_poly[gk] = poly_q;
      assign new_x1[gk]   = x1_q;
    end
  endgenerate

  wire act_clk;

  csi_clock_gate u_gate_act (
    .clk         (clk),
    .enable      (cfg_apply),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  integer k;

  always @(posedge act_clk)
    for (k = 0; k < 4; k = k + 1) begin
      act_poly[k] <= new_poly[k];
      act_x1[k]   <= new_x1[k];
    end

  // ----------------------------------------------------------------
  // Start states per symbol
  // ----------------------------------------------------------------

  // The nine generators share one c_init multiplier and one jump
  // matrix, one generator per cycle from the cycle after the first
  // beat. Candidate fields are read live: a commit can only be
  // applied at a slot end, which comes at least 12 cycles after the
  // first beat of a whole symbol.

  reg [10:0] cinit_factor;
  reg [11:0] cinit_triple;
  reg        jump_busy;
  reg        jump_zero;
  reg [3:0]  jump_gen;

  wire factor_clk;

  csi_clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (bt_valid & bt_first),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // 14 n_s + l + 1, and three times it for the radix-4 product
  always @(posedge factor_clk) begin
    cinit_factor <= {bt_slot, 4'd0} - {3'd0, bt_slot, 1'b0} + {7'd0, bt_symbol} + 11'd1;
    cinit_triple <= {bt_slot, 5'd0} + {2'd0, bt_slot, 3'd0} + {4'd0, bt_slot, 1'b0} + {7'd0, bt_symbol, 1'b0} + {8'd0, bt_symbol} + 12'd3;
  end

  always @(posedge clk)
    if (!rst_q) begin
      jump_busy <= 1'b0;
      jump_zero <= 1'b0;
      jump_gen  <= 4'd0;
    end else if (bt_valid & bt_first) begin
      jump_busy <= 1'b1;
      jump_zero <= 1'b1;
      jump_gen  <= 4'd0;
    end else if (jump_busy) begin
      jump_busy <= (jump_gen != 4'd8);
      jump_zero <= 1'b0;
      jump_gen  <= jump_gen + 4'd1;
    end

  // The scrambling ID of the next generator is picked a cycle ahead,
  // except for generator 0, whose ID may be applied in the cycle of
  // the first beat.
  reg [9:0] ahead_nid;
  reg [1:0] ahead_class;

  always @(posedge clk) begin
    ahead_nid   <= cfg_trs_nid;
    ahead_class <= 2'd3;
    for (k = 1; k < 8; k = k + 1)
      if (jump_gen + 4'd1 == k[3:0]) begin
        ahead_nid   <= cfg_cand_nid[10*k +: 10];
        ahead_class <= class_of(cfg_cand_row[3*k +: 3], cfg_cand_density[2*k +: 2]);
      end
  end

  wire [9:0] jump_nid   = jump_zero ? cfg_cand_nid[9:0] : ahead_nid;
  wire [1:0] jump_class = jump_zero ? class_of(cfg_cand_row[2:0], cfg_cand_density[1:0]) : ahead_class;

  // c_init = 2^10 (14 n_s + l + 1)(2 n_ID + 1) + n_ID mod 2^31, with
  // the multiplier taken in radix-4 digits of 2 n_ID + 1
  wire [11:0] cinit_digits = {1'b0, jump_nid, 1'b1};
  reg  [20:0] cinit_partial [0:5];
  reg  [41:0] cinit_sum_a;
  reg  [41:0] cinit_sum_b;
  reg  [41:0] cinit_sum_c;
  reg  [41:0] cinit_sum_d;
  reg  [20:0] cinit_product;

  // partial products, reduced in carry-save form before one add
  always @(*) begin
    for (k = 0; k < 6; k = k + 1)
      case (cinit_digits[2*k +: 2])
        2'd0:    cinit_partial[k] = 21'd0;
        2'd1:    cinit_partial[k] = {10'd0, cinit_factor} << (2 * k);
        2'd2:    cinit_partial[k] = {10'd0, cinit_factor} << (2 * k + 1);
        default: cinit_partial[k] = {9'd0, cinit_triple} << (2 * k);
      endcase
    cinit_sum_a   = carry_save(cinit_partial[0], cinit_partial[1], cinit_partial[2]);
    cinit_sum_b   = carry_save(cinit_partial[3], cinit_partial[4], cinit_partial[5]);
    cinit_sum_c   = carry_save(cinit_sum_a[20:0], cinit_sum_a[41:21], cinit_sum_b[20:0]);
    cinit_sum_d   = carry_save(cinit_sum_c[20:0], cinit_sum_c[41:21], cinit_sum_b[41:21]);
    cinit_product = cinit_sum_d[20:0] + cinit_sum_d[41:21];
  end

  reg        mul_valid;
  reg [3:0]  mul_gen;
  reg [30:0] mul_poly;
  reg [30:0] mul_cinit;

  always @(posedge clk)
    if (!rst_q)
      mul_valid <= 1'b0;
    else
      mul_valid <= jump_busy;

  always @(posedge clk) begin
    mul_gen   <= jump_gen;
    mul_poly  <= act_poly[jump_class];
    mul_cinit <= {cinit_product[20:0], jump_nid};
  end

  // x2 terms 0 to 60, then the jumped window x2(J + j) = sum a_i x2(i + j)
  reg [60:0] x2_terms;
  reg [30:0] jump_state;

  always @(*) begin
    x2_terms = {30'd0, mul_cinit};
    for (k = 0; k < 30; k = k + 1)
      x2_terms[31 + k] = x2_terms[3 + k] ^ x2_terms[2 + k] ^ x2_terms[1 + k] ^ x2_terms[k];
    for (k = 0; k < 31; k = k + 1)
      jump_state[k] = ^(mul_poly & x2_terms[k +: 31]);
  end

  wire [30:0] hold_x2 [0:8];

  genvar gg;
  generate
    for (gg = 0; gg < 9; gg = gg + 1) begin : g_hold
      wire       hold_clk;
      reg [30:0] hold_q;

      csi_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (mul_valid & (mul_gen == gg)),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk)
        hold_q <= jump_state;

      assign hold_x2[gg] = hold_q;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Stream delay
  // ----------------------------------------------------------------

  // RB and subcarrier are not delayed: they are counted again at the
  // generator stage from the first beat.
  reg         pipe_valid     [1:DELAY-1];
  reg         pipe_slot_end  [1:DELAY-1];
  reg [142:0] pipe_beat      [1:DELAY-1];

  always @(posedge clk)
    if (!rst_q) begin
      for (k = 1; k < DELAY; k = k + 1) begin
        pipe_valid[k]    <= 1'b0;
        pipe_slot_end[k] <= 1'b0;
      end
    end else begin
      pipe_valid[1]    <= bt_valid;
      pipe_slot_end[1] <= bt_slot_end;
      for (k = 2; k < DELAY; k = k + 1) begin
        pipe_valid[k]    <= pipe_valid[k - 1];
        pipe_slot_end[k] <= pipe_slot_end[k - 1];
      end
    end

  always @(posedge clk) begin
    pipe_beat[1] <= {bt_data, bt_symbol, bt_slot, bt_first, bt_last, bt_good, bt_slot_first};
    for (k = 2; k < DELAY; k = k + 1)
      pipe_beat[k] <= pipe_beat[k - 1];
  end

  // ----------------------------------------------------------------
  // Slot configuration at the generator stage
  // ----------------------------------------------------------------

  // Sampled with the slot's first beat one stage ahead. The fields are
  // those of the slot: a later commit is applied no earlier than 12
  // cycles after the slot's first beat passed the input.

  wire copy_slot_first = pipe_beat[DELAY-2][0];

  reg [7:0]  slot_valid;
  reg [23:0] slot_row;
  reg [15:0] slot_density;
  reg [31:0] slot_k0;
  reg [31:0] slot_l0;
  reg        slot_trs_enable;
  reg [1:0]  slot_trs_k0;
  reg [3:0]  slot_trs_l0;
  reg [6:0]  slot_trs_slot;
  reg        slot_crb_odd;

  wire copy_clk;

  csi_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (pipe_valid[DELAY-2] & copy_slot_first),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    slot_valid      <= cfg_cand_valid;
    slot_row        <= cfg_cand_row;
    slot_density    <= cfg_cand_density;
    slot_k0         <= cfg_cand_k0;
    slot_l0         <= cfg_cand_l0;
    slot_trs_enable <= cfg_trs_enable;
    slot_trs_k0     <= cfg_trs_k0;
    slot_trs_l0     <= cfg_trs_l0;
    slot_trs_slot   <= cfg_trs_slot;
    slot_crb_odd    <= cfg_crb_start[0];
  end

  // ----------------------------------------------------------------
  // Generators and decode
  // ----------------------------------------------------------------

  wire         gen_valid  = pipe_valid[DELAY-1];
  wire [142:0] gen_beat   = pipe_beat[DELAY-1];
  wire [3:0]   gen_symbol = gen_beat[14:11];
  wire [6:0]   gen_slot   = gen_beat[10:4];
  wire         gen_first  = gen_beat[3];

  // RB and subcarrier of the beat, counted as in the ingress; the
  // closing beat of a long symbol lands on RB NRB, subcarrier 0
  reg  [8:0] out_rb;
  reg  [3:0] out_sc;

  wire       rb_step = (out_sc == 4'd11);
  wire [8:0] gen_rb  = gen_first ? 9'd0 : out_rb + {8'd0, rb_step};
  wire [3:0] gen_sc  = (gen_first | rb_step) ? 4'd0 : out_sc + 4'd1;

  wire count_clk;

  csi_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (gen_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    out_rb <= gen_rb;
    out_sc <= gen_sc;
  end

  // The closing beat of a bad symbol may lie past the last RB, so it
  // carries no RE of any pattern.
  wire         gen_re     = ~gen_beat[2] | gen_beat[1];

  // RB parity in common RBs, for density 0.5
  wire rb_odd = gen_rb[0] ^ slot_crb_odd;

  reg [7:0]  hit;
  reg [15:0] index;
  reg [15:0] seq;
  reg        trs_hit;
  reg [1:0]  trs_index;
  reg [1:0]  trs_seq;

  wire [5:0] taps [0:8];

  // x1 does not depend on c_init, so the generators of one class share
  // one x1 window. The applied x1 offsets are read 11 cycles after the
  // symbol's first beat at the input; a later commit changes them no
  // earlier than 13 cycles after it.
  wire [5:0] class_taps [0:3];

  // A separate first-beat flag selects the window loads, so that
  // gen_first drives only the taps.
  reg win_load;

  always @(posedge clk)
    win_load <= pipe_valid[DELAY-2] & pipe_beat[DELAY-2][3];

  wire win_clk;

  csi_clock_gate u_gate_win (
    .clk         (clk),
    .enable      (gen_valid & (gen_first | (gen_sc == 4'd11))),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  generate
    for (gk = 0; gk < 4; gk = gk + 1) begin : g_class_x1
      reg  [30:0] win_x1;
      wire [1:0]  half = (gk == 0) ? {1'b0, rb_odd} : gk;

      assign class_taps[gk] = gen_first ? act_x1[gk][5:0] : win_x1[5:0];

      always @(posedge win_clk)
        if (win_load)
          win_x1 <= act_x1[gk];
        else
          win_x1 <= advance(x1_ext(win_x1), half);
    end
  endgenerate

  generate
    for (gg = 0; gg < 9; gg = gg + 1) begin : g_gen
      wire [1:0] gen_class;
      if (gg < 8) begin : g_cand
        assign gen_class = class_of(slot_row[3*gg +: 3], slot_density[2*gg +: 2]);
      end else begin : g_trs
        assign gen_class = 2'd3;
      end

      reg  [30:0] win_x2;

      wire [5:0] x2_taps = gen_first ? hold_x2[gg][5:0] : win_x2[5:0];
      wire [1:0] half    = (gen_class == 2'd0) ? {1'b0, rb_odd} : gen_class;

      assign taps[gg] = class_taps[gen_class] ^ x2_taps;

      // Load at the first beat, advance after the last subcarrier of an RB.
      always @(posedge win_clk)
        if (win_load)
          win_x2 <= hold_x2[gg];
        else
          win_x2 <= advance(x2_ext(win_x2), half);
    end
  endgenerate

  // pattern decode per candidate
  reg [2:0] row;
  reg [1:0] density;
  reg [3:0] offset;
  reg [3:0] l0;
  reg       in_rb;
  reg       on_symbol;
  reg       on_second;
  reg [1:0] i;
  reg [1:0] pair;
  reg [3:0] trs_offset;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      row       = slot_row[3*k +: 3];
      density   = slot_density[2*k +: 2];
      offset    = gen_sc - slot_k0[4*k +: 4];
      l0        = slot_l0[4*k +: 4];
      on_symbol = (gen_symbol == l0);
      on_second = (gen_symbol == l0 + 4'd1);
      in_rb     = 1'b0;
      i         = 2'd0;
      pair      = 2'd0;
      case (row)
        3'd1: begin
          in_rb = on_symbol & ((offset == 4'd0) | (offset == 4'd4) | (offset == 4'd8));
          i     = offset[3:2];
          pair  = offset[3:2];
        end
        3'd2: begin
          in_rb = on_symbol & (offset == 4'd0);
        end
        3'd3: begin
          in_rb = on_symbol & (offset[3:1] == 3'd0);
          i     = {1'b0, offset[0]};
          pair  = {1'b0, offset[0]};
        end
        3'd4: begin
          in_rb = on_symbol & (offset[3:2] == 2'd0);
          i     = offset[1:0];
          pair  = {1'b0, offset[0]};
        end
        default: begin
          in_rb = (on_symbol | on_second) & (offset[3:1] == 3'd0);
          i     = {on_second, offset[0]};
          pair  = {1'b0, offset[0]};
        end
      endcase
      case (density)
        2'd1:    hit[k] = gen_re & slot_valid[k] & in_rb & ~rb_odd;
        2'd2:    hit[k] = gen_re & slot_valid[k] & in_rb & rb_odd;
        default: hit[k] = gen_re & slot_valid[k] & in_rb;
      endcase
      index[2*k +: 2] = i;
      case (pair)
        2'd0:    seq[2*k +: 2] = taps[k][1:0];
        2'd1:    seq[2*k +: 2] = taps[k][3:2];
        default: seq[2*k +: 2] = taps[k][5:4];
      endcase
    end
    trs_offset = gen_sc - {2'd0, slot_trs_k0};
    trs_hit    = gen_re & slot_trs_enable
               & ((gen_slot == slot_trs_slot) | (gen_slot == slot_trs_slot + 7'd1))
               & ((gen_symbol == slot_trs_l0) | (gen_symbol == slot_trs_l0 + 4'd4))
               & ((trs_offset == 4'd0) | (trs_offset == 4'd4) | (trs_offset == 4'd8));
    trs_index  = trs_offset[3:2];
    case (trs_index)
      2'd0:    trs_seq = taps[8][1:0];
      2'd1:    trs_seq = taps[8][3:2];
      default: trs_seq = taps[8][5:4];
    endcase
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  reg         out_valid;
  reg         out_slot_end;
  reg [142:0] out_beat;
  reg [7:0]   out_hit;
  reg [15:0]  out_index;
  reg [15:0]  out_seq;
  reg         out_trs_hit;
  reg [1:0]   out_trs_index;
  reg [1:0]   out_trs_seq;

  always @(posedge clk)
    if (!rst_q) begin
      out_valid    <= 1'b0;
      out_slot_end <= 1'b0;
    end else begin
      out_valid    <= gen_valid;
      out_slot_end <= pipe_slot_end[DELAY-1];
    end

  always @(posedge clk) begin
    out_beat      <= gen_beat;
    out_hit       <= hit;
    out_index     <= index;
    out_seq       <= seq;
    out_trs_hit   <= trs_hit;
    out_trs_index <= trs_index;
    out_trs_seq   <= trs_seq;
  end

  assign ds_valid      = out_valid;
  assign ds_slot_end   = out_slot_end;
  assign ds_data       = out_beat[142:15];
  assign ds_symbol     = out_beat[14:11];
  assign ds_slot       = out_beat[10:4];
  assign ds_rb         = out_rb;
  assign ds_sc         = out_sc;
  assign ds_first      = out_beat[3];
  assign ds_last       = out_beat[2];
  assign ds_good       = out_beat[1];
  assign ds_slot_first = out_beat[0];
  assign ds_hit        = out_hit;
  assign ds_index      = out_index;
  assign ds_seq        = out_seq;
  assign ds_trs_hit    = out_trs_hit;
  assign ds_trs_index  = out_trs_index;
  assign ds_trs_seq    = out_trs_seq;

endmodule
