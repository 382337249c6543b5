// Compositor lane: blends one stripe's bin results into running fields and sends its final pixels.
module bkh_comp_lane
  import bkh_pkg::*;
#(
  parameter int OUTPUT_SLICES = 1,  // forward register slices to the east edge
  parameter int RETURN_SLICES = 1   // credit return slices back from it
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RESULT LINK
  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_first,
  input  logic                   res_last,
  input  logic                   res_end,
  input  logic                   res_frame,

  // OUTPUT LINK
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [OUT_BITS-1:0]    out_data,
  output logic                   out_last
);

  localparam int COLUMN_BITS = $clog2(MAX_STRIPE_WIDTH);
  localparam int ADDRESS_BITS = COLUMN_BITS - 1;
  localparam int QUEUE_DEPTH = 2;
  localparam int DIVIDE_STAGES = 4;
  localparam int DIVIDE_STEPS = 2;
  localparam int FINAL_STEPS = PIXEL_BITS - DIVIDE_STAGES * DIVIDE_STEPS;

  // A credit is away from issue until the cycle after its return reaches the counter: read, capture,
  // product and over stages, the divider and quotient registers, the forward slices, the output
  // register and the return slices. A buffer of that many entries lets a lane issue a final pixel in
  // every cycle.
  localparam int PIPELINE_STAGES = 4 + DIVIDE_STAGES + 2;
  localparam int OUTPUT_DEPTH = PIPELINE_STAGES + OUTPUT_SLICES + 1 + RETURN_SLICES + 1;
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);
  localparam int CHANNEL = RESULT_CHANNEL_BITS;
  localparam int FIELD = ACC_FIELD_BITS;

  // RESET RETIMING
  logic reset_stage;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_n <= reset_stage;
  end

  // CLOCK GATE
  logic gated_clk;
  logic busy;

  bkh_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // INPUT QUEUE
  logic                   head_valid;
  logic [RESULT_BITS-1:0] head_data;
  logic                   head_first;
  logic                   head_last;
  logic                   head_end;
  logic                   head_frame;
  logic                   take;

  bkh_comp_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .reset_n       (reset_n),
    .rst_n         (rst_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_end       (res_end),
    .res_frame     (res_frame),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_end      (head_end),
    .head_frame    (head_frame),
    .take          (take)
  );

  // PIPELINE REGISTERS
  logic                   read_valid;     // read issued in the previous cycle
  logic                   read_write;
  logic                   read_fetch;
  logic [COLUMN_BITS-1:0] read_column;
  logic [RESULT_BITS-1:0] read_result;
  logic                   read_last;
  logic                   read_end;
  logic                   read_row_first;

  logic                   capture_valid;  // read data captured
  logic                   capture_write;
  logic [COLUMN_BITS-1:0] capture_column;
  logic [ACC_BITS-1:0]    capture_acc;
  logic [RESULT_BITS-1:0] capture_result;
  logic [CHANNEL:0]       capture_keep;
  logic                   capture_last;
  logic                   capture_end;
  logic                   capture_row_first;

  logic                   product_valid;  // partial products, blended and written back in this cycle
  logic                   product_write;
  logic [COLUMN_BITS-1:0] product_column;
  logic [4*(FIELD+9)-1:0] product_low;
  logic [4*(FIELD+6)-1:0] product_high;
  logic                   product_last;
  logic                   product_end;
  logic                   product_row_first;

  logic                   over_valid;     // blended fields of the last sweep
  logic [ACC_BITS-1:0]    over_acc;
  logic                   over_end;
  logic                   over_row_first;

  // ISSUE
  logic [COLUMN_BITS-1:0] column;
  logic                   frame_pending;
  logic                   row_first;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_return;
  logic                   credit_ok;
  logic                   bank_busy;
  logic                   column_busy;

  // A result waits while its bank takes a write-back in this cycle or its column still has one in flight
  assign bank_busy = product_write & (product_column[0] == column[0]);
  assign column_busy = (read_write & (read_column == column)) | (capture_write & (capture_column == column)) | (product_write & (product_column == column));
  assign credit_ok = ~head_last | (credits != '0);
  assign take = head_valid & ~bank_busy & ~column_busy & credit_ok;
  assign row_first = frame_pending | head_frame;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      column <= '0;
      frame_pending <= 1'b0;
    end else if (take) begin
      column <= head_end ? '0 : column + 1'b1;
      frame_pending <= row_first & ~(head_last & head_end);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(take & head_last) + CREDIT_BITS'(credit_return);
    end
  end

  // ACCUMULATOR MACROS
  logic [ACC_BITS-1:0]     blended;
  logic                    read_even;
  logic                    read_odd;
  logic                    write_even;
  logic                    write_odd;
  logic [ADDRESS_BITS-1:0] address_even;
  logic [ADDRESS_BITS-1:0] address_odd;
  logic [ACC_BITS-1:0]     data_even;
  logic [ACC_BITS-1:0]     data_odd;

  // The first sweep starts from zero, so its results read nothing
  assign read_even = take & ~head_first & ~column[0];
  assign read_odd = take & ~head_first & column[0];
  assign write_even = product_write & ~product_column[0];
  assign write_odd = product_write & product_column[0];
  assign address_even = write_even ? product_column[COLUMN_BITS-1:1] : column[COLUMN_BITS-1:1];
  assign address_odd = write_odd ? product_column[COLUMN_BITS-1:1] : column[COLUMN_BITS-1:1];

  bkh_sram_acc u_even (
    .clk        (gated_clk),
    .enable     (read_even | write_even),
    .write      (write_even),
    .address    (address_even),
    .write_data (blended),
    .read_data  (data_even)
  );

  bkh_sram_acc u_odd (
    .clk        (gated_clk),
    .enable     (read_odd | write_odd),
    .write      (write_odd),
    .address    (address_odd),
    .write_data (blended),
    .read_data  (data_odd)
  );

  // READ STAGE
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_write <= 1'b0;
      read_fetch <= 1'b0;
      read_column <= '0;
      read_result <= '0;
      read_last <= 1'b0;
      read_end <= 1'b0;
      read_row_first <= 1'b0;
    end else begin
      read_valid <= take;
      read_write <= take & ~head_last;
      read_fetch <= take & ~head_first;
      read_column <= column;
      read_result <= head_data;
      read_last <= head_last;
      read_end <= head_end;
      read_row_first <= row_first;
    end
  end

  // CAPTURE STAGE
  // Macro data is valid only in the cycle after the read, so it is registered here behind the bank select alone.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_write <= 1'b0;
      capture_column <= '0;
      capture_acc <= '0;
      capture_result <= '0;
      capture_keep <= '0;
      capture_last <= 1'b0;
      capture_end <= 1'b0;
      capture_row_first <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_write <= read_write;
      capture_column <= read_column;
      capture_acc <= read_fetch ? (read_column[0] ? data_odd : data_even) : '0;
      capture_result <= read_result;
      capture_keep <= (CHANNEL+1)'(1 << CHANNEL) - (CHANNEL+1)'(read_result[3*CHANNEL +: CHANNEL]);
      capture_last <= read_last;
      capture_end <= read_end;
      capture_row_first <= read_row_first;
    end
  end

  // PRODUCT STAGE
  logic [4*(FIELD+9)-1:0] low;
  logic [4*(FIELD+6)-1:0] high;

  for (genvar f = 0; f < 4; f++) begin : g_product
    bkh_comp_product u_product (
      .field   (capture_acc[f*FIELD +: FIELD]),
      .channel (capture_result[f*CHANNEL +: CHANNEL]),
      .keep    (capture_keep),
      .low     (low[f*(FIELD+9) +: FIELD+9]),
      .high    (high[f*(FIELD+6) +: FIELD+6])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_write <= 1'b0;
      product_column <= '0;
      product_low <= '0;
      product_high <= '0;
      product_last <= 1'b0;
      product_end <= 1'b0;
      product_row_first <= 1'b0;
    end else begin
      product_valid <= capture_valid;
      product_write <= capture_write;
      product_column <= capture_column;
      product_low <= low;
      product_high <= high;
      product_last <= capture_last;
      product_end <= capture_end;
      product_row_first <= capture_row_first;
    end
  end

  // OVER STAGE
  // The blended fields go straight to the macro, so a read is three cycles ahead of its write-back and
  // a steady stream alternates the banks.

  for (genvar f = 0; f < 4; f++) begin : g_over
    bkh_comp_over u_over (
      .low     (product_low[f*(FIELD+9) +: FIELD+9]),
      .high    (product_high[f*(FIELD+6) +: FIELD+6]),
      .blended (blended[f*FIELD +: FIELD])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      over_valid <= 1'b0;
      over_acc <= '0;
      over_end <= 1'b0;
      over_row_first <= 1'b0;
    end else begin
      over_valid <= product_valid & product_last;
      over_acc <= blended;
      over_end <= product_end;
      over_row_first <= product_row_first;
    end
  end

  // DIVIDER
  // Stage 0 holds the prepared dividends, each later stage two more quotient bits.
  logic                      divide_valid [DIVIDE_STAGES+1];
  logic                      divide_end [DIVIDE_STAGES+1];
  logic                      divide_row_first [DIVIDE_STAGES+1];
  logic [FIELD-1:0]          divide_divisor [DIVIDE_STAGES+1];
  logic [3*FIELD-1:0]        divide_remainder [DIVIDE_STAGES+1];
  logic [3*PIXEL_BITS-1:0]   divide_bits [DIVIDE_STAGES+1];
  logic [FIELD-1:0]          prepared_divisor;
  logic [3*FIELD-1:0]        prepared_remainder;
  logic [3*PIXEL_BITS-1:0]   prepared_bits;
  logic [3*FIELD-1:0]        stepped_remainder [DIVIDE_STAGES];
  logic [3*PIXEL_BITS-1:0]   stepped_bits [DIVIDE_STAGES];
  logic [3*PIXEL_BITS-1:0]   final_bits;

  bkh_comp_prepare u_prepare (
    .acc       (over_acc),
    .divisor   (prepared_divisor),
    .remainder (prepared_remainder),
    .bits      (prepared_bits)
  );

  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_divide
    bkh_comp_divide #(
      .STEPS (DIVIDE_STEPS)
    ) u_divide (
      .divisor       (divide_divisor[s]),
      .in_remainder  (divide_remainder[s]),
      .in_bits       (divide_bits[s]),
      .out_remainder (stepped_remainder[s]),
      .out_bits      (stepped_bits[s])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int s = 0; s <= DIVIDE_STAGES; s++) begin
        divide_valid[s] <= 1'b0;
        divide_end[s] <= 1'b0;
        divide_row_first[s] <= 1'b0;
        divide_divisor[s] <= '0;
        divide_remainder[s] <= '0;
        divide_bits[s] <= '0;
      end
    end else begin
      divide_valid[0] <= over_valid;
      divide_end[0] <= over_end;
      divide_row_first[0] <= over_row_first;
      divide_divisor[0] <= prepared_divisor;
      divide_remainder[0] <= prepared_remainder;
      divide_bits[0] <= prepared_bits;
      for (int s = 1; s <= DIVIDE_STAGES; s++) begin
        divide_valid[s] <= divide_valid[s-1];
        divide_end[s] <= divide_end[s-1];
        divide_row_first[s] <= divide_row_first[s-1];
        divide_divisor[s] <= divide_divisor[s-1];
        divide_remainder[s] <= stepped_remainder[s-1];
        divide_bits[s] <= stepped_bits[s-1];
      end
    end
  end

  // QUOTIENT
  // The last steps end in a register of the lane, so that the wire toward the east edge starts at a
  // register and not behind the divider's subtractors.
  logic                    quotient_valid;
  logic                    quotient_end;
  logic                    quotient_row_first;
  logic [3*PIXEL_BITS-1:0] quotient;

  bkh_comp_divide #(
    .STEPS (FINAL_STEPS)
  ) u_final (
    .divisor       (divide_divisor[DIVIDE_STAGES]),
    .in_remainder  (divide_remainder[DIVIDE_STAGES]),
    .in_bits       (divide_bits[DIVIDE_STAGES]),
    .out_remainder (),
    .out_bits      (final_bits)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      quotient_valid <= 1'b0;
      quotient_end <= 1'b0;
      quotient_row_first <= 1'b0;
      quotient <= '0;
    end else begin
      quotient_valid <= divide_valid[DIVIDE_STAGES];
      quotient_end <= divide_end[DIVIDE_STAGES];
      quotient_row_first <= divide_row_first[DIVIDE_STAGES];
      quotient <= final_bits;
    end
  end

  // OUTPUT PATH
  bkh_comp_output #(
    .SLICES        (OUTPUT_SLICES),
    .DEPTH         (OUTPUT_DEPTH),
    .RETURN_SLICES (RETURN_SLICES)
  ) u_output (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .rst_n           (rst_n),
    .pixel_valid     (quotient_valid),
    .pixel           (quotient),
    .pixel_end       (quotient_end),
    .pixel_row_first (quotient_row_first),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .credit_return   (credit_return)
  );

  // CLOCK ENABLE
  // Pixels from issue until they reach the output register hold credits, so a full count means none is in flight.
  assign busy = head_valid | out_valid | read_valid | capture_valid | product_valid | (credits != CREDIT_BITS'(OUTPUT_DEPTH));

  // MACRO PORT CHECKS
  // The checks also wait for rst_n, because the retimed reset holds any value until a reset has passed it.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(read_even && write_even));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(read_odd && write_odd));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !((read_even || read_odd) && read_write && read_column == column));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !((read_even || read_odd) && capture_write && capture_column == column));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !((read_even || read_odd) && product_write && product_column == column));

endmodule
