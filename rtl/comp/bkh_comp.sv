// Compositor: four lanes that blend bin results into final pixels.
module bkh_comp
  import bkh_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [COMP_SCAN_CHAINS-1:0]    scan_in,
  output logic [COMP_SCAN_CHAINS-1:0]    scan_out,

  // RESULT LINKS
  input  logic                           res0_valid,
  output logic                           res0_ready,
  input  logic [RESULT_BITS-1:0]         res0_data,
  input  logic                           res0_first,
  input  logic                           res0_last,
  input  logic                           res0_end,
  input  logic                           res0_frame,
  input  logic                           res1_valid,
  output logic                           res1_ready,
  input  logic [RESULT_BITS-1:0]         res1_data,
  input  logic                           res1_first,
  input  logic                           res1_last,
  input  logic                           res1_end,
  input  logic                           res1_frame,
  input  logic                           res2_valid,
  output logic                           res2_ready,
  input  logic [RESULT_BITS-1:0]         res2_data,
  input  logic                           res2_first,
  input  logic                           res2_last,
  input  logic                           res2_end,
  input  logic                           res2_frame,
  input  logic                           res3_valid,
  output logic                           res3_ready,
  input  logic [RESULT_BITS-1:0]         res3_data,
  input  logic                           res3_first,
  input  logic                           res3_last,
  input  logic                           res3_end,
  input  logic                           res3_frame,

  // OUTPUT LINKS
  output logic                           out0_valid,
  input  logic                           out0_ready,
  output logic [OUT_BITS-1:0]            out0_data,
  output logic                           out0_last,
  output logic                           out1_valid,
  input  logic                           out1_ready,
  output logic [OUT_BITS-1:0]            out1_data,
  output logic                           out1_last,
  output logic                           out2_valid,
  input  logic                           out2_ready,
  output logic [OUT_BITS-1:0]            out2_data,
  output logic                           out2_last,
  output logic                           out3_valid,
  input  logic                           out3_ready,
  output logic [OUT_BITS-1:0]            out3_data,
  output logic                           out3_last
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // LANES
  // Lane s stands above slice s, about 400, 290, 170 and 55 um from the east edge. The quotient register
  // in the lane and the first credit register at the edge each start a hop, and the slices split the
  // distance into hops of at most about 170 um, some 100 ps of buffered wire.

  bkh_comp_lane #(
    .OUTPUT_SLICES (2),
    .RETURN_SLICES (2)
  ) u_lane0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res0_valid),
    .res_ready (res0_ready),
    .res_data  (res0_data),
    .res_first (res0_first),
    .res_last  (res0_last),
    .res_end   (res0_end),
    .res_frame (res0_frame),
    .out_valid (out0_valid),
    .out_ready (out0_ready),
    .out_data  (out0_data),
    .out_last  (out0_last)
  );

  bkh_comp_lane #(
    .OUTPUT_SLICES (1),
    .RETURN_SLICES (1)
  ) u_lane1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res1_valid),
    .res_ready (res1_ready),
    .res_data  (res1_data),
    .res_first (res1_first),
    .res_last  (res1_last),
    .res_end   (res1_end),
    .res_frame (res1_frame),
    .out_valid (out1_valid),
    .out_ready (out1_ready),
    .out_data  (out1_data),
    .out_last  (out1_last)
  );

  bkh_comp_lane #(
    .OUTPUT_SLICES (0),
    .RETURN_SLICES (0)
  ) u_lane2 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res2_valid),
    .res_ready (res2_ready),
    .res_data  (res2_data),
    .res_first (res2_first),
    .res_last  (res2_last),
    .res_end   (res2_end),
    .res_frame (res2_frame),
    .out_valid (out2_valid),
    .out_ready (out2_ready),
    .out_data  (out2_data),
    .out_last  (out2_last)
  );

  bkh_comp_lane #(
    .OUTPUT_SLICES (0),
    .RETURN_SLICES (0)
  ) u_lane3 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res3_valid),
    .res_ready (res3_ready),
    .res_data  (res3_data),
    .res_first (res3_first),
    .res_last  (res3_last),
    .res_end   (res3_end),
    .res_frame (res3_frame),
    .out_valid (out3_valid),
    .out_ready (out3_ready),
    .out_data  (out3_data),
    .out_last  (out3_last)
  );

endmodule
