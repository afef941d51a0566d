// ==================================================================
// csi_trs_held.v
// Held copy of a three-slice TRS accumulator
// ==================================================================

module csi_trs_held #(
  parameter WIDTH = 16
) (
  input                  clk,
  input                  scan_en,
  input                  hold,
  input  [2:0]           clear,
  input  [WIDTH-1:0]     low,
  input  [WIDTH-1:0]     mid,
  input  [WIDTH-1:0]     high,
  output [3*WIDTH-1:0]   held
);

  // The copy is taken one cycle behind the slices while hold is high.
  // Each slice's copy stops at the first clear to reach that slice, so
  // the finished total stays while the next one starts.
  reg  [2:0]       frozen;
  reg  [WIDTH-1:0] held_low;
  reg  [WIDTH-1:0] held_mid;
  reg  [WIDTH-1:0] held_high;
  wire             held_low_clk;
  wire             held_mid_clk;
  wire             held_high_clk;

  always @(posedge clk)
    frozen <= {3{hold}} & (frozen | clear);

  csi_clock_gate u_held_low_gate (
    .clk         (clk),
    .enable      (hold & ~frozen[0]),
    .test_enable (scan_en),
    .gated_clk   (held_low_clk)
  );

  csi_clock_gate u_held_mid_gate (
    .clk         (clk),
    .enable      (hold & ~frozen[1]),
    .test_enable (scan_en),
    .gated_clk   (held_mid_clk)
  );

  csi_clock_gate u_held_high_gate (
    .clk         (clk),
    .enable      (hold & ~frozen[2]),
    .test_enable (scan_en),
    .gated_clk   (held_high_clk)
  );

  always @(posedge held_low_clk)
    held_low <= low;

  always @(posedge held_mid_clk)
    held_mid <= mid;

  always @(posedge held_high_clk)
    held_high <= high;

  assign held = {held_high, held_mid, held_low};

endmodule
