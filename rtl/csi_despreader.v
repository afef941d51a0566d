// ==================================================================
// csi_despreader.v
// Port estimates of the active candidate per RB
// ==================================================================

module csi_despreader (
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
  input  [23:0]  cfg_cand_row,
  input  [15:0]  cfg_cand_cdm,
  input  [15:0]  cfg_cand_density,
  input  [31:0]  cfg_cand_l0,
  input  [8:0]   cfg_nrb,
  input  [8:0]   cfg_crb_start,
  input          act_valid,
  input  [2:0]   act_cand,
  output         occ_claim,
  input          occ_granted,
  input          occ_overflow,
  input          occ_buffer,
  output         occ_end,
  output         occ_complete,
  output [2:0]   occ_candidate,
  output [6:0]   occ_slot,
  output [2:0]   occ_ports,
  output [8:0]   occ_first_rb,
  output [1:0]   occ_rb_step,
  output [8:0]   occ_rb_count,
  output         dsp_wr_valid,
  output         dsp_wr_buffer,
  output [8:0]   dsp_wr_rb,
  output [511:0] dsp_wr_data,
  output         dsp_rd_valid,
  output         dsp_rd_buffer,
  output [8:0]   dsp_rd_rb,
  input  [511:0] dsp_rd_data
);

  // ROW 5 is written twice per RB. Symbol l0 stores e = d0 + d1 and
  // f = d0 - d1 per antenna as 20-bit values, bits 15:0 where ports 0
  // and 1 go and bits 19:16 where ports 2 and 3 go. Symbol l0 + 1 reads
  // them back and writes the estimates.

  localparam [1:0] NONE    = 2'd0;
  localparam [1:0] CLAIMED = 2'd1;
  localparam [1:0] ACTIVE  = 2'd2;
  localparam [1:0] LOST    = 2'd3;

  integer k;
  genvar  ga;
  genvar  gp;

  // h = sat16(floor((s R[n] + 32768) / 65536)) for n = 1, 2, 3, 4, in
  // two stages. R[3] = 21845 is taken as 85 x 257: the first stage forms
  // 85 s, the second 257 (85 s) + 32768. For n = 2 and 4 the rounding
  // term is already in the sum, so the average is a shift.
  function [26:0] times85;
    input [19:0] sum;
    reg [26:0] s;
    begin
      s       = {{7{sum[19]}}, sum};
      times85 = s + (s << 2) + (s << 4) + (s << 6);
    end
  endfunction

  function [15:0] average;
    input [26:0] sum;
    input [1:0]  shift;
    input        third;
    reg signed [35:0] wide;
    reg signed [35:0] times21845;
    reg signed [19:0] rounded;
    reg signed [19:0] value;
    begin
      wide       = {{9{sum[26]}}, sum};
      times21845 = wide + (wide <<< 8) + 36'sd32768;
      rounded    = sum[19:0];
      if (third)
        value = times21845[35:16];
      else
        value = rounded >>> shift;
      if (value > 20'sd32767)
        average = 16'h7FFF;
      else if (value < -20'sd32768)
        average = 16'h8000;
      else
        average = value[15:0];
    end
  endfunction

  reg rst_q;

  always @(posedge clk)
    rst_q <= rst_n;

  // ----------------------------------------------------------------
  // Slot configuration, with the active candidate
  // ----------------------------------------------------------------

  reg       slot_active;
  reg [2:0] slot_cand;
  reg [2:0] slot_row;
  reg       slot_cdm4;
  reg [1:0] slot_density;
  reg [3:0] slot_l0;
  reg [8:0] slot_nrb;
  reg       slot_crb_odd;
  reg [6:0] slot_number;

  wire slot_clk;

  csi_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (ds_valid & ds_slot_first),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge slot_clk) begin
    slot_active  <= act_valid;
    slot_cand    <= act_cand;
    slot_row     <= cfg_cand_row[3*act_cand +: 3];
    slot_cdm4    <= cfg_cand_cdm[2*act_cand+1];
    slot_density <= cfg_cand_density[2*act_cand +: 2];
    slot_l0      <= cfg_cand_l0[4*act_cand +: 4];
    slot_nrb     <= cfg_nrb;
    slot_crb_odd <= cfg_crb_start[0];
    slot_number  <= ds_slot;
  end

  wire row5  = (slot_row == 3'd5);
  wire wide  = (slot_row == 3'd4) | row5;
  wire half  = (slot_density == 2'd1) | (slot_density == 2'd2);
  // first RB that carries the candidate at density 0.5
  wire skip0 = (slot_density == 2'd1) ? slot_crb_odd : ~slot_crb_odd;

  // ----------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------

  // The slot's candidate and row, taken live with the slot's first
  // beat. The RE's place among the port sums is decoded here.
  wire       slot_now  = ds_valid & ds_slot_first;
  wire [2:0] cand_now  = slot_now ? act_cand : slot_cand;
  wire [2:0] row_now   = slot_now ? cfg_cand_row[3*act_cand +: 3] : slot_row;
  wire [1:0] index_now = ds_index[2*cand_now +: 2];

  reg        in_valid;
  reg        in_slot_end;
  reg [16:0] in_plus  [0:3];
  reg [16:0] in_minus [0:3];
  reg        in_hit;
  reg [1:0]  in_index;
  reg [3:0]  in_swap;
  reg [15:0] in_negate;
  reg [15:0] in_upper;
  reg [15:0] in_restart;
  reg [7:0]  in_first_term;
  reg [3:0]  in_symbol;
  reg [8:0]  in_rb;
  reg        in_first;
  reg        in_last;
  reg        in_good;

  always @(posedge clk)
    if (!rst_q) begin
      in_valid    <= 1'b0;
      in_slot_end <= 1'b0;
    end else begin
      in_valid    <= ds_valid;
      in_slot_end <= ds_slot_end;
    end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      in_plus[k]  <= {ds_data[32*k+15], ds_data[32*k +: 16]} + {ds_data[32*k+31], ds_data[32*k+16 +: 16]};
      in_minus[k] <= {ds_data[32*k+15], ds_data[32*k +: 16]} - {ds_data[32*k+31], ds_data[32*k+16 +: 16]};
    end
    in_hit     <= ds_hit[cand_now];
    in_index   <= index_now;
    in_symbol  <= ds_symbol;
    in_rb      <= ds_rb;
    in_first   <= ds_first;
    in_last    <= ds_last;
    in_good    <= ds_good;
  end

  // REs 0 and 1 feed ports 0 and 1, REs 2 and 3 ports 2 and 3 (ROW 1
  // sums all three into port 0)
  wire       c0_now      = ds_seq[2*cand_now];
  wire       c1_now      = ds_seq[2*cand_now+1];
  wire       upper_now   = ((row_now == 3'd4) | (row_now == 3'd5)) & index_now[1];
  wire       restart_now = (row_now == 3'd1) ? (index_now == 2'd0) : (row_now == 3'd2) | ~index_now[0];
  wire [3:0] negate_now  = {~c1_now ^ index_now[0], c0_now ^ index_now[0], ~c1_now, c0_now};

  // Each RB starts from the rounding term of its average: 1 for two
  // REs, 0 for one or three. ROW 5 stores e + 2 for CDM4 and starts the
  // second symbol from 0, so that both e + g and e - g carry the 2.
  wire       cdm4_now    = slot_now ? cfg_cand_cdm[2*act_cand+1] : slot_cdm4;
  wire [3:0] l0_now      = slot_now ? cfg_cand_l0[4*act_cand +: 4] : slot_l0;
  wire       second_now  = (row_now == 3'd5) & (ds_symbol == l0_now + 4'd1);
  wire [1:0] term_now    = (row_now == 3'd1) | (row_now == 3'd2) ? 2'd0
                         : (row_now != 3'd5) | ~cdm4_now ? 2'd1
                         : second_now ? 2'd0
                         : 2'd2;

  // The selects of the port sums reach all 320 bits, so every antenna
  // lane and part has its own copy. The keep stops synthesis from
  // merging the copies back into one register.
  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_select
      (* keep *)
      always @(posedge clk) begin
        in_swap[ga]              <= c0_now ^ c1_now;
        in_first_term[2*ga +: 2] <= term_now;
      end

      for (gp = 0; gp < 4; gp = gp + 1) begin : g_part
        (* keep *)
        always @(posedge clk) begin
          in_negate[4*ga+gp]  <= negate_now[gp];
          in_upper[4*ga+gp]   <= upper_now;
          in_restart[4*ga+gp] <= restart_now;
        end
      end
    end
  endgenerate

  // ----------------------------------------------------------------
  // Occasion state
  // ----------------------------------------------------------------

  reg [1:0] occ_state;
  reg       buffer_q;
  reg       whole_first;
  reg       whole_second;

  wire on_first  = (in_symbol == slot_l0);
  wire on_second = row5 & (in_symbol == slot_l0 + 4'd1);
  wire claim     = in_valid & in_first & slot_active & on_first & ((occ_state == NONE) | in_slot_end);
  wire granted   = (occ_state == CLAIMED) & occ_granted;
  wire live      = (occ_state == ACTIVE) | granted;
  wire buffer    = granted ? occ_buffer : buffer_q;

  always @(posedge clk)
    if (!rst_q) begin
      occ_state    <= NONE;
      whole_first  <= 1'b0;
      whole_second <= 1'b0;
    end else begin
      if (claim)
        occ_state <= CLAIMED;
      else if (in_slot_end)
        occ_state <= NONE;
      else if (granted)
        occ_state <= ACTIVE;
      else if ((occ_state == CLAIMED) & occ_overflow)
        occ_state <= LOST;
      if (in_slot_end) begin
        whole_first  <= 1'b0;
        whole_second <= 1'b0;
      end
      if (in_valid & in_last & on_first)
        whole_first <= in_good;
      if (in_valid & in_last & on_second)
        whole_second <= in_good;
    end

  always @(posedge clk)
    if (granted)
      buffer_q <= occ_buffer;

  // descriptor of the occasion, taken at the claim
  reg [2:0] desc_cand;
  reg [6:0] desc_slot;
  reg [2:0] desc_ports;
  reg [8:0] desc_first_rb;
  reg [1:0] desc_step;
  reg [8:0] desc_count;
  reg       desc_row5;

  wire desc_clk;

  csi_clock_gate u_gate_desc (
    .clk         (clk),
    .enable      (claim),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always @(posedge desc_clk) begin
    desc_cand     <= slot_cand;
    desc_slot     <= slot_number;
    desc_ports    <= wide ? 3'd4 : (slot_row == 3'd3) ? 3'd2 : 3'd1;
    desc_first_rb <= {8'd0, half & skip0};
    desc_step     <= half ? 2'd2 : 2'd1;
    desc_count    <= half ? ((slot_nrb - {8'd0, skip0} + 9'd1) >> 1) : slot_nrb;
    desc_row5     <= row5;
  end

  // Sent in the cycle of the slot end, so that it reaches the channel
  // store no later than a claim of the next slot. The last RB of ROW 5
  // can still be written up to seven cycles later, well before det_done.
  assign occ_claim     = claim;
  assign occ_end       = in_slot_end & live;
  assign occ_complete  = whole_first & (~desc_row5 | whole_second);
  assign occ_candidate = desc_cand;
  assign occ_slot      = desc_slot;
  assign occ_ports     = desc_ports;
  assign occ_first_rb  = desc_first_rb;
  assign occ_rb_step   = desc_step;
  assign occ_rb_count  = desc_count;

  // ----------------------------------------------------------------
  // Port sums per RB
  // ----------------------------------------------------------------

  wire [1:0] i    = in_index;
  wire       take = in_valid & in_hit & (in_rb < slot_nrb)
                  & (on_first | on_second) & ((occ_state == CLAIMED) | live | claim);

  wire       upper   = in_upper[0];
  wire [1:0] last_i  = (slot_row == 3'd1) ? 2'd2
                     : (slot_row == 3'd2) ? 2'd0
                     : (slot_row == 3'd3) ? 2'd1
                     : (row5 & ~on_second) ? 2'd1
                     : 2'd3;
  wire       rb_done = take & (i == last_i);

  // per antenna: even port I, Q, odd port I, Q, 20 bits each
  reg  [319:0] sums_low;
  reg  [319:0] sums_high;
  wire [319:0] sums_next;

  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_lane
      wire [16:0] term_i = in_swap[ga] ? in_minus[ga] : in_plus[ga];
      wire [16:0] term_q = in_swap[ga] ? in_plus[ga] : in_minus[ga];

      for (gp = 0; gp < 4; gp = gp + 1) begin : g_part
        // gp: even port I, Q, odd port I, Q
        wire        negate = in_negate[4*ga+gp];
        wire [16:0] term   = (gp % 2 == 0) ? term_i : term_q;
        wire [19:0] addend = {{3{term[16]}}, term} ^ {20{negate}};
        wire [19:0] low    = sums_low[80*ga+20*gp +: 20];
        wire [19:0] high   = sums_high[80*ga+20*gp +: 20];
        wire [19:0] base   = in_restart[4*ga+gp] ? {18'd0, in_first_term[2*ga +: 2]}
                           : in_upper[4*ga+gp] ? high : low;
        // carry-in through an extra low bit keeps a two-operand add
        wire [20:0] total  = {base, 1'b1} + {addend, negate};

        assign sums_next[80*ga+20*gp +: 20] = total[20:1];
      end
    end
  endgenerate

  wire low_clk;
  wire high_clk;

  csi_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (take & ~upper),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  csi_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (take & upper),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always @(posedge low_clk)
    sums_low <= sums_next;

  always @(posedge high_clk)
    sums_high <= sums_next;

  // The first REs of a slot that starts at once can reach ports 2 and 3
  // before the merge of the previous slot's last ROW 5 RB, so the merge
  // takes these sums from its own copy.
  reg  [319:0] merge_high;
  wire         merge_high_clk;

  csi_clock_gate u_gate_merge_high (
    .clk         (clk),
    .enable      (rb_done & on_second),
    .test_enable (scan_en),
    .gated_clk   (merge_high_clk)
  );

  always @(posedge merge_high_clk)
    merge_high <= sums_next;

  // ----------------------------------------------------------------
  // Words and channel-store access
  // ----------------------------------------------------------------

  // A finished RB enters the word stages in the next cycle, where the
  // buffer of the first RB may just have been granted. For the second
  // ROW 5 symbol the partial word is read at RE 2 and merged once RE 3
  // is in and the registered read data is back, four cycles after the
  // read at the earliest. The next RE into ports 2 and 3 comes no
  // earlier than that.
  reg       done_q;
  reg [8:0] done_rb;
  reg [2:0] done_row;
  reg [3:0] done_row1;

  wire first_done = rb_done & ~on_second;

  always @(posedge clk)
    if (!rst_q)
      done_q <= 1'b0;
    else
      done_q <= first_done;

  wire done_clk;

  csi_clock_gate u_gate_done (
    .clk         (clk),
    .enable      (first_done),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  // The next slot's first beat can reload the slot registers before
  // the word stage runs, so the RB carries its own row.
  always @(posedge done_clk) begin
    done_rb  <= in_rb;
    done_row <= slot_row;
  end

  // ROW 1 selects the thirds in every lane, so each lane has a copy
  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_row1
      (* keep *)
      always @(posedge done_clk)
        done_row1[ga] <= (slot_row == 3'd1);
    end
  endgenerate

  // read-back of the partial word
  wire read = take & on_second & (i == 2'd2) & live;

  reg        read_q;
  reg [2:0]  read_wait;
  reg        back_ready;
  reg        merge_wait;
  reg [15:0] merge_part;
  reg [15:0] cdm4_part;
  reg [8:0]  read_rb;
  reg        read_buffer;
  reg        read_cdm4;

  // The merge selects drive every lane, so they come straight from
  // flops, a kept copy per antenna lane and part.
  wire merge           = merge_part[0];
  wire cdm4            = cdm4_part[0];
  wire back_ready_next = (back_ready & ~merge & ~read) | read_wait[2];
  wire merge_wait_next = (merge_wait & ~merge) | (rb_done & on_second & live);

  always @(posedge clk)
    if (!rst_q) begin
      read_q     <= 1'b0;
      read_wait  <= 3'd0;
      back_ready <= 1'b0;
      merge_wait <= 1'b0;
    end else begin
      read_q     <= read;
      read_wait  <= {read_wait[1:0], read_q};
      back_ready <= back_ready_next;
      merge_wait <= merge_wait_next;
    end

  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_merge
      for (gp = 0; gp < 4; gp = gp + 1) begin : g_part
        (* keep *)
        always @(posedge clk)
          if (!rst_q) begin
            merge_part[4*ga+gp] <= 1'b0;
            cdm4_part[4*ga+gp]  <= 1'b0;
          end else begin
            merge_part[4*ga+gp] <= back_ready_next & merge_wait_next;
            cdm4_part[4*ga+gp]  <= back_ready_next & merge_wait_next & read_cdm4;
          end
      end
    end
  endgenerate

  wire read_clk;

  csi_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The merge takes its RB, buffer and CDM from the read, which the
  // next slot cannot repeat before the merge.
  always @(posedge read_clk) begin
    read_rb     <= in_rb;
    read_buffer <= buffer;
    read_cdm4   <= slot_cdm4;
  end

  assign dsp_rd_valid  = read_q;
  assign dsp_rd_buffer = read_buffer;
  assign dsp_rd_rb     = read_rb;

  // partial sums as read back, 20 bits per antenna and lane
  reg [319:0] back;

  wire back_clk;

  csi_clock_gate u_gate_back (
    .clk         (clk),
    .enable      (read_wait[2]),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always @(posedge back_clk)
    for (k = 0; k < 16; k = k + 1)
      back[20*k +: 20] <= {dsp_rd_data[128*(k/4)+64+32*((k%4)/2)+16*(k%2) +: 4],
                           dsp_rd_data[128*(k/4)+32*((k%4)/2)+16*(k%2) +: 16]};

  wire       done_row5 = (done_row == 3'd5);
  wire       done_wide = (done_row == 3'd4) | done_row5;
  wire       partial   = ~merge & done_row5;
  wire [1:0] shift     = cdm4 ? 2'd2 : (~merge & (done_row == 3'd2)) ? 2'd0 : 2'd1;
  wire [3:0] ports     = merge | done_wide ? 4'b1111 : (done_row == 3'd3) ? 4'b0011 : 4'b0001;

  // stage 1: port sums of the RB, merged for CDM4
  reg         lane_q;
  reg         lane_buffer;
  reg [8:0]   lane_rb;
  reg [431:0] lane_low;
  reg [319:0] lane_high;

  // averaging controls, a kept copy per antenna lane and part
  reg [15:0]  lane_partial;
  reg [31:0]  lane_shift;
  reg [15:0]  lane_third;
  reg [31:0]  lane_ports;

  // The first RB of a slot can finish in the cycle that merges the last
  // RB of a ROW 5 slot just before it. It then goes one cycle later. The
  // next RE comes at least four beats after its last, so its sums stand.
  reg done_late;

  always @(posedge clk)
    if (!rst_q)
      done_late <= 1'b0;
    else
      done_late <= done_q & live & merge;

  wire write = (done_q & live) | done_late | merge;

  always @(posedge clk)
    if (!rst_q)
      lane_q <= 1'b0;
    else
      lane_q <= write;

  wire lane_clk;

  csi_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  wire [431:0] low_next;
  wire [319:0] high_next;

  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_lane_sum
      for (gp = 0; gp < 4; gp = gp + 1) begin : g_part
        // gp: even port I, Q, odd port I, Q
        wire        merge_here = merge_part[4*ga+gp];
        wire        cdm4_here  = cdm4_part[4*ga+gp];
        wire [19:0] first_sum  = merge_here ? back[80*ga+20*gp +: 20] : sums_low[80*ga+20*gp +: 20];
        wire [19:0] other_sum  = merge_here ? merge_high[80*ga+20*gp +: 20] : sums_high[80*ga+20*gp +: 20];
        wire [19:0] low_sum    = cdm4_here ? first_sum + other_sum : first_sum;
        wire        third_here = ~merge_here & done_row1[ga] & (gp < 2);
        // ROW 1 has port 0 only and never merges
        assign low_next[108*ga+27*gp +: 27] = third_here ? times85(sums_low[80*ga+20*gp +: 20]) : {{7{low_sum[19]}}, low_sum};
        assign high_next[80*ga+20*gp +: 20] = cdm4_here ? first_sum - other_sum : other_sum;

        (* keep *)
        always @(posedge lane_clk) begin
          lane_partial[4*ga+gp]       <= partial;
          lane_shift[8*ga+2*gp +: 2]  <= shift;
          lane_third[4*ga+gp]         <= third_here;
          lane_ports[8*ga+2*gp +: 2]  <= {ports[2+gp/2], ports[gp/2]};
        end
      end
    end
  endgenerate

  always @(posedge lane_clk) begin
    lane_buffer  <= merge ? read_buffer : buffer;
    lane_rb      <= merge ? read_rb : done_rb;
    lane_low     <= low_next;
    lane_high    <= high_next;
  end

  // stage 2: averages, or the partial word
  wire [511:0] word;

  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_word
      for (gp = 0; gp < 4; gp = gp + 1) begin : g_part
        wire        partial_here = lane_partial[4*ga+gp];
        wire [1:0]  shift_here   = lane_shift[8*ga+2*gp +: 2];
        wire [1:0]  ports_here   = lane_ports[8*ga+2*gp +: 2];
        wire [26:0] low_sum      = lane_low[108*ga+27*gp +: 27];
        wire [19:0] high_sum     = lane_high[80*ga+20*gp +: 20];
        wire [15:0] low_h        = average(low_sum, shift_here, lane_third[4*ga+gp]);
        wire [15:0] high_h       = average({{7{high_sum[19]}}, high_sum}, shift_here, 1'b0);
        // ports 0 and 1 from the first pair, ports 2 and 3 from the second
        assign word[128*ga+32*(gp/2)+16*(gp%2) +: 16]    = partial_here ? low_sum[15:0] : (ports_here[0] ? low_h : 16'd0);
        assign word[128*ga+64+32*(gp/2)+16*(gp%2) +: 16] = partial_here ? {{12{low_sum[19]}}, low_sum[19:16]} : (ports_here[1] ? high_h : 16'd0);
      end
    end
  endgenerate

  reg         wr_q;
  reg         wr_buffer;
  reg [8:0]   wr_rb;
  reg [511:0] wr_data;

  always @(posedge clk)
    if (!rst_q)
      wr_q <= 1'b0;
    else
      wr_q <= lane_q;

  wire wr_clk;

  csi_clock_gate u_gate_wr (
    .clk         (clk),
    .enable      (lane_q),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always @(posedge wr_clk) begin
    wr_buffer <= lane_buffer;
    wr_rb     <= lane_rb;
    wr_data   <= word;
  end

  assign dsp_wr_valid  = wr_q;
  assign dsp_wr_buffer = wr_buffer;
  assign dsp_wr_rb     = wr_rb;
  assign dsp_wr_data   = wr_data;

endmodule
