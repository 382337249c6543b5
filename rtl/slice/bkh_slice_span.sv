// Running row-span sums: one masked three-operand add per row and channel each window step.
module bkh_slice_span
  import bkh_pkg::*;
#(
  parameter int SPAN_CODE = OVERLAP + 1,
  parameter int VALUE_BITS = 4 * PIXEL_BITS,
  parameter int SPAN_BITS = $clog2(WINDOW_ROWS * 1023 + 1)
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,

  // WINDOW
  input  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][VALUE_BITS-1:0] window,
  input  logic [WINDOW_ROWS-1:0][3:0][SPAN_CODE-1:0]            window_span,
  input  logic                                                  loaded,
  input  logic [WINDOW_ROWS-1:0]                                window_restart,
  input  logic [RECIP_BITS-1:0]                                 window_recip,
  input  logic                                                  window_produce,
  input  logic                                                  window_end,
  input  logic                                                  window_first,
  input  logic                                                  window_last,
  input  logic                                                  window_frame,

  // SUMS
  output logic [WINDOW_ROWS-1:0][3:0][SPAN_BITS-1:0]            sums,
  output logic                                                  sum_valid,
  output logic [RECIP_BITS-1:0]                                 sum_recip,
  output logic                                                  sum_end,
  output logic                                                  sum_first,
  output logic                                                  sum_last,
  output logic                                                  sum_frame
);

  // ROWS
  // The enter column is OVERLAP - h and the leave column OVERLAP + 1 + h for half-width h.
  // Timing: the select is an and-or of one-hot codes and the add is carry-save into one carry-propagate add.
  for (genvar r = 0; r < WINDOW_ROWS; r++) begin : g_row
    logic row_clk;

    bkh_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (loaded),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    for (genvar ch = 0; ch < 4; ch++) begin : g_channel
      logic [PIXEL_BITS-1:0] enter;
      logic [PIXEL_BITS-1:0] leave;
      logic [SPAN_BITS-1:0]  base;
      logic [SPAN_BITS-1:0]  enter_wide;
      logic [SPAN_BITS-1:0]  leave_inverse;
      logic [SPAN_BITS-1:0]  partial;
      logic [SPAN_BITS-2:0]  carry;
      logic [SPAN_BITS-1:0]  total;
      logic [SPAN_BITS-1:0]  sum;

      always_comb begin
        enter = '0;
        leave = '0;
        for (int h = 0; h < SPAN_CODE; h++) begin
          enter = enter | (window[r][OVERLAP-h][ch*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{window_span[r][ch][h]}});
          leave = leave | (window[r][OVERLAP+1+h][ch*PIXEL_BITS +: PIXEL_BITS] & {PIXEL_BITS{window_span[r][ch][h]}});
        end
      end

      // sum + enter - leave is sum + enter + ~leave + 1
      assign base = sum & {SPAN_BITS{~window_restart[r]}};
      assign enter_wide = SPAN_BITS'(enter);
      assign leave_inverse = ~SPAN_BITS'(leave);
      assign partial = base ^ enter_wide ^ leave_inverse;
      assign carry = (base[SPAN_BITS-2:0] & enter_wide[SPAN_BITS-2:0]) | (base[SPAN_BITS-2:0] & leave_inverse[SPAN_BITS-2:0]) | (enter_wide[SPAN_BITS-2:0] & leave_inverse[SPAN_BITS-2:0]);
      assign total = partial + {carry, 1'b1};

      always_ff @(posedge row_clk) begin
        if (!rst_n) begin
          sum <= '0;
        end else begin
          sum <= total;
        end
      end

      assign sums[r][ch] = sum;
    end
  end

  // CONTROL
  logic control_clk;

  bkh_clock_gate u_control_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (loaded),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      sum_recip <= '0;
      sum_end <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_frame <= 1'b0;
    end else begin
      sum_recip <= window_recip;
      sum_end <= window_end;
      sum_first <= window_first;
      sum_last <= window_last;
      sum_frame <= window_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= loaded & window_produce;
    end
  end

endmodule
