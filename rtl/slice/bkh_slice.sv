// Convolver slice: line buffer, window, span sums and bin results for one stripe.
module bkh_slice
  import bkh_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]   scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]   scan_out,

  // STRIPE LINK
  input  logic                           st_valid,
  output logic                           st_ready,
  input  logic [RECORD_BITS-1:0]         st_data,
  input  logic                           st_setting,
  input  logic                           st_last,

  // RESULT LINK
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RESULT_BITS-1:0]         res_data,
  output logic                           res_first,
  output logic                           res_last,
  output logic                           res_end,
  output logic                           res_frame
);

endmodule
