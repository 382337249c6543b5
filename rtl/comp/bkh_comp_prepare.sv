// Dividends and divisor of the final pixel from the last sweep's running fields.
module bkh_comp_prepare
  import bkh_pkg::*;
(
  input  logic [ACC_BITS-1:0]         acc,
  output logic [ACC_FIELD_BITS-1:0]   divisor,
  output logic [3*ACC_FIELD_BITS-1:0] remainder,
  output logic [3*PIXEL_BITS-1:0]     bits
);

  localparam int DIVIDEND_BITS = ACC_FIELD_BITS + PIXEL_BITS;

  logic [ACC_FIELD_BITS-1:0] coverage;

  assign coverage = acc[3*ACC_FIELD_BITS +: ACC_FIELD_BITS];

  // Zero coverage divides zero by one, which gives black without a flag down the pipeline
  assign divisor = {coverage[ACC_FIELD_BITS-1:1], coverage[0] | ~|coverage};

  // DIVIDENDS
  // A color at or above the coverage is replaced by the coverage, whose quotient is exactly 1023.
  always_comb begin
    logic [ACC_FIELD_BITS-1:0] color;
    logic [DIVIDEND_BITS-1:0]  dividend;
    for (int c = 0; c < 3; c++) begin
      color = acc[c*ACC_FIELD_BITS +: ACC_FIELD_BITS];
      if (color > coverage) begin
        color = coverage;
      end
      dividend = {color, {PIXEL_BITS{1'b0}}} - DIVIDEND_BITS'(color) + DIVIDEND_BITS'(coverage[ACC_FIELD_BITS-1:1]);
      remainder[c*ACC_FIELD_BITS +: ACC_FIELD_BITS] = dividend[DIVIDEND_BITS-1:PIXEL_BITS];
      bits[c*PIXEL_BITS +: PIXEL_BITS] = dividend[PIXEL_BITS-1:0];
    end
  end

endmodule
