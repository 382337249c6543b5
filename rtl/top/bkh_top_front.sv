// Front end: frame sequencing, record pipeline and the four stripe link buffers.
module bkh_top_front
  import bkh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // PIXELS FROM THE INPUT BUFFER
  input  logic                                  pixel_valid,
  output logic                                  pixel_take,
  input  logic [47:0]                           pixel,

  // SETTINGS
  input  logic                                  active_valid,
  input  logic                                  pending_valid,
  output logic                                  activate,
  input  logic [SIZE_BITS-1:0]                  width,
  input  logic [SIZE_BITS-1:0]                  height,
  input  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold,
  input  logic [BINS-1:0][RADIUS_BITS-1:0]      radius,
  input  logic [BINS-1:0][RECIP_BITS-1:0]       reciprocal,

  // STRIPE LINKS
  output logic [STRIPES-1:0]                    st_valid,
  input  logic [STRIPES-1:0]                    st_ready,
  output logic [STRIPES-1:0][RECORD_BITS-1:0]   st_data,
  output logic [STRIPES-1:0]                    st_setting,
  output logic [STRIPES-1:0]                    st_last
);

  // Five entries cover the five cycles from issue to a returned credit
  localparam int LINK_ENTRIES = 5;

  logic                   item_valid;
  logic                   item_setting;
  logic                   item_pixel;
  logic [4:0]             item_index;
  logic [STRIPES-1:0]     item_dest;
  logic [STRIPES-1:0]     item_last;
  logic                   record_valid;
  logic                   record_setting;
  logic [STRIPES-1:0]     record_dest;
  logic [STRIPES-1:0]     record_last;
  logic [RECORD_BITS-1:0] record_data;
  logic [STRIPES-1:0]     credit;

  bkh_top_sequencer #(
    .LINK_ENTRIES (LINK_ENTRIES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .active_valid  (active_valid),
    .pending_valid (pending_valid),
    .width         (width),
    .height        (height),
    .activate      (activate),
    .pixel_valid   (pixel_valid),
    .pixel_take    (pixel_take),
    .credit        (credit),
    .item_valid    (item_valid),
    .item_setting  (item_setting),
    .item_pixel    (item_pixel),
    .item_index    (item_index),
    .item_dest     (item_dest),
    .item_last     (item_last)
  );

  bkh_top_record u_record (
    .clk            (clk),
    .rst_n          (rst_n),
    .item_valid     (item_valid),
    .item_setting   (item_setting),
    .item_pixel     (item_pixel),
    .item_index     (item_index),
    .item_dest      (item_dest),
    .item_last      (item_last),
    .pixel          (pixel),
    .width          (width),
    .height         (height),
    .threshold      (threshold),
    .radius         (radius),
    .reciprocal     (reciprocal),
    .record_valid   (record_valid),
    .record_setting (record_setting),
    .record_dest    (record_dest),
    .record_last    (record_last),
    .record_data    (record_data)
  );

  // LINK BUFFERS
  for (genvar s = 0; s < STRIPES; s++) begin : g_link
    bkh_top_link #(
      .ENTRIES (LINK_ENTRIES)
    ) u_link (
      .clk           (clk),
      .rst_n         (rst_n),
      .write         (record_valid & record_dest[s]),
      .write_data    (record_data),
      .write_setting (record_setting),
      .write_last    (record_last[s]),
      .credit        (credit[s]),
      .st_valid      (st_valid[s]),
      .st_ready      (st_ready[s]),
      .st_data       (st_data[s]),
      .st_setting    (st_setting[s]),
      .st_last       (st_last[s])
    );
  end

endmodule
