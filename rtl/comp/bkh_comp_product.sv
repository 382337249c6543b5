// First half of the over operation: two partial products of one field by the kept share.
module bkh_comp_product
  import bkh_pkg::*;
(
  input  logic [ACC_FIELD_BITS-1:0]      field,
  input  logic [RESULT_CHANNEL_BITS-1:0] channel,
  input  logic [RESULT_CHANNEL_BITS:0]   keep,
  output logic [ACC_FIELD_BITS+8:0]      low,
  output logic [ACC_FIELD_BITS+5:0]      high
);

  localparam int SPLIT = 7;

  // The channel enters at weight 4096 with the rounding half, so the low product tree also adds it
  assign low = (ACC_FIELD_BITS+9)'(field * keep[SPLIT-1:0]) + (ACC_FIELD_BITS+9)'({channel, 1'b1, 11'b0});
  assign high = field * keep[RESULT_CHANNEL_BITS:SPLIT];

endmodule
