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

endmodule
