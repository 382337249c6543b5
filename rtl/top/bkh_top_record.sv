// Record pipeline: classifies and premultiplies pixels and forms settings words, three cycles after issue.
module bkh_top_record
  import bkh_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ISSUED ITEM
  input  logic                                  item_valid,
  input  logic                                  item_setting,
  input  logic                                  item_pixel,
  input  logic [4:0]                            item_index,
  input  logic [STRIPES-1:0]                    item_dest,
  input  logic [STRIPES-1:0]                    item_last,
  input  logic [47:0]                           pixel,

  // ACTIVE SET
  input  logic [SIZE_BITS-1:0]                  width,
  input  logic [SIZE_BITS-1:0]                  height,
  input  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold,
  input  logic [BINS-1:0][RADIUS_BITS-1:0]      radius,
  input  logic [BINS-1:0][RECIP_BITS-1:0]       reciprocal,

  // RECORD
  output logic                                  record_valid,
  output logic                                  record_setting,
  output logic [STRIPES-1:0]                    record_dest,
  output logic [STRIPES-1:0]                    record_last,
  output logic [RECORD_BITS-1:0]                record_data
);

  logic [1:0]                    valid_delay;
  logic [1:0]                    setting_delay;
  logic [1:0]                    pixel_delay;
  logic [1:0][4:0]               index_delay;
  logic [1:0][STRIPES-1:0]       dest_delay;
  logic [1:0][STRIPES-1:0]       last_delay;
  logic [1:0][MATTE_BITS-1:0]    matte_delay;
  logic [BIN_BITS-1:0]           bin;
  logic [PIXEL_BITS-1:0]         red;
  logic [PIXEL_BITS-1:0]         green;
  logic [PIXEL_BITS-1:0]         blue;
  logic [BIN_BITS-1:0]           word_bin;
  logic [RECORD_BITS-1:0]        setting_word;
  logic [RECORD_BITS-1:0]        pixel_record;

  // FIRST AND SECOND STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      setting_delay <= '0;
      pixel_delay <= '0;
      index_delay <= '0;
      dest_delay <= '0;
      last_delay <= '0;
      matte_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], item_valid};
      setting_delay <= {setting_delay[0], item_setting};
      pixel_delay <= {pixel_delay[0], item_pixel};
      index_delay <= {index_delay[0], item_index};
      dest_delay <= {dest_delay[0], item_dest};
      last_delay <= {last_delay[0], item_last};
      matte_delay <= {matte_delay[0], pixel[47:40]};
    end
  end

  bkh_top_classify u_classify (
    .clk       (clk),
    .rst_n     (rst_n),
    .depth     (pixel[39:30]),
    .threshold (threshold),
    .bin       (bin)
  );

  bkh_top_premultiply u_red (
    .clk    (clk),
    .rst_n  (rst_n),
    .color  (pixel[9:0]),
    .matte  (pixel[47:40]),
    .result (red)
  );

  bkh_top_premultiply u_green (
    .clk    (clk),
    .rst_n  (rst_n),
    .color  (pixel[19:10]),
    .matte  (pixel[47:40]),
    .result (green)
  );

  bkh_top_premultiply u_blue (
    .clk    (clk),
    .rst_n  (rst_n),
    .color  (pixel[29:20]),
    .matte  (pixel[47:40]),
    .result (blue)
  );

  // SETTINGS WORD
  // Word 0 holds the frame size and word 1 + b the disc of bin b. The active set
  // cannot change while settings words are in this pipeline, because it only
  // changes between frames.
  assign word_bin = index_delay[1][BIN_BITS-1:0] - 1'b1;

  always_comb begin
    setting_word = '0;
    if (index_delay[1] == '0) begin
      setting_word[10:0] = width;
      setting_word[21:11] = height;
    end else begin
      setting_word[15:0] = reciprocal[word_bin];
      setting_word[18:16] = radius[word_bin];
    end
  end

  assign pixel_record = {bin, matte_delay[1], blue, green, red};

  // THIRD STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_setting <= 1'b0;
      record_dest <= '0;
      record_last <= '0;
      record_data <= '0;
    end else begin
      record_valid <= valid_delay[1];
      record_setting <= setting_delay[1];
      record_dest <= dest_delay[1];
      record_last <= last_delay[1];
      if (setting_delay[1]) begin
        record_data <= setting_word;
      end else if (pixel_delay[1]) begin
        record_data <= pixel_record;
      end else begin
        record_data <= '0;
      end
    end
  end

endmodule
