// Core side of the commit: staging, pending and active sets and the configured level.
module bkh_top_commit
  import bkh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // FROM THE APB CLOCK
  input  logic                                  request,
  input  logic [SIZE_BITS-1:0]                  shadow_width,
  input  logic [SIZE_BITS-1:0]                  shadow_height,
  input  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] shadow_threshold,
  input  logic [BINS-1:0][RADIUS_BITS-1:0]      shadow_radius,
  input  logic [BINS-1:0][RECIP_BITS-1:0]       shadow_reciprocal,

  // TO THE APB CLOCK
  output logic                                  acknowledge,
  output logic                                  configured,

  // ACTIVE SET
  input  logic                                  activate,
  output logic                                  active_valid,
  output logic                                  pending_valid,
  output logic [SIZE_BITS-1:0]                  width,
  output logic [SIZE_BITS-1:0]                  height,
  output logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold,
  output logic [BINS-1:0][RADIUS_BITS-1:0]      radius,
  output logic [BINS-1:0][RECIP_BITS-1:0]       reciprocal
);

  // Two synchronizer delays of two flops each
  localparam int CONFIRM_CYCLES = 4;

  logic                                  request_seen;
  logic                                  confirming;
  logic [1:0]                            wait_count;
  logic                                  copy;
  logic                                  load;
  logic [SIZE_BITS-1:0]                  staging_width;
  logic [SIZE_BITS-1:0]                  staging_height;
  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] staging_threshold;
  logic [BINS-1:0][RADIUS_BITS-1:0]      staging_radius;
  logic [BINS-1:0][RECIP_BITS-1:0]       staging_reciprocal;
  logic [SIZE_BITS-1:0]                  pending_width;
  logic [SIZE_BITS-1:0]                  pending_height;
  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] pending_threshold;
  logic [BINS-1:0][RADIUS_BITS-1:0]      pending_radius;
  logic [BINS-1:0][RECIP_BITS-1:0]       pending_reciprocal;

  bkh_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // HANDSHAKE
  // The shadow set is stable while the request is up. An APB reset clears the
  // request and the shadow set on the same edge, so a copy is kept only if the
  // request is still seen for the whole confirmation window after it.
  assign copy = ~confirming & ~acknowledge & request_seen;
  assign load = confirming & request_seen & (wait_count == 2'(CONFIRM_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirming <= 1'b0;
      wait_count <= '0;
    end else if (copy) begin
      confirming <= 1'b1;
      wait_count <= '0;
    end else if (confirming) begin
      confirming <= request_seen & ~load;
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // LEVELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      pending_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      configured <= configured | load;
      pending_valid <= load | (pending_valid & ~activate);
      active_valid <= active_valid | activate;
    end
  end

  // SETS
  bkh_top_set u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load              (copy),
    .source_width      (shadow_width),
    .source_height     (shadow_height),
    .source_threshold  (shadow_threshold),
    .source_radius     (shadow_radius),
    .source_reciprocal (shadow_reciprocal),
    .width             (staging_width),
    .height            (staging_height),
    .threshold         (staging_threshold),
    .radius            (staging_radius),
    .reciprocal        (staging_reciprocal)
  );

  bkh_top_set u_pending (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load              (load),
    .source_width      (staging_width),
    .source_height     (staging_height),
    .source_threshold  (staging_threshold),
    .source_radius     (staging_radius),
    .source_reciprocal (staging_reciprocal),
    .width             (pending_width),
    .height            (pending_height),
    .threshold         (pending_threshold),
    .radius            (pending_radius),
    .reciprocal        (pending_reciprocal)
  );

  bkh_top_set u_active (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load              (activate),
    .source_width      (pending_width),
    .source_height     (pending_height),
    .source_threshold  (pending_threshold),
    .source_radius     (pending_radius),
    .source_reciprocal (pending_reciprocal),
    .width             (width),
    .height            (height),
    .threshold         (threshold),
    .radius            (radius),
    .reciprocal        (reciprocal)
  );

endmodule
