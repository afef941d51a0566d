// ==================================================================
// csi_trs_acc_pair.v
// Two 48-bit accumulators sharing one three-slice adder
// ==================================================================

module csi_trs_acc_pair (
  input         clk,
  input         scan_en,
  input         clear,
  input         valid,
  input         select,
  input         hold,
  input  [18:0] low,
  input  [18:0] mid,
  input  [7:0]  top,
  output [47:0] sum_0,
  output [47:0] sum_1
);

  // As csi_trs_acc, but each slice adds into the accumulator chosen by
  // select in its cycle. A clear zeroes both and starts the chosen one
  // from the term, and the sum outputs are held copies as there.
  reg  [15:0] low_0;
  reg  [15:0] low_1;
  reg  [15:0] mid_0;
  reg  [15:0] mid_1;
  reg  [15:0] high_0;
  reg  [15:0] high_1;
  reg  [3:0]  carry_low;
  reg  [3:0]  carry_mid;
  reg  [18:0] mid_q;
  reg  [7:0]  top_q;
  reg  [7:0]  top_qq;
  reg         clear_mid;
  reg         clear_high;
  reg         select_mid;
  reg         select_high;

  // low slice
  wire [15:0] low_base = clear ? 16'd0 : (select ? low_1 : low_0);
  wire [18:0] low_add  = valid ? low : 19'd0;
  wire [19:0] low_next = {4'd0, low_base} + {1'd0, low_add};

  // middle slice
  wire [15:0] mid_base = clear_mid ? 16'd0 : (select_mid ? mid_1 : mid_0);
  wire [19:0] mid_next = {4'd0, mid_base} + {1'd0, mid_q} + {16'd0, carry_low};

  // high slice
  wire [15:0] high_base = clear_high ? 16'd0 : (select_high ? high_1 : high_0);
  wire [15:0] high_next = high_base + {{8{top_qq[7]}}, top_qq} + {12'd0, carry_mid};

  always @(posedge clk) begin
    carry_low   <= low_next[19:16];
    mid_q       <= valid ? mid : 19'd0;
    top_q       <= valid ? top : 8'd0;
    clear_mid   <= clear;
    select_mid  <= select;
    carry_mid   <= mid_next[19:16];
    top_qq      <= top_q;
    clear_high  <= clear_mid;
    select_high <= select_mid;
  end

  // slice registers
  wire low_0_clk;
  wire low_1_clk;
  wire mid_0_clk;
  wire mid_1_clk;
  wire high_0_clk;
  wire high_1_clk;

  csi_clock_gate u_low_0_gate (
    .clk         (clk),
    .enable      (clear | ~select),
    .test_enable (scan_en),
    .gated_clk   (low_0_clk)
  );

  csi_clock_gate u_low_1_gate (
    .clk         (clk),
    .enable      (clear | select),
    .test_enable (scan_en),
    .gated_clk   (low_1_clk)
  );

  csi_clock_gate u_mid_0_gate (
    .clk         (clk),
    .enable      (clear_mid | ~select_mid),
    .test_enable (scan_en),
    .gated_clk   (mid_0_clk)
  );

  csi_clock_gate u_mid_1_gate (
    .clk         (clk),
    .enable      (clear_mid | select_mid),
    .test_enable (scan_en),
    .gated_clk   (mid_1_clk)
  );

  csi_clock_gate u_high_0_gate (
    .clk         (clk),
    .enable      (clear_high | ~select_high),
    .test_enable (scan_en),
    .gated_clk   (high_0_clk)
  );

  csi_clock_gate u_high_1_gate (
    .clk         (clk),
    .enable      (clear_high | select_high),
    .test_enable (scan_en),
    .gated_clk   (high_1_clk)
  );

  always @(posedge low_0_clk)
    low_0 <= select ? 16'd0 : low_next[15:0];

  always @(posedge low_1_clk)
    low_1 <= select ? low_next[15:0] : 16'd0;

  always @(posedge mid_0_clk)
    mid_0 <= select_mid ? 16'd0 : mid_next[15:0];

  always @(posedge mid_1_clk)
    mid_1 <= select_mid ? mid_next[15:0] : 16'd0;

  always @(posedge high_0_clk)
    high_0 <= select_high ? 16'd0 : high_next;

  always @(posedge high_1_clk)
    high_1 <= select_high ? high_next : 16'd0;

  // copies for the record
  wire [95:0] held;

  csi_trs_held #(
    .WIDTH (32)
  ) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .hold    (hold),
    .clear   ({clear_high, clear_mid, clear}),
    .low     ({low_1, low_0}),
    .mid     ({mid_1, mid_0}),
    .high    ({high_1, high_0}),
    .held    (held)
  );

  assign sum_0 = {held[79:64], held[47:32], held[15:0]};
  assign sum_1 = {held[95:80], held[63:48], held[31:16]};

endmodule
