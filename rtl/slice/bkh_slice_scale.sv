// Reciprocal scaling: disc sum times the sweep's reciprocal, rounded and saturated to 12 bits.
module bkh_slice_scale
  import bkh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // DISC
  input  logic [3:0][SUM_BITS-1:0]            disc,
  input  logic                                disc_valid,
  input  logic [RECIP_BITS-1:0]               disc_recip,
  input  logic                                disc_end,
  input  logic                                disc_first,
  input  logic                                disc_last,
  input  logic                                disc_frame,

  // RESULT
  output logic [RESULT_BITS-1:0]              result,
  output logic                                result_valid,
  output logic                                result_end,
  output logic                                result_first,
  output logic                                result_last,
  output logic                                result_frame
);

  // The product is built from four partial products by nibbles of the reciprocal and added in the next cycle.
  localparam int NIBBLES = RECIP_BITS / 4;
  localparam int PART_BITS = SUM_BITS + 4;
  localparam int PRODUCT_BITS = SUM_BITS + RECIP_BITS;
  localparam int SCALED_BITS = PRODUCT_BITS - 13;

  // PARTIAL PRODUCTS
  // The rounding constant 4096 is one unit of the top nibble's product.
  logic [3:0][NIBBLES-1:0][PART_BITS-1:0] part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= '0;
      result_valid <= 1'b0;
      result_end <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_frame <= 1'b0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        for (int k = 0; k < NIBBLES; k++) begin
          part[ch][k] <= PART_BITS'(disc[ch]) * PART_BITS'(disc_recip[4*k +: 4]) + PART_BITS'(k == NIBBLES - 1);
        end
      end
      result_valid <= disc_valid;
      result_end <= disc_end;
      result_first <= disc_first;
      result_last <= disc_last;
      result_frame <= disc_frame;
    end
  end

  // SUM, ROUND AND SATURATE
  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic [PRODUCT_BITS-1:0] product;
    logic [SCALED_BITS-1:0]  scaled;

    always_comb begin
      product = '0;
      for (int k = 0; k < NIBBLES; k++) begin
        product = product + (PRODUCT_BITS'(part[ch][k]) << (4 * k));
      end
    end

    assign scaled = product[PRODUCT_BITS-1:13];
    assign result[ch*RESULT_CHANNEL_BITS +: RESULT_CHANNEL_BITS] = (scaled[SCALED_BITS-1:RESULT_CHANNEL_BITS] != '0) ? '1 : scaled[RESULT_CHANNEL_BITS-1:0];
  end

endmodule
