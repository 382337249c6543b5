// Color channel times matte over 255, rounded to nearest, over two cycles.
module bkh_top_premultiply
  import bkh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PIXEL_BITS-1:0] color,
  input  logic [MATTE_BITS-1:0] matte,
  output logic [PIXEL_BITS-1:0] result
);

  localparam int PRODUCT_BITS = PIXEL_BITS + MATTE_BITS;

  logic [PRODUCT_BITS-1:0] biased;

  // PRODUCT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      biased <= '0;
    end else begin
      biased <= color * matte + PRODUCT_BITS'(128);
    end
  end

  // DIVIDE BY 255
  // With t = C*m + 128, floor((C*m + 127) / 255) equals (t + t/256 + t/65536) / 256,
  // truncating each term. This holds for every 10-bit color and 8-bit matte, and
  // the sum stays below 2^18. The sum is registered on its own, because synthesis
  // maps the three-operand add to a ripple of about ten full adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= PIXEL_BITS'((biased + PRODUCT_BITS'(biased[PRODUCT_BITS-1:8]) + PRODUCT_BITS'(biased[PRODUCT_BITS-1:16])) >> 8);
    end
  end

endmodule
