// Window: per-row slot select, bin mask and widened matte, shifted one stripe position per load.
module bkh_slice_window
  import bkh_pkg::*;
#(
  parameter int SLOT_BITS = 3,
  parameter int SPAN_CODE = OVERLAP + 1,
  parameter int VALUE_BITS = 4 * PIXEL_BITS
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,

  // PREFETCH HEADS
  input  logic [SLOTS-1:0][RECORD_BITS-1:0]                     heads,

  // SEQUENCER
  input  logic                                                  load,
  input  logic                                                  start,
  input  logic [SLOT_BITS-1:0]                                  rotation,
  input  logic [WINDOW_ROWS-1:0]                                rows,
  input  logic [BIN_BITS-1:0]                                   bin,
  input  logic [RADIUS_BITS-1:0]                                radius,
  input  logic [RECIP_BITS-1:0]                                 recip,
  input  logic                                                  produce,
  input  logic                                                  sweep_end,
  input  logic                                                  first,
  input  logic                                                  last,
  input  logic                                                  frame,

  // WINDOW REGISTERS
  output logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][VALUE_BITS-1:0] window,
  output logic [WINDOW_ROWS-1:0][3:0][SPAN_CODE-1:0]            window_span,
  output logic                                                  loaded,
  output logic [WINDOW_ROWS-1:0]                                window_restart,
  output logic [RECIP_BITS-1:0]                                 window_recip,
  output logic                                                  window_produce,
  output logic                                                  window_end,
  output logic                                                  window_first,
  output logic                                                  window_last,
  output logic                                                  window_frame
);

  // Smallest RADIUS whose disc holds a span of the given half-width at the given row distance.
  function automatic int reach(input int half, input int distance);
    int least;
    least = 64;
    for (int value = 63; value >= 0; value--) begin
      if (value * value >= 4 * (half * half + distance * distance)) begin
        least = value;
      end
    end
    return least;
  endfunction

  // Largest half-width that a row at this distance can have.
  function automatic int widest(input int distance);
    int half;
    half = 0;
    for (int h = 0; h < SPAN_CODE; h++) begin
      if (reach(h, distance) <= WINDOW_ROWS) begin
        half = h;
      end
    end
    return half;
  endfunction

  // ROW SELECT
  // Window row r takes slot (rotation + r) mod SLOTS, built from rotations by powers of two.
  logic [SLOT_BITS:0][SLOTS-1:0][RECORD_BITS-1:0] rotated;

  assign rotated[0] = heads;

  for (genvar j = 0; j < SLOT_BITS; j++) begin : g_rotate
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign rotated[j+1][i] = rotation[j] ? rotated[j][(i + (1 << j)) % SLOTS] : rotated[j][i];
    end
  end

  // ROWS
  for (genvar r = 0; r < WINDOW_ROWS; r++) begin : g_row
    localparam int DISTANCE = (r < OVERLAP) ? OVERLAP - r : r - OVERLAP;
    localparam int WIDEST = widest(DISTANCE);

    logic [RECORD_BITS-1:0]                 record;
    logic [MATTE_BITS-1:0]                  matte;
    logic [1:0]                             extra;
    logic                                   match;
    logic [VALUE_BITS-1:0]                  value;
    logic                                   row_clk;
    logic [WINDOW_COLS-1:0][VALUE_BITS-1:0] columns;
    logic [WIDEST:0]                        decoded;
    logic [3:0][WIDEST:0]                   code;
    logic                                   restart;

    assign record = rotated[SLOT_BITS][r];
    assign matte = record[3*PIXEL_BITS+MATTE_BITS-1:3*PIXEL_BITS];
    assign match = rows[r] & (record[RECORD_BITS-1:RECORD_BITS-BIN_BITS] == bin);

    // floor((m * 1023 + 127) / 255) is 4m plus the count of 43, 128 and 213 that m reaches
    assign extra = 2'(matte >= 8'd43) + 2'(matte >= 8'd128) + 2'(matte >= 8'd213);
    assign value = {matte, extra, record[3*PIXEL_BITS-1:0]} & {VALUE_BITS{match}};

    // half-width of this row as a one-hot code, zero outside the disc
    always_comb begin
      for (int h = 0; h <= WIDEST; h++) begin
        decoded[h] = (int'(radius) >= reach(h, DISTANCE)) & (int'(radius) < reach(h + 1, DISTANCE));
      end
    end

    bkh_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    // A new sweep clears the older columns, so its first spans see only its own positions.
    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        columns <= '0;
        code <= '0;
        restart <= 1'b0;
      end else begin
        columns[0] <= value;
        for (int c = 1; c < WINDOW_COLS; c++) begin
          columns[c] <= start ? '0 : columns[c-1];
        end
        // One copy per channel keeps the fan-out into the span sums low.
        code <= {4{decoded}};
        restart <= start;
      end
    end

    assign window[r] = columns;
    assign window_restart[r] = restart;
    for (genvar ch = 0; ch < 4; ch++) begin : g_channel
      assign window_span[r][ch] = SPAN_CODE'(code[ch]);
    end
  end

  // CONTROL
  logic control_clk;

  bkh_clock_gate u_control_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      window_recip <= '0;
      window_produce <= 1'b0;
      window_end <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_frame <= 1'b0;
    end else begin
      window_recip <= recip;
      window_produce <= produce;
      window_end <= sweep_end;
      window_first <= first;
      window_last <= last;
      window_frame <= frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

endmodule
