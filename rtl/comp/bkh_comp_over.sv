// Second half of the over operation: the sum of the partial products, scaled and saturated.
module bkh_comp_over
  import bkh_pkg::*;
(
  input  logic [ACC_FIELD_BITS+8:0] low,
  input  logic [ACC_FIELD_BITS+5:0] high,
  output logic [ACC_FIELD_BITS-1:0] blended
);

  localparam int SPLIT = 7;
  localparam int TOTAL_BITS = ACC_FIELD_BITS + RESULT_CHANNEL_BITS + 1;

  logic [TOTAL_BITS-1:0]   sum;
  logic [ACC_FIELD_BITS:0] quotient;

  assign sum = {high, {SPLIT{1'b0}}} + TOTAL_BITS'(low);
  assign quotient = sum[TOTAL_BITS-1:RESULT_CHANNEL_BITS];

  // SATURATION
  assign blended = quotient[ACC_FIELD_BITS] ? '1 : quotient[ACC_FIELD_BITS-1:0];

endmodule
