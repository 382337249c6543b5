// Shared sizes, record formats and register addresses.
package bkh_pkg;

  // WINDOW
  localparam int WINDOW_ROWS = 7;
  localparam int WINDOW_COLS = WINDOW_ROWS + 1;
  localparam int OVERLAP = (WINDOW_ROWS - 1) / 2;
  localparam int MAX_HALF_WIDTH = WINDOW_ROWS / 2;

  // FRAME LIMITS
  localparam int MAX_WIDTH = 1024;
  localparam int MIN_WIDTH = 8;
  localparam int MAX_HEIGHT = 1024;
  localparam int STRIPES = 4;
  localparam int MAX_STRIPE_WIDTH = MAX_WIDTH / STRIPES;
  localparam int MAX_SWEEP = MAX_STRIPE_WIDTH + 2 * OVERLAP;
  localparam int BINS = 16;
  localparam int THRESHOLDS = BINS - 1;

  // LINE BUFFER
  localparam int SLOTS = 8;
  localparam int RECORDS_PER_WORD = 3;
  localparam int SLOT_WORDS = (MAX_SWEEP + RECORDS_PER_WORD - 1) / RECORDS_PER_WORD;
  localparam int LINE_MACROS = SLOTS / 2;

  // FIELD WIDTHS
  localparam int PIXEL_BITS = 10;
  localparam int MATTE_BITS = 8;
  localparam int BIN_BITS = 4;
  localparam int RECORD_BITS = 3 * PIXEL_BITS + MATTE_BITS + BIN_BITS;
  localparam int WORD_BITS = RECORDS_PER_WORD * RECORD_BITS;
  localparam int SUM_BITS = 16;
  localparam int RESULT_CHANNEL_BITS = 12;
  localparam int RESULT_BITS = 4 * RESULT_CHANNEL_BITS;
  localparam int ACC_FIELD_BITS = 16;
  localparam int ACC_BITS = 4 * ACC_FIELD_BITS;
  localparam int RADIUS_BITS = 3;
  localparam int RECIP_BITS = 16;
  localparam int SIZE_BITS = 11;
  localparam int ROW_TAG_BITS = 10;
  localparam int OUT_BITS = 3 * PIXEL_BITS + ROW_TAG_BITS;

  // SETTINGS WORDS ON THE STRIPE LINK
  localparam int SETTING_WORDS = 1 + BINS;

  // SCAN CHAINS
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int COMP_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 8;
  localparam int TOP_APB_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = STRIPES * SLICE_SCAN_CHAINS + COMP_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;

  // APB ADDRESSES
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WIDTH = 12'h008;
  localparam logic [11:0] ADDR_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h040;
  localparam logic [11:0] ADDR_RADIUS = 12'h080;
  localparam logic [11:0] ADDR_RECIPROCAL = 12'h0C0;

endpackage
