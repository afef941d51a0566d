// ==================================================================
// csi_trs_acc.v
// Three-slice 48-bit accumulator of presummed terms
// ==================================================================

module csi_trs_acc (
  input         clk,
  input         scan_en,
  input         clear,
  input         valid,
  input         hold,
  input  [18:0] low,
  input  [18:0] mid,
  input  [7:0]  top,
  output [47:0] sum
);

  // Each 16-bit slice adds one cycle after the slice below it and
  // takes its carries, so no carry chain is longer than 20 bits. The
  // slices are exact three cycles after the last valid term.
  reg  [15:0] acc_low;
  reg  [15:0] acc_mid;
  reg  [15:0] acc_high;
  reg  [3:0]  carry_low;
  reg  [3:0]  carry_mid;
  reg  [18:0] mid_q;
  reg  [7:0]  top_q;
  reg  [7:0]  top_qq;
  reg         clear_mid;
  reg         clear_high;

  // low slice
  wire [15:0] low_base = clear ? 16'd0 : acc_low;
  wire [18:0] low_add  = valid ? low : 19'd0;
  wire [19:0] low_next = {4'd0, low_base} + {1'd0, low_add};

  // middle slice
  wire [15:0] mid_base = clear_mid ? 16'd0 : acc_mid;
  wire [19:0] mid_next = {4'd0, mid_base} + {1'd0, mid_q} + {16'd0, carry_low};

  // high slice
  wire [15:0] high_base = clear_high ? 16'd0 : acc_high;
  wire [15:0] high_next = high_base + {{8{top_qq[7]}}, top_qq} + {12'd0, carry_mid};

  always @(posedge clk) begin
    acc_low    <= low_next[15:0];
    carry_low  <= low_next[19:16];
    mid_q      <= valid ? mid : 19'd0;
    top_q      <= valid ? top : 8'd0;
    clear_mid  <= clear;
    acc_mid    <= mid_next[15:0];
    carry_mid  <= mid_next[19:16];
    top_qq     <= top_q;
    clear_high <= clear_mid;
    acc_high   <= high_next;
  end

  // The sum output is a held copy of the slices, so that the finished
  // total stays while the next one starts.
  csi_trs_held #(
    .WIDTH (16)
  ) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .hold    (hold),
    .clear   ({clear_high, clear_mid, clear}),
    .low     (acc_low),
    .mid     (acc_mid),
    .high    (acc_high),
    .held    (sum)
  );

endmodule
