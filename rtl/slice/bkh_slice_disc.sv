// Disc sum: the row-span sums of one output pixel added per channel.
module bkh_slice_disc
  import bkh_pkg::*;
#(
  parameter int SPAN_BITS = $clog2(WINDOW_ROWS * 1023 + 1)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // SUMS
  input  logic [WINDOW_ROWS-1:0][3:0][SPAN_BITS-1:0]  sums,
  input  logic                                        sum_valid,
  input  logic [RECIP_BITS-1:0]                       sum_recip,
  input  logic                                        sum_end,
  input  logic                                        sum_first,
  input  logic                                        sum_last,
  input  logic                                        sum_frame,

  // DISC
  output logic [3:0][SUM_BITS-1:0]                    disc,
  output logic                                        disc_valid,
  output logic [RECIP_BITS-1:0]                       disc_recip,
  output logic                                        disc_end,
  output logic                                        disc_first,
  output logic                                        disc_last,
  output logic                                        disc_frame
);

  logic [3:0][SUM_BITS-1:0] total;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      total[ch] = '0;
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        total[ch] = total[ch] + SUM_BITS'(sums[r][ch]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disc <= '0;
      disc_valid <= 1'b0;
      disc_recip <= '0;
      disc_end <= 1'b0;
      disc_first <= 1'b0;
      disc_last <= 1'b0;
      disc_frame <= 1'b0;
    end else begin
      disc <= total;
      disc_valid <= sum_valid;
      disc_recip <= sum_recip;
      disc_end <= sum_end;
      disc_first <= sum_first;
      disc_last <= sum_last;
      disc_frame <= sum_frame;
    end
  end

endmodule
