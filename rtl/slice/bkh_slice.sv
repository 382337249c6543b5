// Convolver slice: line buffer, window, span sums and bin results for one stripe.
module bkh_slice
  import bkh_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]   scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]   scan_out,

  // STRIPE LINK
  input  logic                           st_valid,
  output logic                           st_ready,
  input  logic [RECORD_BITS-1:0]         st_data,
  input  logic                           st_setting,
  input  logic                           st_last,

  // RESULT LINK
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RESULT_BITS-1:0]         res_data,
  output logic                           res_first,
  output logic                           res_last,
  output logic                           res_end,
  output logic                           res_frame
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WORD_INDEX_BITS = 7;
  localparam int ROW_BITS = 4;
  localparam int POSITION_BITS = $clog2(MAX_SWEEP);
  localparam int SPAN_CODE = OVERLAP + 1;
  localparam int VALUE_BITS = 4 * PIXEL_BITS;
  localparam int SPAN_BITS = $clog2(WINDOW_ROWS * 1023 + 1);

  // LOCAL RESET
  logic reset_stage;
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_stage <= rst_n;
    reset_n <= reset_stage;
  end

  // SCAN
  // Chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // INPUT
  logic                             record_valid;
  logic                             record_ready;
  logic [RECORD_BITS-1:0]           record;
  logic                             record_last;
  logic                             pending_valid;
  logic                             pending_taken;
  logic [SIZE_BITS-3:0]             pending_stripe_width;
  logic [SIZE_BITS-1:0]             pending_height;
  logic [BINS-1:0][RADIUS_BITS-1:0] pending_radius;
  logic [BINS-1:0][RECIP_BITS-1:0]  pending_recip;

  bkh_slice_input u_input (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_data        (st_data),
    .st_setting     (st_setting),
    .st_last        (st_last),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record         (record),
    .record_last    (record_last),
    .pending_valid  (pending_valid),
    .pending_taken  (pending_taken),
    .pending_stripe_width (pending_stripe_width),
    .pending_height (pending_height),
    .pending_radius (pending_radius),
    .pending_recip  (pending_recip)
  );

  // PACKER
  logic [ROW_BITS-1:0]        freed;
  logic [ROW_BITS-1:0]        done;
  logic [SLOTS-1:0][BINS-1:0] masks;
  logic                       write_valid;
  logic                       write_taken;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [WORD_INDEX_BITS-1:0] write_word;
  logic [WORD_BITS-1:0]       write_data;

  bkh_slice_packer #(
    .SLOT_BITS       (SLOT_BITS),
    .WORD_INDEX_BITS (WORD_INDEX_BITS),
    .ROW_BITS        (ROW_BITS)
  ) u_packer (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record       (record),
    .record_last  (record_last),
    .freed        (freed),
    .done         (done),
    .masks        (masks),
    .write_valid  (write_valid),
    .write_taken  (write_taken),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data)
  );

  // LINE BUFFER
  logic [WORD_INDEX_BITS-1:0]        current_last_word;
  logic                              next_valid;
  logic [SLOTS-1:0]                  next_part;
  logic [WORD_INDEX_BITS-1:0]        next_last_word;
  logic                              turn;
  logic [SLOTS-1:0]                  turn_part;
  logic [SLOTS-1:0]                  pop;
  logic [2:0]                        lane;
  logic [SLOTS-1:0][RECORD_BITS-1:0] heads;
  logic [SLOTS-1:0]                  ready;

  bkh_slice_line #(
    .SLOT_BITS       (SLOT_BITS),
    .WORD_INDEX_BITS (WORD_INDEX_BITS)
  ) u_line (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_taken       (write_taken),
    .write_slot        (write_slot),
    .write_word        (write_word),
    .write_data        (write_data),
    .current_last_word (current_last_word),
    .next_valid        (next_valid),
    .next_part         (next_part),
    .next_last_word    (next_last_word),
    .turn              (turn),
    .turn_part         (turn_part),
    .pop               (pop),
    .lane              (lane),
    .heads             (heads),
    .ready             (ready)
  );

  // SEQUENCER
  logic                                  room;
  logic                                  take;
  logic                                  load;
  logic                                  start;
  logic [SLOT_BITS-1:0]                  rotation;
  logic [WINDOW_ROWS-1:0]                rows;
  logic [BIN_BITS-1:0]                   bin;
  logic [RADIUS_BITS-1:0]                radius;
  logic [RECIP_BITS-1:0]                 recip;
  logic                                  produce;
  logic                                  sweep_end;
  logic                                  first;
  logic                                  last;
  logic                                  frame;

  bkh_slice_sequencer #(
    .SLOT_BITS       (SLOT_BITS),
    .WORD_INDEX_BITS (WORD_INDEX_BITS),
    .ROW_BITS        (ROW_BITS),
    .POSITION_BITS   (POSITION_BITS)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .pending_valid     (pending_valid),
    .pending_taken     (pending_taken),
    .pending_stripe_width (pending_stripe_width),
    .pending_height    (pending_height),
    .pending_radius    (pending_radius),
    .pending_recip     (pending_recip),
    .done              (done),
    .masks             (masks),
    .freed             (freed),
    .ready             (ready),
    .current_last_word (current_last_word),
    .next_valid        (next_valid),
    .next_part         (next_part),
    .next_last_word    (next_last_word),
    .turn              (turn),
    .turn_part         (turn_part),
    .pop               (pop),
    .lane              (lane),
    .room              (room),
    .take              (take),
    .load              (load),
    .start             (start),
    .rotation          (rotation),
    .rows              (rows),
    .bin               (bin),
    .radius            (radius),
    .recip             (recip),
    .produce           (produce),
    .sweep_end         (sweep_end),
    .first             (first),
    .last              (last),
    .frame             (frame)
  );

  // WINDOW
  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][VALUE_BITS-1:0] window;
  logic [WINDOW_ROWS-1:0][3:0][SPAN_CODE-1:0]            window_span;
  logic                                                  loaded;
  logic [WINDOW_ROWS-1:0]                                window_restart;
  logic [RECIP_BITS-1:0]                                 window_recip;
  logic                                                  window_produce;
  logic                                                  window_end;
  logic                                                  window_first;
  logic                                                  window_last;
  logic                                                  window_frame;

  bkh_slice_window #(
    .SLOT_BITS  (SLOT_BITS),
    .SPAN_CODE  (SPAN_CODE),
    .VALUE_BITS (VALUE_BITS)
  ) u_window (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .heads          (heads),
    .load           (load),
    .start          (start),
    .rotation       (rotation),
    .rows           (rows),
    .bin            (bin),
    .radius         (radius),
    .recip          (recip),
    .produce        (produce),
    .sweep_end      (sweep_end),
    .first          (first),
    .last           (last),
    .frame          (frame),
    .window         (window),
    .window_span    (window_span),
    .loaded         (loaded),
    .window_restart (window_restart),
    .window_recip   (window_recip),
    .window_produce (window_produce),
    .window_end     (window_end),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_frame   (window_frame)
  );

  // SPAN SUMS
  logic [WINDOW_ROWS-1:0][3:0][SPAN_BITS-1:0] sums;
  logic                                       sum_valid;
  logic [RECIP_BITS-1:0]                      sum_recip;
  logic                                       sum_end;
  logic                                       sum_first;
  logic                                       sum_last;
  logic                                       sum_frame;

  bkh_slice_span #(
    .SPAN_CODE  (SPAN_CODE),
    .VALUE_BITS (VALUE_BITS),
    .SPAN_BITS  (SPAN_BITS)
  ) u_span (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .window         (window),
    .window_span    (window_span),
    .loaded         (loaded),
    .window_restart (window_restart),
    .window_recip   (window_recip),
    .window_produce (window_produce),
    .window_end     (window_end),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_frame   (window_frame),
    .sums           (sums),
    .sum_valid      (sum_valid),
    .sum_recip      (sum_recip),
    .sum_end        (sum_end),
    .sum_first      (sum_first),
    .sum_last       (sum_last),
    .sum_frame      (sum_frame)
  );

  // DISC SUM
  logic [3:0][SUM_BITS-1:0] disc;
  logic                     disc_valid;
  logic [RECIP_BITS-1:0]    disc_recip;
  logic                     disc_end;
  logic                     disc_first;
  logic                     disc_last;
  logic                     disc_frame;

  bkh_slice_disc #(
    .SPAN_BITS (SPAN_BITS)
  ) u_disc (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .sums       (sums),
    .sum_valid  (sum_valid),
    .sum_recip  (sum_recip),
    .sum_end    (sum_end),
    .sum_first  (sum_first),
    .sum_last   (sum_last),
    .sum_frame  (sum_frame),
    .disc       (disc),
    .disc_valid (disc_valid),
    .disc_recip (disc_recip),
    .disc_end   (disc_end),
    .disc_first (disc_first),
    .disc_last  (disc_last),
    .disc_frame (disc_frame)
  );

  // SCALING
  logic [RESULT_BITS-1:0] result;
  logic                   result_valid;
  logic                   result_end;
  logic                   result_first;
  logic                   result_last;
  logic                   result_frame;

  bkh_slice_scale u_scale (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .disc         (disc),
    .disc_valid   (disc_valid),
    .disc_recip   (disc_recip),
    .disc_end     (disc_end),
    .disc_first   (disc_first),
    .disc_last    (disc_last),
    .disc_frame   (disc_frame),
    .result       (result),
    .result_valid (result_valid),
    .result_end   (result_end),
    .result_first (result_first),
    .result_last  (result_last),
    .result_frame (result_frame)
  );

  // RESULT LINK
  bkh_slice_result u_result (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .take         (take),
    .room         (room),
    .result       (result),
    .result_valid (result_valid),
    .result_end   (result_end),
    .result_first (result_first),
    .result_last  (result_last),
    .result_frame (result_frame),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_end      (res_end),
    .res_frame    (res_frame)
  );

endmodule
