// Sweep sequencer: active settings, sweep planning from the occupancy masks, and window loading.
module bkh_slice_sequencer
  import bkh_pkg::*;
#(
  parameter int SLOT_BITS = 3,
  parameter int WORD_INDEX_BITS = 7,
  parameter int ROW_BITS = 4,
  parameter int POSITION_BITS = 9
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // PENDING SETTINGS
  input  logic                                        pending_valid,
  output logic                                        pending_taken,
  input  logic [SIZE_BITS-3:0]                        pending_stripe_width,
  input  logic [SIZE_BITS-1:0]                        pending_height,
  input  logic [BINS-1:0][RADIUS_BITS-1:0]            pending_radius,
  input  logic [BINS-1:0][RECIP_BITS-1:0]             pending_recip,

  // SLOT RING
  input  logic [ROW_BITS-1:0]                         done,
  input  logic [SLOTS-1:0][BINS-1:0]                  masks,
  output logic [ROW_BITS-1:0]                         freed,

  // PREFETCH
  input  logic [SLOTS-1:0]                            ready,
  output logic [WORD_INDEX_BITS-1:0]                  current_last_word,
  output logic                                        next_valid,
  output logic [SLOTS-1:0]                            next_part,
  output logic [WORD_INDEX_BITS-1:0]                  next_last_word,
  output logic                                        turn,
  output logic [SLOTS-1:0]                            turn_part,
  output logic [SLOTS-1:0]                            pop,
  output logic [2:0]                                  lane,

  // RESULT CREDITS
  input  logic                                        room,
  output logic                                        take,

  // WINDOW
  output logic                                        load,
  output logic                                        start,
  output logic [SLOT_BITS-1:0]                        rotation,
  output logic [WINDOW_ROWS-1:0]                      rows,
  output logic [BIN_BITS-1:0]                         bin,
  output logic [RADIUS_BITS-1:0]                      radius,
  output logic [RECIP_BITS-1:0]                       recip,
  output logic                                        produce,
  output logic                                        sweep_end,
  output logic                                        first,
  output logic                                        last,
  output logic                                        frame
);

  typedef struct packed {
    logic [BIN_BITS-1:0]                   bin;
    logic [SLOT_BITS-1:0]                  rotation;
    logic [WINDOW_ROWS-1:0]                rows;
    logic [SLOTS-1:0]                      part;
    logic [RADIUS_BITS-1:0]                radius;
    logic [RECIP_BITS-1:0]                 recip;
    logic [POSITION_BITS-1:0]              last_position;
    logic [WORD_INDEX_BITS-1:0]            last_word;
    logic                                  first;
    logic                                  last;
    logic                                  frame;
  } sweep_t;

  typedef enum logic [1:0] {
    PLAN_FRAME,
    PLAN_ROW,
    PLAN_BINS,
    PLAN_SWEEP
  } plan_t;

  // ACTIVE SETTINGS
  logic [POSITION_BITS-1:0]           active_last_position;
  logic [WORD_INDEX_BITS-1:0]         active_last_word;
  logic [BINS-1:0][RADIUS_BITS-1:0]   active_radius;
  logic [BINS-1:0][RECIP_BITS-1:0]    active_recip;
  logic [POSITION_BITS-1:0]           pending_last_position;
  logic [WORD_INDEX_BITS-1:0]         pending_last_word;

  assign pending_last_position = POSITION_BITS'(pending_stripe_width) + POSITION_BITS'(2 * OVERLAP - 1);
  assign pending_last_word = WORD_INDEX_BITS'(pending_last_position / POSITION_BITS'(RECORDS_PER_WORD));

  // PLANNER STATE
  // Rows of the frame above the output row (counted up to OVERLAP) and below it.
  localparam int ABOVE_BITS = $clog2(OVERLAP + 1);

  plan_t                  plan_state;
  logic [ABOVE_BITS-1:0]  plan_above;
  logic [SIZE_BITS-1:0]   plan_below;
  logic [ROW_BITS-1:0]    plan_row;
  logic [BINS-1:0]        plan_bins;
  logic [WINDOW_ROWS-1:0] plan_rows;
  logic [SLOTS-1:0]       plan_part;
  logic [SLOT_BITS-1:0]   plan_rotation;
  logic [ROW_BITS-1:0]    plan_keep;
  logic                   plan_first;
  logic                   plan_frame;

  // ROW SETUP
  logic [ROW_BITS-1:0]    need;
  logic [ROW_BITS-1:0]    available;
  logic                   rows_ready;
  logic [WINDOW_ROWS-1:0] row_valid;
  logic [SLOTS-1:0]       row_part;
  logic [BINS-1:0]        row_bins;
  logic                   row_final;

  assign need = (plan_below >= SIZE_BITS'(OVERLAP)) ? ROW_BITS'(OVERLAP + 1) : ROW_BITS'(plan_below) + 1'b1;
  assign available = done - plan_row;
  assign rows_ready = available >= need;
  assign row_final = plan_below == '0;

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      if (r < OVERLAP) begin
        row_valid[r] = 32'(plan_above) >= OVERLAP - r;
      end else begin
        row_valid[r] = plan_below >= SIZE_BITS'(r - OVERLAP);
      end
    end
  end

  always_comb begin
    int sum;
    row_part = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        sum = int'(plan_rotation) + r;
        if (sum >= SLOTS) begin
          sum = sum - SLOTS;
        end
        if (sum == s) begin
          row_part[s] = row_valid[r];
        end
      end
    end
  end

  always_comb begin
    row_bins = '0;
    for (int s = 0; s < SLOTS; s++) begin
      row_bins = row_bins | (masks[s] & {BINS{plan_part[s]}});
    end
  end

  // SWEEP SETUP
  logic [BIN_BITS-1:0]                   sweep_bin;
  logic [BINS-1:0]                       sweep_rest;
  logic [RADIUS_BITS-1:0]                sweep_radius;
  sweep_t                                planned;

  always_comb begin
    sweep_bin = '0;
    for (int b = 0; b < BINS; b++) begin
      if (plan_bins[b]) begin
        sweep_bin = BIN_BITS'(b);
      end
    end
  end

  always_comb begin
    sweep_rest = plan_bins;
    sweep_rest[sweep_bin] = 1'b0;
  end

  // Radii beyond the window are clamped to the largest that fits.
  always_comb begin
    sweep_radius = active_radius[sweep_bin];
    if (int'(sweep_radius) > WINDOW_ROWS) begin
      sweep_radius = RADIUS_BITS'(WINDOW_ROWS);
    end
  end

  assign planned.bin = sweep_bin;
  assign planned.rotation = plan_rotation;
  assign planned.rows = plan_rows;
  assign planned.part = plan_part;
  assign planned.radius = sweep_radius;
  assign planned.recip = active_recip[sweep_bin];
  assign planned.last_position = active_last_position;
  assign planned.last_word = active_last_word;
  assign planned.first = plan_first;
  assign planned.last = sweep_rest == '0;
  assign planned.frame = plan_frame;

  // PLANNER
  logic fill;

  assign fill = (plan_state == PLAN_SWEEP) & ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_state <= PLAN_FRAME;
      plan_above <= '0;
      plan_below <= '0;
      plan_row <= '0;
      plan_bins <= '0;
      plan_rows <= '0;
      plan_part <= '0;
      plan_rotation <= SLOT_BITS'(SLOTS - OVERLAP);
      plan_keep <= '0;
      plan_first <= 1'b0;
      plan_frame <= 1'b0;
      active_last_position <= '0;
      active_last_word <= '0;
      active_radius <= '0;
      active_recip <= '0;
    end else begin
      case (plan_state)
        PLAN_FRAME: begin
          // The previous frame's first sweep has started, so pending now holds the next set.
          if (pending_valid & ~next_valid) begin
            active_last_position <= pending_last_position;
            active_last_word <= pending_last_word;
            active_radius <= pending_radius;
            active_recip <= pending_recip;
            plan_above <= '0;
            plan_below <= pending_height - 1'b1;
            plan_frame <= 1'b1;
            plan_state <= PLAN_ROW;
          end
        end
        PLAN_ROW: begin
          if (rows_ready) begin
            plan_rows <= row_valid;
            plan_part <= row_part;
            plan_keep <= plan_row - ROW_BITS'(plan_above);
            plan_state <= PLAN_BINS;
          end
        end
        PLAN_BINS: begin
          // An empty window still gets one sweep of bin 0.
          plan_bins <= (row_bins == '0) ? BINS'(1) : row_bins;
          plan_first <= 1'b1;
          plan_state <= PLAN_SWEEP;
        end
        default: begin
          if (fill) begin
            plan_bins <= sweep_rest;
            plan_first <= 1'b0;
            plan_frame <= 1'b0;
            if (sweep_rest == '0) begin
              plan_row <= plan_row + 1'b1;
              plan_rotation <= (plan_rotation == SLOT_BITS'(SLOTS - 1)) ? '0 : plan_rotation + 1'b1;
              if (row_final) begin
                plan_state <= PLAN_FRAME;
              end else begin
                plan_above <= (plan_above == ABOVE_BITS'(OVERLAP)) ? plan_above : plan_above + 1'b1;
                plan_below <= plan_below - 1'b1;
                plan_state <= PLAN_ROW;
              end
            end
          end
        end
      endcase
    end
  end

  // SWEEP QUEUE
  sweep_t                   next;
  logic [ROW_BITS-1:0]      next_keep;
  sweep_t                   current;
  logic                     current_valid;
  logic [POSITION_BITS-1:0] position;
  logic                     heads_ready;
  logic                     final_position;

  assign heads_ready = &(ready | ~current.part);
  assign load = current_valid & heads_ready & room;
  assign final_position = position == current.last_position;
  assign turn = (load & final_position) | (~current_valid & next_valid);
  assign turn_part = next.part & {SLOTS{next_valid}};
  assign pending_taken = turn & next_valid & next.frame;
  assign pop = current.part & {SLOTS{load & (lane[2] | final_position)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next <= '0;
      next_keep <= '0;
      next_valid <= 1'b0;
      current <= '0;
      current_valid <= 1'b0;
      position <= '0;
      lane <= 3'b001;
      freed <= '0;
    end else begin
      if (fill) begin
        next <= planned;
        next_keep <= plan_keep;
        next_valid <= 1'b1;
      end else if (turn) begin
        next_valid <= 1'b0;
      end
      if (turn) begin
        current <= next;
        current_valid <= next_valid;
      end
      // Rows above the window are released when the first sweep of the following row starts.
      if (turn & next_valid & next.first) begin
        freed <= next_keep;
      end
      if (load) begin
        position <= final_position ? '0 : position + 1'b1;
        lane <= final_position ? 3'b001 : {lane[1:0], lane[2]};
      end
    end
  end

  // OUTPUTS
  assign current_last_word = current.last_word;
  assign next_part = next.part;
  assign next_last_word = next.last_word;
  assign start = position == '0;
  assign rotation = current.rotation;
  assign rows = current.rows;
  assign bin = current.bin;
  assign radius = current.radius;
  assign recip = current.recip;
  assign produce = position >= POSITION_BITS'(2 * OVERLAP);
  assign sweep_end = final_position;
  assign first = current.first;
  assign last = current.last;
  assign frame = current.frame & (position == POSITION_BITS'(2 * OVERLAP));
  assign take = load & produce;

endmodule
