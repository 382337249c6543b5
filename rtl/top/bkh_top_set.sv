// One set of settings in the core clock, loaded whole through a clock gate.
module bkh_top_set
  import bkh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  load,

  // SOURCE
  input  logic [SIZE_BITS-1:0]                  source_width,
  input  logic [SIZE_BITS-1:0]                  source_height,
  input  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] source_threshold,
  input  logic [BINS-1:0][RADIUS_BITS-1:0]      source_radius,
  input  logic [BINS-1:0][RECIP_BITS-1:0]       source_reciprocal,

  // HELD SET
  output logic [SIZE_BITS-1:0]                  width,
  output logic [SIZE_BITS-1:0]                  height,
  output logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold,
  output logic [BINS-1:0][RADIUS_BITS-1:0]      radius,
  output logic [BINS-1:0][RECIP_BITS-1:0]       reciprocal
);

  logic gated_clk;

  bkh_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      width <= '0;
      height <= '0;
      threshold <= '0;
      radius <= '0;
      reciprocal <= '0;
    end else begin
      width <= source_width;
      height <= source_height;
      threshold <= source_threshold;
      radius <= source_radius;
      reciprocal <= source_reciprocal;
    end
  end

endmodule
