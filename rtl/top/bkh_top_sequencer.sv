// Frame and row sequencer: settings words, padding and pixels issued to the stripe links.
module bkh_top_sequencer
  import bkh_pkg::*;
#(
  parameter int LINK_ENTRIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // SETTINGS
  input  logic                   active_valid,
  input  logic                   pending_valid,
  input  logic [SIZE_BITS-1:0]   width,
  input  logic [SIZE_BITS-1:0]   height,
  output logic                   activate,

  // PIXEL INPUT
  input  logic                   pixel_valid,
  output logic                   pixel_take,

  // LINK CREDITS
  input  logic [STRIPES-1:0]     credit,

  // ISSUED ITEM
  output logic                   item_valid,
  output logic                   item_setting,
  output logic                   item_pixel,
  output logic [4:0]             item_index,
  output logic [STRIPES-1:0]     item_dest,
  output logic [STRIPES-1:0]     item_last
);

  localparam int CREDIT_BITS = $clog2(LINK_ENTRIES + 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SETTINGS,
    PHASE_ROW
  } phase_t;

  phase_t                              phase;
  logic [4:0]                          index;
  logic [SIZE_BITS-1:0]                column;
  logic [SIZE_BITS-2:0]                rows_left;
  logic [STRIPES-1:0]                  dest;
  logic [STRIPES-1:0]                  last;
  logic                                pixel;
  logic [STRIPES-1:0][CREDIT_BITS-1:0] credits;

  // Column positions run from 0 at image column -3 to WIDTH + 5 at image column WIDTH + 2
  logic [STRIPES-1:1][SIZE_BITS-1:0]   stripe_start;
  logic [STRIPES-1:0][SIZE_BITS-1:0]   stripe_end;
  logic [SIZE_BITS-1:0]                quarter;
  logic [SIZE_BITS-1:0]                half;
  logic [SIZE_BITS-1:0]                three_quarters;
  logic [SIZE_BITS-1:0]                pixel_end;

  logic [SIZE_BITS-1:0]                next_column;
  logic [STRIPES-1:0]                  next_dest;
  logic [STRIPES-1:0]                  next_last;
  logic                                next_pixel;
  logic [STRIPES-1:0]                  step_dest;
  logic [STRIPES-1:0]                  room;
  logic                                need_pixel;
  logic                                issue;
  logic                                start;
  logic                                settings_done;
  logic                                row_end;
  logic                                frame_end;
  logic                                row_start;

  // GEOMETRY
  assign quarter = SIZE_BITS'(width[SIZE_BITS-1:2]);
  assign half = SIZE_BITS'(width[SIZE_BITS-1:1]);
  assign three_quarters = half + quarter;
  assign stripe_start[1] = quarter;
  assign stripe_start[2] = half;
  assign stripe_start[3] = three_quarters;
  assign stripe_end[0] = quarter + SIZE_BITS'(5);
  assign stripe_end[1] = half + SIZE_BITS'(5);
  assign stripe_end[2] = three_quarters + SIZE_BITS'(5);
  assign stripe_end[3] = width + SIZE_BITS'(5);
  assign pixel_end = width + SIZE_BITS'(3);

  // NEXT STEP FLAGS
  assign next_column = column + 1'b1;
  assign next_dest[0] = dest[0] & ~last[0];
  assign next_pixel = (pixel & (next_column != pixel_end)) | (next_column == SIZE_BITS'(3));

  always_comb begin
    for (int s = 1; s < STRIPES; s++) begin
      next_dest[s] = (dest[s] & ~last[s]) | (next_column == stripe_start[s]);
    end
    for (int s = 0; s < STRIPES; s++) begin
      next_last[s] = next_column == stripe_end[s];
    end
  end

  // ISSUE
  always_comb begin
    for (int s = 0; s < STRIPES; s++) begin
      room[s] = (credits[s] != '0) | ~step_dest[s];
    end
  end

  assign step_dest = (phase == PHASE_SETTINGS) ? '1 : dest;
  assign need_pixel = (phase == PHASE_ROW) & pixel;
  assign issue = (phase != PHASE_IDLE) & (&room) & (~need_pixel | pixel_valid);
  assign pixel_take = issue & need_pixel;

  // A pending set is taken between frames, before the next frame may start
  assign activate = (phase == PHASE_IDLE) & pending_valid;
  assign start = (phase == PHASE_IDLE) & active_valid & ~pending_valid & pixel_valid;
  assign settings_done = (phase == PHASE_SETTINGS) & issue & (index == 5'(SETTING_WORDS - 1));
  assign row_end = (phase == PHASE_ROW) & issue & last[STRIPES-1];
  assign frame_end = row_end & (rows_left == '0);
  assign row_start = settings_done | row_end;

  assign item_valid = issue;
  assign item_setting = phase == PHASE_SETTINGS;
  assign item_pixel = need_pixel;
  assign item_index = index;
  assign item_dest = step_dest;
  assign item_last = (phase == PHASE_ROW) ? last : '0;

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (start) begin
      phase <= PHASE_SETTINGS;
    end else if (settings_done) begin
      phase <= PHASE_ROW;
    end else if (frame_end) begin
      phase <= PHASE_IDLE;
    end
  end

  // SETTINGS WORD COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else if (start) begin
      index <= '0;
    end else if ((phase == PHASE_SETTINGS) && issue) begin
      index <= index + 1'b1;
    end
  end

  // ROW COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
    end else if (settings_done) begin
      rows_left <= (SIZE_BITS-1)'(height - 1'b1);
    end else if (row_end) begin
      rows_left <= rows_left - 1'b1;
    end
  end

  // COLUMN AND STEP FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      dest <= '0;
      last <= '0;
      pixel <= 1'b0;
    end else if (row_start) begin
      column <= '0;
      dest <= STRIPES'(1);
      last <= '0;
      pixel <= 1'b0;
    end else if ((phase == PHASE_ROW) && issue) begin
      column <= next_column;
      dest <= next_dest;
      last <= next_last;
      pixel <= next_pixel;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STRIPES; s++) begin
        credits[s] <= CREDIT_BITS'(LINK_ENTRIES);
      end
    end else begin
      for (int s = 0; s < STRIPES; s++) begin
        credits[s] <= credits[s] - CREDIT_BITS'(issue & step_dest[s]) + CREDIT_BITS'(credit[s]);
      end
    end
  end

endmodule
