// Depth bin: the number of thresholds that the depth reaches, over two cycles.
module bkh_top_classify
  import bkh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PIXEL_BITS-1:0]                 depth,
  input  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold,
  output logic [BIN_BITS-1:0]                   bin
);

  logic [THRESHOLDS-1:0] reached;
  logic [15:0]           vote;
  logic [7:0][1:0]       pair_count;
  logic [3:0][2:0]       quad_count;
  logic [1:0][3:0]       octet_count;

  // COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reached <= '0;
    end else begin
      for (int i = 0; i < THRESHOLDS; i++) begin
        reached[i] <= depth >= threshold[i];
      end
    end
  end

  // COUNT
  assign vote = {1'b0, reached};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_count[i] = {1'b0, vote[2*i]} + {1'b0, vote[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
    end
  end

  // Fifteen thresholds at most, so the sum fits the four-bit bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin <= '0;
    end else begin
      bin <= octet_count[0] + octet_count[1];
    end
  end

endmodule
