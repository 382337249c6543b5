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

  // The product is built in two halves of the reciprocal and added in the next cycle.
  localparam int HALF_BITS = RECIP_BITS / 2;
  localparam int PART_BITS = SUM_BITS + HALF_BITS;
  localparam int LOW_BITS = PART_BITS + 1 - HALF_BITS;
  localparam int TOTAL_BITS = PART_BITS + 1;
  localparam int SCALED_BITS = TOTAL_BITS - 5;

  // PARTIAL PRODUCTS
  // The rounding constant 4096 rides in the low half, whose bits below 8 meet nothing of the high half.
  logic [3:0][LOW_BITS-1:0]  low;
  logic [3:0][PART_BITS-1:0] high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      result_valid <= 1'b0;
      result_end <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_frame <= 1'b0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        low[ch] <= LOW_BITS'(((TOTAL_BITS'(disc[ch]) * TOTAL_BITS'(disc_recip[HALF_BITS-1:0])) + TOTAL_BITS'(4096)) >> HALF_BITS);
        high[ch] <= PART_BITS'(disc[ch]) * PART_BITS'(disc_recip[RECIP_BITS-1:HALF_BITS]);
      end
      result_valid <= disc_valid;
      result_end <= disc_end;
      result_first <= disc_first;
      result_last <= disc_last;
      result_frame <= disc_frame;
    end
  end

  // ROUND AND SATURATE
  // floor((p + 4096) / 8192) with p / 256 = low + high after the rounding constant
  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic [SCALED_BITS-1:0] scaled;

    assign scaled = SCALED_BITS'((TOTAL_BITS'(low[ch]) + TOTAL_BITS'(high[ch])) >> 5);
    assign result[ch*RESULT_CHANNEL_BITS +: RESULT_CHANNEL_BITS] = (scaled[SCALED_BITS-1:RESULT_CHANNEL_BITS] != '0) ? '1 : scaled[RESULT_CHANNEL_BITS-1:0];
  end

endmodule
