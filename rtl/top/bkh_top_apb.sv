// APB3 register file: shadow set, status and the request side of the commit.
module bkh_top_apb
  import bkh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // APB3
  input  logic                                  psel,
  input  logic                                  penable,
  input  logic                                  pwrite,
  input  logic [11:0]                           paddr,
  input  logic [31:0]                           pwdata,
  output logic [31:0]                           prdata,
  output logic                                  pready,
  output logic                                  pslverr,

  // SHADOW SET
  output logic [SIZE_BITS-1:0]                  width,
  output logic [SIZE_BITS-1:0]                  height,
  output logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold,
  output logic [BINS-1:0][RADIUS_BITS-1:0]      radius,
  output logic [BINS-1:0][RECIP_BITS-1:0]       reciprocal,

  // COMMIT
  output logic                                  request,
  input  logic                                  acknowledge,
  input  logic                                  configured
);

  // STATUS BITS
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_COMMITTED = 2;

  // RESET VALUES: the smallest legal frame
  localparam logic [SIZE_BITS-1:0] RESET_WIDTH = SIZE_BITS'(MIN_WIDTH);
  localparam logic [SIZE_BITS-1:0] RESET_HEIGHT = SIZE_BITS'(1);

  logic                   response_ready;
  logic                   acknowledge_seen;
  logic                   configured_seen;
  logic                   committed;
  logic                   busy;
  logic                   access;
  logic                   in_block;
  logic [1:0]             group;
  logic [3:0]             slot;
  logic                   hit_control;
  logic                   hit_status;
  logic                   hit_width;
  logic                   hit_height;
  logic                   hit_threshold;
  logic                   hit_radius;
  logic                   hit_reciprocal;
  logic                   hit_shadow;
  logic                   mapped;
  logic                   hold;
  logic                   complete;
  logic                   write_now;
  logic                   shadow_write;
  logic                   commit_write;
  logic                   auto_commit;
  logic [SIZE_BITS-1:0]   width_value;
  logic [SIZE_BITS-1:0]   height_value;
  logic [31:0]            read_value;
  logic [15:0][PIXEL_BITS-1:0] threshold_table;
  logic                   width_clk;
  logic                   height_clk;
  logic [THRESHOLDS-1:0]  threshold_clk;
  logic [BINS-1:0]        radius_clk;
  logic [BINS-1:0]        reciprocal_clk;

  // SYNCHRONIZERS
  bkh_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  bkh_sync u_configured_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (configured),
    .q     (configured_seen)
  );

  // DECODE
  assign in_block = (paddr[11:8] == 4'h0) & (paddr[1:0] == 2'b00);
  assign group = paddr[7:6];
  assign slot = paddr[5:2];
  assign hit_control = in_block & (paddr[7:0] == ADDR_CONTROL[7:0]);
  assign hit_status = in_block & (paddr[7:0] == ADDR_STATUS[7:0]);
  assign hit_width = in_block & (paddr[7:0] == ADDR_WIDTH[7:0]);
  assign hit_height = in_block & (paddr[7:0] == ADDR_HEIGHT[7:0]);
  assign hit_threshold = in_block & (group == ADDR_THRESHOLD[7:6]) & (slot < 4'(THRESHOLDS));
  assign hit_radius = in_block & (group == ADDR_RADIUS[7:6]);
  assign hit_reciprocal = in_block & (group == ADDR_RECIPROCAL[7:6]);
  assign hit_shadow = hit_width | hit_height | hit_threshold | hit_radius | hit_reciprocal;
  assign mapped = hit_control | hit_status | hit_shadow;

  // ACCESS
  // A write to the shadow set or to CONTROL waits with pready low while a commit runs
  assign busy = request | acknowledge_seen;
  assign access = psel & penable & ~response_ready;
  assign hold = pwrite & (hit_shadow | hit_control) & busy;
  assign complete = access & ~hold;
  assign write_now = complete & pwrite;
  assign shadow_write = write_now & hit_shadow;
  assign commit_write = write_now & hit_control & pwdata[0];

  // A core reset clears the configured level, and the committed set is then sent again
  assign auto_commit = ~configured_seen & committed & ~busy & ~shadow_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (complete) begin
      response_ready <= 1'b1;
      pslverr <= ~mapped;
      prdata <= pwrite ? '0 : read_value;
    end else begin
      response_ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end
  end

  assign pready = response_ready & rst_n;

  // READ DATA
  // Sixteen entries, so the read by slot stays inside the table
  assign threshold_table = {PIXEL_BITS'(0), threshold};

  always_comb begin
    read_value = '0;
    if (hit_status) begin
      read_value[STATUS_CONFIGURED] = configured_seen;
      read_value[STATUS_BUSY] = busy;
      read_value[STATUS_COMMITTED] = committed;
    end
    if (hit_width) begin
      read_value[SIZE_BITS-1:0] = width;
    end
    if (hit_height) begin
      read_value[SIZE_BITS-1:0] = height;
    end
    if (hit_threshold) begin
      read_value[PIXEL_BITS-1:0] = threshold_table[slot];
    end
    if (hit_radius) begin
      read_value[RADIUS_BITS-1:0] = radius[slot];
    end
    if (hit_reciprocal) begin
      read_value[RECIP_BITS-1:0] = reciprocal[slot];
    end
  end

  // COMMIT REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (commit_write || auto_commit) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 1'b0;
    end else if (shadow_write) begin
      committed <= 1'b0;
    end else if (request && acknowledge_seen) begin
      committed <= 1'b1;
    end
  end

  // WRITE VALUES
  // WIDTH is rounded down to a multiple of 4 and clamped to 8..1024, HEIGHT clamped to 1..1024
  always_comb begin
    if (pwdata > 32'(MAX_WIDTH)) begin
      width_value = SIZE_BITS'(MAX_WIDTH);
    end else if (pwdata < 32'(MIN_WIDTH)) begin
      width_value = SIZE_BITS'(MIN_WIDTH);
    end else begin
      width_value = {pwdata[SIZE_BITS-1:2], 2'b00};
    end
    if (pwdata > 32'(MAX_HEIGHT)) begin
      height_value = SIZE_BITS'(MAX_HEIGHT);
    end else if (pwdata == '0) begin
      height_value = SIZE_BITS'(1);
    end else begin
      height_value = pwdata[SIZE_BITS-1:0];
    end
  end

  // SHADOW SET
  bkh_clock_gate u_width_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (shadow_write & hit_width),
    .scan_en   (scan_en),
    .gated_clk (width_clk)
  );

  always_ff @(posedge width_clk) begin
    if (!rst_n) begin
      width <= RESET_WIDTH;
    end else begin
      width <= width_value;
    end
  end

  bkh_clock_gate u_height_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (shadow_write & hit_height),
    .scan_en   (scan_en),
    .gated_clk (height_clk)
  );

  always_ff @(posedge height_clk) begin
    if (!rst_n) begin
      height <= RESET_HEIGHT;
    end else begin
      height <= height_value;
    end
  end

  for (genvar i = 0; i < THRESHOLDS; i++) begin : g_threshold
    bkh_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (shadow_write & hit_threshold & (slot == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk[i])
    );

    logic [PIXEL_BITS-1:0] value;

    always_ff @(posedge threshold_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pwdata[PIXEL_BITS-1:0];
      end
    end

    assign threshold[i] = value;
  end

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    bkh_clock_gate u_radius_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (shadow_write & hit_radius & (slot == 4'(b))),
      .scan_en   (scan_en),
      .gated_clk (radius_clk[b])
    );

    logic [RADIUS_BITS-1:0] radius_value;
    logic [RECIP_BITS-1:0]  reciprocal_value;

    always_ff @(posedge radius_clk[b]) begin
      if (!rst_n) begin
        radius_value <= '0;
      end else begin
        radius_value <= pwdata[RADIUS_BITS-1:0];
      end
    end

    assign radius[b] = radius_value;

    bkh_clock_gate u_reciprocal_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (shadow_write & hit_reciprocal & (slot == 4'(b))),
      .scan_en   (scan_en),
      .gated_clk (reciprocal_clk[b])
    );

    always_ff @(posedge reciprocal_clk[b]) begin
      if (!rst_n) begin
        reciprocal_value <= '0;
      end else begin
        reciprocal_value <= pwdata[RECIP_BITS-1:0];
      end
    end

    assign reciprocal[b] = reciprocal_value;
  end

endmodule
