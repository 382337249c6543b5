`timescale 1ns / 1ps

module bkh_tb;

  import bkh_pkg::*;
  import bkh_tb_ref::*;

  // REGISTER FIELDS
  localparam int COMMIT_BIT = 0;
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_COMMITTED = 2;

  // PATTERNS
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_ALL_BINS = 1;
  localparam int PATTERN_SUBJECT = 2;
  localparam int PATTERN_WHITE = 3;
  localparam int PATTERN_OPAQUE_OVER = 4;
  localparam int PATTERN_WALL = 5;
  localparam int PATTERN_CORNERS = 6;
  localparam int PATTERN_EMPTY = 7;
  localparam int PATTERN_FILE = 8;
  localparam int PATTERN_BIN_PER_ROW = 9;
  localparam int PATTERN_BLACK_DOTS = 10;
  localparam int PATTERN_OPAQUE_EDGES = 11;
  localparam int PATTERN_PARTIAL = 12;
  localparam int NEAR_DEPTH = 100;  // bin 0 under the opaque tests' thresholds, far pixels are at 1000

  // READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;
  localparam int READY_HELD = 3;

  localparam realtime DRIVE_SKEW = 0.05;
  localparam realtime APB_PERIOD_NS = 5.0;
  localparam int ROW_CYCLES_LIMIT = BINS * (MAX_STRIPE_WIDTH + 2 * OVERLAP);

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  real core_period_ns = 0.888;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Started off the core edges so the two clocks drift against each other.
  initial begin
    #1.371;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  longint core_cycle = 0;
  longint apb_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
  end

  // DUT
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [47:0] s_pix_tdata = '0;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tlast = 1'b0;
  logic s_pix_tuser = 1'b0;
  wire s_pix_tready;
  wire [OUT_BITS-1:0] out_data [STRIPES];
  wire out_valid [STRIPES];
  wire out_last [STRIPES];
  logic out_ready [STRIPES] = '{default: 1'b0};
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  bkh_top dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tready  (s_pix_tready),
    .m_out0_tdata  (out_data[0]),
    .m_out0_tvalid (out_valid[0]),
    .m_out0_tlast  (out_last[0]),
    .m_out0_tready (out_ready[0]),
    .m_out1_tdata  (out_data[1]),
    .m_out1_tvalid (out_valid[1]),
    .m_out1_tlast  (out_last[1]),
    .m_out1_tready (out_ready[1]),
    .m_out2_tdata  (out_data[2]),
    .m_out2_tvalid (out_valid[2]),
    .m_out2_tlast  (out_last[2]),
    .m_out2_tready (out_ready[2]),
    .m_out3_tdata  (out_data[3]),
    .m_out3_tvalid (out_valid[3]),
    .m_out3_tlast  (out_last[3]),
    .m_out3_tready (out_ready[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name = "workload";
  bit finished = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    end
    if (errors == 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // MODEL OF THE SETTINGS
  bkh_settings shadow;           // what the bench wrote to the registers
  bkh_settings pending;          // the set the next frame will use
  bkh_settings alternate;        // the other possible set after an interrupted commit
  bit alternate_valid = 1'b0;
  bit committed_flag = 1'b0;     // the APB side's committed flag as the bench expects it
  bit set_possible = 1'b0;       // whether the core may hold a set by now
  bit commit_busy = 1'b0;
  int choice_id = 0;
  bit choice_main [int];
  bit choice_other [int];

  // SOURCE
  typedef struct {
    int pattern;
  } frame_request_t;

  frame_request_t frame_queue [$];
  logic [47:0] frame_pixel [];
  int frame_width = 0;
  int frame_height = 0;
  int pixel_index = 0;
  bit frame_active = 1'b0;
  bit source_hold = 1'b0;
  bit source_restart = 1'b0;
  int source_gap_percent = 0;
  bit scramble_marks = 1'b0;     // tlast and tuser mark nothing, so they may be anything
  int frames_started = 0;
  longint pixels_accepted = 0;

  // CASE FILES
  logic [40:0] file_word [STRIPES][$];
  logic [47:0] file_pixel [$];
  logic [31:0] file_config [0:49];
  logic [47:0] file_pixel_memory [0:65535];
  logic [40:0] file_word_memory [0:16383];

  // EXPECTED OUTPUT
  logic [40:0] expect_main [STRIPES][$];
  logic [40:0] expect_other [STRIPES][$];
  int expect_choice [STRIPES][$];
  int expect_frame [STRIPES][$];
  longint words_seen [STRIPES] = '{default: 0};
  longint row_end_cycle [STRIPES][$];
  int row_sweeps [STRIPES][$];     // sweeps that each output row needs, from the bins in its window
  int row_number [STRIPES][$];
  int row_sweep_cycles [STRIPES][$];

  // Values that the specification gives for single pixels of the opaque tests, checked beside the model
  typedef struct {
    bit valid;
    int tolerance;
    logic [29:0] color;
  } exact_t;
  exact_t expect_exact [STRIPES][$];
  int exact_checked = 0;

  task automatic finish_bench();
    finished = 1'b1;
    $display("%0d frames started, %0d pixels taken, words delivered %0d %0d %0d %0d, %0d core cycles", frames_started,
      pixels_accepted, words_seen[0], words_seen[1], words_seen[2], words_seen[3], core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'($urandom % limit);
  endfunction

  function automatic logic [47:0] make_pixel(int red, int green, int blue, int depth, int matte);
    return {8'(matte), 10'(depth), 10'(blue), 10'(green), 10'(red)};
  endfunction

  function automatic void generate_pixels(int pattern, int width, int height);
    frame_pixel = new[width * height];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int red;
        int green;
        int blue;
        int depth;
        int matte;
        int roll;
        red = random_below(1024);
        green = random_below(1024);
        blue = random_below(1024);
        depth = random_below(1024);
        roll = random_below(100);
        matte = roll < 30 ? 255 : roll < 45 ? 0 : roll < 55 ? 1 + random_below(3) : random_below(256);
        case (pattern)
          PATTERN_ALL_BINS: begin
            // every stripe row holds every bin
            depth = 64 * ((x + 5 * y) % 16) + random_below(64);
            matte = 64 + random_below(192);
          end
          PATTERN_SUBJECT: begin
            // subject in the middle, wall and floor behind it
            if (x > width / 4 && x < 3 * width / 4 && y > height / 4 && y <= 3 * height / 4) begin
              depth = 40 + random_below(30);
              matte = (x == width / 4 + 1 || x == 3 * width / 4 - 1) ? 40 + random_below(180) : 255;
            end else begin
              depth = 500 + 20 * y + random_below(40);
              matte = 255;
            end
          end
          PATTERN_WHITE: begin
            red = 1023;
            green = 1023;
            blue = 1023;
            matte = 43 + (x + y) % 21;
            depth = (y % 2 == 0) ? 100 : random_below(1024);
          end
          PATTERN_OPAQUE_OVER: begin
            // opaque near bars over an opaque far layer
            matte = 255;
            depth = ((x / 3) % 2 == 0) ? 900 + random_below(100) : 10 + random_below(50);
            if (random_below(10) == 0) begin
              red = 1023;
              green = 1023;
              blue = 1023;
            end
          end
          PATTERN_WALL: begin
            // flat wall of 512 behind a sharp subject
            red = 512;
            green = 512;
            blue = 512;
            depth = 1000;
            matte = 255;
            if (x >= width / 2 - 2 && x < width / 2 + 3 && y >= height / 3) begin
              red = 1000;
              green = 100;
              blue = 300;
              depth = 20;
            end
          end
          PATTERN_CORNERS: begin
            bit corner;
            corner = (x == 0 || x == width - 1) && (y == 0 || y == height - 1);
            matte = corner ? 255 : 0;
            depth = corner ? random_below(1024) : depth;
          end
          PATTERN_EMPTY: begin
            matte = 0;
          end
          PATTERN_BLACK_DOTS: begin
            // black dots near, on a white wall far away
            red = 1023;
            green = 1023;
            blue = 1023;
            depth = 1000;
            matte = 255;
            if (black_dot(x, y, width, height)) begin
              red = 0;
              green = 0;
              blue = 0;
              depth = NEAR_DEPTH;
            end
          end
          PATTERN_OPAQUE_EDGES: begin
            // opaque near pixels on the frame's edges and both sides of each stripe boundary, over a bright wall
            bit border;
            border = x == 0 || y == 0 || x == width - 1 || y == height - 1;
            border = border || x % (width / STRIPES) == 0 || x % (width / STRIPES) == width / STRIPES - 1;
            matte = 255;
            depth = (border || random_below(20) == 0) ? NEAR_DEPTH : 1000;
            if (depth != NEAR_DEPTH) begin
              red = 1000 + random_below(24);
              green = 1000 + random_below(24);
              blue = 1000 + random_below(24);
            end
          end
          PATTERN_PARTIAL: begin
            // a block of mostly full mattes in the middle bin, partial mattes around it
            if (x >= width / 5 && x < 4 * width / 5 && y >= 1 && y < height - 1) begin
              depth = 400;
              matte = random_below(100) < 85 ? 255 : 150 + random_below(105);
            end else begin
              depth = random_below(2) == 0 ? NEAR_DEPTH : 900;
              matte = random_below(2) == 0 ? 255 : 1 + random_below(255);
            end
          end
          PATTERN_BIN_PER_ROW: begin
            // one bin in each row, a different one in each of 16 rows
            depth = 64 * (y % 16) + random_below(64);
            matte = 1 + random_below(255);
          end
          default: begin
          end
        endcase
        frame_pixel[y * width + x] = make_pixel(red, green, blue, depth, matte);
      end
    end
  endfunction

  // Dots stand alone on rows 1, 5, 9 and so on, in pairs across each stripe boundary on rows 3, 7 and so on, and in two
  // corners.
  function automatic bit black_dot(int x, int y, int width, int height);
    int stripe_width;
    stripe_width = width / STRIPES;
    if ((x == 0 && y == 0) || (x == width - 1 && y == height - 1)) begin
      return 1'b1;
    end
    if (y % 4 == 1) begin
      return x % 6 == (y / 4) % 6;
    end
    return y % 4 == 3 && (x % stripe_width == 0 || x % stripe_width == stripe_width - 1);
  endfunction

  // In B1 an opaque near pixel of radius 0 shows its own color whatever lies behind. In A0 the kept share of 4 lets
  // the wall through: a black dot alone in a white disc of radius 7 (36 of 37 pixels white) gives the
  // specification's 1, and an opaque pixel over the bright wall is within 1 of its color.
  function automatic exact_t exact_expectation(int pattern, int x, int y);
    exact_t expectation;
    logic [47:0] pixel;
    bit alone;
    expectation.valid = 1'b0;
    expectation.tolerance = 0;
    expectation.color = '0;
    pixel = frame_pixel[y * frame_width + x];
    if (int'(pixel[39:30]) != NEAR_DEPTH || (pattern != PATTERN_BLACK_DOTS && pattern != PATTERN_OPAQUE_EDGES)) begin
      return expectation;
    end
    if (pattern == PATTERN_OPAQUE_EDGES) begin
      expectation.valid = 1'b1;
      expectation.tolerance = opaque_exact ? 0 : 1;
      expectation.color = pixel[29:0];
      return expectation;
    end
    alone = x >= OVERLAP && y >= OVERLAP && x < frame_width - OVERLAP && y < frame_height - OVERLAP;
    for (int dy = -OVERLAP; dy <= OVERLAP; dy++) begin
      for (int dx = -OVERLAP; dx <= OVERLAP; dx++) begin
        if ((dx != 0 || dy != 0) && y + dy >= 0 && y + dy < frame_height && x + dx >= 0 && x + dx < frame_width
            && int'(frame_pixel[(y + dy) * frame_width + x + dx][39:30]) == NEAR_DEPTH) begin
          alone = 1'b0;
        end
      end
    end
    expectation.valid = opaque_exact || alone;
    expectation.color = opaque_exact ? 30'd0 : {3{10'd1}};
    return expectation;
  endfunction

  // A frame takes the pending set when its first pixel is offered, after any commit has completed.
  function automatic void start_frame(frame_request_t request);
    bkh_expected main;
    bkh_expected other;
    frame_width = pending.width;
    frame_height = pending.height;
    if (request.pattern == PATTERN_FILE) begin
      frame_pixel = new[frame_width * frame_height];
      for (int index = 0; index < frame_width * frame_height; index++) begin
        frame_pixel[index] = file_pixel.pop_front();
      end
    end else begin
      generate_pixels(request.pattern, frame_width, frame_height);
    end
    main = new();
    main.compute(pending, frame_pixel);
    other = main;
    if (alternate_valid) begin
      other = new();
      other.compute(alternate, frame_pixel);
    end
    for (int s = 0; s < STRIPES; s++) begin
      for (int index = 0; index < main.word[s].size(); index++) begin
        expect_main[s].push_back(main.word[s][index]);
        expect_other[s].push_back(other.word[s][index]);
        expect_choice[s].push_back(alternate_valid ? choice_id : 0);
        expect_frame[s].push_back(frames_started);
      end
    end
    if (request.pattern == PATTERN_FILE) begin
      for (int s = 0; s < STRIPES; s++) begin
        for (int index = 0; index < main.word[s].size(); index++) begin
          logic [40:0] from_file;
          from_file = file_word[s].pop_front();
          if (from_file !== main.word[s][index]) begin
            fail($sformatf("case file stream %0d word %0d is %h, the bench computes %h", s, index, from_file, main.word[s][index]));
          end
        end
      end
    end
    for (int y = 0; y < frame_height; y++) begin
      for (int x = 0; x < frame_width; x++) begin
        expect_exact[x / (frame_width / STRIPES)].push_back(exact_expectation(request.pattern, x, y));
      end
    end
    count_sweeps();
    pixel_index = 0;
    frame_active = 1'b1;
    frames_started++;
  endfunction

  // A slot's mask holds the bins of the records of its stripe row with a nonzero matte, and an output row sweeps
  // every bin in the masks of the rows in its window, or bin 0 alone when they are empty.
  function automatic void count_sweeps();
    int stripe_width;
    stripe_width = frame_width / STRIPES;
    for (int s = 0; s < STRIPES; s++) begin
      bit [BINS-1:0] mask [];
      mask = new[frame_height];
      for (int y = 0; y < frame_height; y++) begin
        mask[y] = '0;
        for (int x = s * stripe_width - OVERLAP; x < (s + 1) * stripe_width + OVERLAP; x++) begin
          if (x >= 0 && x < frame_width && frame_pixel[y * frame_width + x][47:40] != 0) begin
            mask[y][bin_of(pending, int'(frame_pixel[y * frame_width + x][39:30]))] = 1'b1;
          end
        end
      end
      for (int y = 0; y < frame_height; y++) begin
        bit [BINS-1:0] window;
        window = '0;
        for (int dy = -OVERLAP; dy <= OVERLAP; dy++) begin
          if (y + dy >= 0 && y + dy < frame_height) begin
            window = window | mask[y + dy];
          end
        end
        row_sweeps[s].push_back(window == 0 ? 1 : $countones(window));
        row_number[s].push_back(y);
        row_sweep_cycles[s].push_back(stripe_width + 2 * OVERLAP);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    bit offer;
    accepted = s_pix_tvalid === 1'b1 && s_pix_tready === 1'b1;
    if (accepted) begin
      pixels_accepted++;
      pixel_index++;
      if (pixel_index == frame_width * frame_height) begin
        frame_active = 1'b0;
      end
    end
    if (accepted || s_pix_tvalid !== 1'b1 || source_restart) begin
      source_restart = 1'b0;
      if (!frame_active && frame_queue.size() > 0 && !commit_busy && !source_hold) begin
        start_frame(frame_queue.pop_front());
      end
      offer = frame_active && !source_hold && random_below(100) >= source_gap_percent;
      #(DRIVE_SKEW);
      s_pix_tvalid = offer;
      if (offer) begin
        s_pix_tdata = frame_pixel[pixel_index];
        s_pix_tlast = scramble_marks ? 1'($urandom) : pixel_index % frame_width == frame_width - 1;
        s_pix_tuser = scramble_marks ? 1'($urandom) : pixel_index == 0;
      end else begin
        s_pix_tdata = {$urandom, $urandom};
        s_pix_tlast = $urandom % 2;
        s_pix_tuser = $urandom % 2;
      end
    end
  end

  // Drop whatever the core has in flight when its reset falls.
  task automatic flush_core();
    frame_active = 1'b0;
    source_restart = 1'b1;
    for (int s = 0; s < STRIPES; s++) begin
      expect_main[s].delete();
      expect_other[s].delete();
      expect_choice[s].delete();
      expect_frame[s].delete();
      expect_exact[s].delete();
      row_sweeps[s].delete();
      row_number[s].delete();
      row_sweep_cycles[s].delete();
      row_end_cycle[s].delete();
    end
  endtask

  // SINKS
  int ready_mode [STRIPES] = '{default: READY_ALWAYS};
  int ready_percent = 70;
  int stall_left [STRIPES] = '{default: 0};
  logic [40:0] held_word [STRIPES];
  bit held [STRIPES] = '{default: 1'b0};

  for (genvar s = 0; s < STRIPES; s++) begin : g_sink
    always @(posedge core_clk) begin
      bit next_ready;
      if (out_valid[s] === 1'b1 && out_ready[s] === 1'b1) begin
        check_word(s, {out_last[s], out_data[s]});
        held[s] = 1'b0;
      end else if (out_valid[s] === 1'b1) begin
        if (held[s] && held_word[s] !== {out_last[s], out_data[s]}) begin
          fail($sformatf("stream %0d changed its word from %h to %h while not ready", s, held_word[s], {out_last[s], out_data[s]}));
        end
        held[s] = core_rst_n === 1'b1;
        held_word[s] = {out_last[s], out_data[s]};
      end else begin
        if (held[s] && core_rst_n === 1'b1) begin
          fail($sformatf("stream %0d dropped tvalid before its word was taken", s));
        end
        held[s] = 1'b0;
      end
      case (ready_mode[s])
        READY_ALWAYS: next_ready = 1'b1;
        READY_RANDOM: next_ready = random_below(100) < ready_percent;
        READY_HELD: next_ready = 1'b0;
        default: begin
          if (stall_left[s] > 0) begin
            stall_left[s]--;
            next_ready = 1'b0;
          end else begin
            if (random_below(3000) == 0) begin
              stall_left[s] = 500 + random_below(6000);
            end
            next_ready = random_below(100) < 80;
          end
        end
      endcase
      #(DRIVE_SKEW);
      out_ready[s] = next_ready;
    end
  end

  function automatic void check_word(int s, logic [40:0] seen);
    logic [40:0] main;
    logic [40:0] other;
    int choice;
    int frame;
    exact_t exact;
    words_seen[s]++;
    if (seen[40] === 1'b1) begin
      row_end_cycle[s].push_back(core_cycle);
    end
    if (expect_main[s].size() == 0) begin
      fail($sformatf("stream %0d sent %h with nothing expected", s, seen));
      return;
    end
    main = expect_main[s].pop_front();
    other = expect_other[s].pop_front();
    choice = expect_choice[s].pop_front();
    frame = expect_frame[s].pop_front();
    exact = expect_exact[s].pop_front();
    if (exact.valid) begin
      exact_checked++;
      for (int c = 0; c < 3; c++) begin
        int got;
        int wanted;
        got = int'(seen[10 * c +: 10]);
        wanted = int'(exact.color[10 * c +: 10]);
        if (got > wanted + exact.tolerance || got < wanted - exact.tolerance) begin
          fail($sformatf("stream %0d frame %0d word %0d: channel %0d of an opaque pixel is %0d, the specification gives %0d (within %0d)",
            s, frame, words_seen[s] - 1, c, got, wanted, exact.tolerance));
        end
      end
    end
    if (choice == 0) begin
      if (seen !== main) begin
        fail($sformatf("stream %0d frame %0d word %0d: expected %h (last %b row %0d R %0d G %0d B %0d), seen %h (last %b row %0d R %0d G %0d B %0d)",
          s, frame, words_seen[s] - 1, main, main[40], main[39:30], main[9:0], main[19:10], main[29:20],
          seen, seen[40], seen[39:30], seen[9:0], seen[19:10], seen[29:20]));
      end
      return;
    end
    if (seen !== main) begin
      choice_main[choice] = 1'b0;
    end
    if (seen !== other) begin
      choice_other[choice] = 1'b0;
    end
    if (!choice_main[choice] && !choice_other[choice]) begin
      fail($sformatf("stream %0d frame %0d: %h matches neither the set before an interrupted commit (%h) nor the set of the commit (%h), or the frames mix them",
        s, frame, seen, main, other));
      choice_main[choice] = 1'b1;
    end
  endfunction

  function automatic int expected_words();
    int count;
    count = 0;
    for (int s = 0; s < STRIPES; s++) begin
      count += expect_main[s].size();
    end
    return count;
  endfunction

  // KNOWN CONTROL OUTPUTS
  // Matters in a four-state simulation: once the power-up resets have acted, no control output may be unknown.
  bit powered = 1'b0;

  always @(core_clk) begin
    if (powered) begin
      if ($isunknown(s_pix_tready)) begin
        fail($sformatf("s_pix_tready is %b", s_pix_tready));
      end
      for (int s = 0; s < STRIPES; s++) begin
        if ($isunknown({out_valid[s], out_last[s]})) begin
          fail($sformatf("m_out%0d_tvalid is %b and m_out%0d_tlast is %b", s, out_valid[s], s, out_last[s]));
        end
      end
    end
  end

  always @(apb_clk) begin
    if (powered && $isunknown({apb_pready, apb_pslverr})) begin
      fail($sformatf("apb_pready is %b and apb_pslverr is %b", apb_pready, apb_pslverr));
    end
  end

  // RESET RULES
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      check_core_quiet("in core reset");
    end
    if (!set_possible && s_pix_tready === 1'b1) begin
      fail("s_pix_tready is high before any set of settings could have arrived");
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    check_core_quiet("just after core_rst_n fell");
  end

  function automatic void check_core_quiet(string when);
    if (s_pix_tready !== 1'b0) begin
      fail($sformatf("s_pix_tready is %b %s", s_pix_tready, when));
    end
    for (int s = 0; s < STRIPES; s++) begin
      if (out_valid[s] !== 1'b0) begin
        fail($sformatf("m_out%0d_tvalid is %b %s", s, out_valid[s], when));
      end
    end
  endfunction

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b in APB reset", apb_pready));
    end
  end

  // Reset pins change between clock edges, as an outside reset does, and stay low for exactly the given number of
  // periods, so that a test at the specification's minimum length sees no more than that.
  int core_resets = 0;

  task automatic core_reset(int cycles);
    #(0.1 + core_period_ns * random_below(90) / 100.0);
    core_rst_n = 1'b0;
    core_resets++;
    flush_core();
    if (!committed_flag && !commit_busy) begin
      set_possible = 1'b0;
    end
    #(cycles * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  bit apb_aborted = 1'b0;
  int apb_resets = 0;
  bit commit_write_ready = 1'b0;  // pready has risen for the write that starts a commit
  bit commit_ended = 1'b0;        // a read of STATUS has shown the commit's end
  bit reset_after_write = 1'b0;
  bit reset_after_end = 1'b0;

  always @(apb_pready) begin
    if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1
        && apb_paddr == ADDR_CONTROL && apb_pwdata[COMMIT_BIT] === 1'b1) begin
      commit_write_ready = 1'b1;
    end
  end

  task automatic apb_reset(int cycles);
    #(0.2 + APB_PERIOD_NS * random_below(90) / 100.0);
    apb_rst_n = 1'b0;
    reset_after_write = commit_write_ready;
    reset_after_end = commit_ended;
    apb_aborted = 1'b1;
    apb_resets++;
    committed_flag = 1'b0;
    shadow = bkh_settings::reset_values();
    #(cycles * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
  endtask

  // APB MASTER
  // One process drives the bus. Callers hand it a transfer and wait, which keeps the tests' code small.
  bit apb_owner = 1'b0;
  bit apb_request = 1'b0;
  bit apb_request_write;
  bit apb_request_error = 1'b0;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  bit apb_response_done;
  int apb_response_waits;
  int apb_released = 0;          // APB cycles since apb_rst_n rose

  always @(posedge apb_clk) begin
    apb_released <= apb_rst_n === 1'b1 ? apb_released + 1 : 0;
  end

  // pready comes in the second cycle of the access phase. Only writes wait for a running commit, and only the
  // first access after an APB reset waits for its synchronizer.
  initial begin
    forever begin
      int waited;
      int released;
      wait (apb_request);
      apb_aborted = 1'b0;
      apb_response_done = 1'b0;
      apb_response_data = 'x;
      @(posedge apb_clk);
      #(DRIVE_SKEW);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'($urandom);
      released = apb_released;
      @(posedge apb_clk);
      #(DRIVE_SKEW);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_aborted) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          apb_response_done = 1'b1;
          apb_response_data = apb_prdata;
          apb_response_waits = waited;
          if (waited != 1 && !apb_request_write && released >= 4) begin
            fail($sformatf("APB read of %h took %0d access cycles, expected 2", apb_request_address, waited + 1));
          end
          if (apb_pslverr !== apb_request_error) begin
            fail($sformatf("APB access to %h ended with pslverr %b, expected %b", apb_request_address, apb_pslverr, apb_request_error));
          end
          break;
        end
        if (apb_pready !== 1'b0 && apb_rst_n === 1'b1) begin
          fail($sformatf("apb_pready is %b", apb_pready));
        end
        waited++;
        if (waited == 200) begin
          fail($sformatf("APB access to %h got no pready in 200 cycles", apb_request_address));
          break;
        end
      end
      #(DRIVE_SKEW);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    while (apb_owner) begin
      @(posedge apb_clk);
    end
    apb_owner = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    done = apb_response_done;
    apb_owner = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    apb_transfer(1'b1, address, data, unused, done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    apb_transfer(1'b0, address, '0, data, done);
  endtask

  // An access that must end with pslverr, reading zero
  task automatic apb_refused(bit write, logic [11:0] address);
    logic [31:0] data;
    bit done;
    apb_request_error = 1'b1;
    apb_transfer(write, address, 32'($urandom), data, done);
    apb_request_error = 1'b0;
    if (!write && data !== '0) begin
      fail($sformatf("refused read of %h returned %h", address, data));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  // STATUS
  task automatic expect_status(logic [2:0] mask, logic [2:0] value, string what);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    check_status(status, mask, value, what);
  endtask

  function automatic void check_status(logic [31:0] status, logic [2:0] mask, logic [2:0] value, string what);
    if (status[31:3] !== '0 || (status[2:0] & mask) !== (value & mask)) begin
      string expected [3];
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        expected[bit_index] = !mask[bit_index] ? "either" : value[bit_index] ? "1" : "0";
      end
      fail($sformatf("%s: STATUS reads %h, expected CONFIGURED %s, BUSY %s, COMMITTED %s", what, status,
        expected[STATUS_CONFIGURED], expected[STATUS_BUSY], expected[STATUS_COMMITTED]));
    end
  endfunction

  // SETTINGS OVER APB
  task automatic do_write_settings(bkh_settings settings);
    int resets;
    resets = apb_resets;
    apb_write(ADDR_WIDTH, 32'(settings.width));
    apb_write(ADDR_HEIGHT, 32'(settings.height));
    for (int i = 0; i < THRESHOLDS; i++) begin
      apb_write(ADDR_THRESHOLD + 12'(4 * i), 32'(settings.threshold[i]));
    end
    for (int b = 0; b < BINS; b++) begin
      apb_write(ADDR_RADIUS + 12'(4 * b), 32'(settings.radius[b]));
      apb_write(ADDR_RECIPROCAL + 12'(4 * b), 32'(settings.reciprocal[b]));
    end
    shadow = settings.copy();
    committed_flag = 1'b0;

    // A shadow write clears COMMITTED, and nothing starts a commit after it
    if (apb_resets == resets) begin
      expect_status(3'b110, 3'b000, "after writing the shadow set");
    end
  endtask

  // The commit ends at the first read of STATUS that shows BUSY low, and the first read after the write that
  // started it shows BUSY high. A write of 0 to CONTROL starts nothing and waits until a running commit has
  // ended, so a read right after it shows BUSY low. The checks of the ended commit hold when no reset came
  // between; a core reset may already have cleared CONFIGURED again.
  int commit_core_resets = 0;

  task automatic commit_end(output bit done, input bit fresh);
    logic [31:0] status;
    longint start;
    int resets;
    resets = apb_resets;
    done = 1'b0;
    apb_read(ADDR_STATUS, status);
    if (apb_resets != resets) begin
      return;
    end
    if (fresh) begin
      check_status(status, 3'b010, 3'b010, "first read after the write that started a commit");
    end
    if (random_below(2) == 0) begin
      logic [31:0] unused;
      bit written;
      apb_transfer(1'b1, ADDR_CONTROL, 32'd0, unused, written);
      apb_read(ADDR_STATUS, status);
      if (apb_resets != resets) begin
        return;
      end
      // after a core reset the APB side may already have started the next copy by itself
      if (core_resets == commit_core_resets) begin
        check_status(status, 3'b010, 3'b000, "first read after a write of 0 to CONTROL, which waits for the commit");
      end
    end
    start = apb_cycle;
    while (status[STATUS_BUSY] === 1'b1) begin
      if (apb_cycle - start > 3000) begin
        fail("a commit did not end in 3000 APB cycles");
        return;
      end
      apb_read(ADDR_STATUS, status);
      if (apb_resets != resets) begin
        return;
      end
    end
    done = 1'b1;
    commit_ended = 1'b1;

    // Once BUSY reads low the commit has ended, so a write does not wait.
    if (random_below(2) == 0 && core_resets == commit_core_resets) begin
      logic [31:0] unused;
      bit written;
      apb_transfer(1'b1, ADDR_CONTROL, 32'd0, unused, written);
      if (written && apb_response_waits != 1 && apb_resets == resets) begin
        fail($sformatf("a write to CONTROL after STATUS showed the commit's end waited %0d access cycles", apb_response_waits + 1));
      end
    end
    if (fresh) begin
      check_status(status, 3'b100, 3'b100, "end of a commit");
      if (core_resets == commit_core_resets && core_rst_n === 1'b1) begin
        check_status(status, 3'b001, 3'b001, "end of a commit");
      end
    end
  endtask

  // With no commit started since, the first read that shows BUSY low ends whatever commit runs.
  task automatic wait_status_idle(string what);
    logic [31:0] status;
    longint start;
    start = apb_cycle;
    do begin
      apb_read(ADDR_STATUS, status);
      if (apb_cycle - start > 3000) begin
        fail($sformatf("%s: STATUS.BUSY still high after 3000 APB cycles", what));
        return;
      end
    end while (status[STATUS_BUSY] === 1'b1);
    check_status(status, 3'b111, 3'b101, what);
  endtask

  // A frame takes the set that is pending when its first pixel is taken. A commit therefore starts only while no
  // first pixel waits, and no frame starts until the commit has ended, so the bench knows each frame's set. A core
  // that holds no set takes no pixel, and there the test has already set the frame's set.
  task automatic start_commit();
    do begin
      @(negedge core_clk);
    end while (frame_active && pixel_index == 0 && set_possible);
    commit_busy = 1'b1;
    commit_core_resets = core_resets;
    commit_write_ready = 1'b0;
    commit_ended = 1'b0;
  endtask

  task automatic do_commit();
    bit done;
    start_commit();
    set_possible = 1'b1;
    apb_write(ADDR_CONTROL, 32'(1) << COMMIT_BIT);
    commit_end(done, 1'b1);
    if (done) begin
      pending = shadow.copy();
      committed_flag = 1'b1;
      alternate_valid = 1'b0;
    end
    commit_busy = 1'b0;
  endtask

  // Settings jobs run in a process of their own, for the same reason as the APB transfers.
  localparam int JOB_WRITE = 1;
  localparam int JOB_COMMIT = 2;
  localparam int JOB_APPLY = 3;
  int settings_job = 0;
  bkh_settings settings_job_value;

  initial begin
    forever begin
      wait (settings_job != 0);
      if (settings_job != JOB_COMMIT) begin
        do_write_settings(settings_job_value);
      end
      if (settings_job != JOB_WRITE) begin
        do_commit();
      end
      settings_job = 0;
    end
  end

  task automatic run_settings_job(int kind, bkh_settings settings);
    settings_job_value = settings;
    settings_job = kind;
    wait (settings_job == 0);
  endtask

  task automatic write_settings(bkh_settings settings);
    run_settings_job(JOB_WRITE, settings);
  endtask

  task automatic commit();
    run_settings_job(JOB_COMMIT, null);
  endtask

  task automatic apply(bkh_settings settings);
    run_settings_job(JOB_APPLY, settings);
  endtask

  // RANDOM SETTINGS
  function automatic bkh_settings usual_settings(int width, int height);
    return bkh_settings::usual(width, height);
  endfunction

  function automatic bkh_settings random_settings(int width, int height);
    return bkh_settings::random(width, height);
  endfunction

  function automatic int random_width(int largest);
    return 4 * (2 + random_below(largest / 4 - 1));
  endfunction

  // Keeps a random frame near a budget of sweep cycles.
  function automatic int height_for(int width, int budget);
    int rows;
    rows = budget / (16 * (width / 4 + 6));
    return 1 + random_below(rows < 1 ? 1 : rows > 24 ? 24 : rows);
  endfunction

  task automatic queue_frame(int pattern);
    frame_request_t request;
    request.pattern = pattern;
    frame_queue.push_back(request);
  endtask

  // Waits until the source is empty and every expected word has been seen.
  task automatic drain(int limit_cycles);
    longint start;
    start = core_cycle;
    while (frame_queue.size() > 0 || frame_active || expected_words() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("no drain in %0d cycles: %0d frames queued, source %0s, %0d words expected (%0d %0d %0d %0d), %0d pixels taken",
          limit_cycles, frame_queue.size(), frame_active ? "in a frame" : "idle", expected_words(),
          expect_main[0].size(), expect_main[1].size(), expect_main[2].size(), expect_main[3].size(), pixels_accepted));
        finish_bench();
      end
    end
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_pixels(longint count);
    longint target;
    longint start;
    target = pixels_accepted + count;
    start = core_cycle;
    while (pixels_accepted < target && (frame_active || frame_queue.size() > 0)) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail($sformatf("the input took %0d of %0d pixels in 200000 cycles", pixels_accepted + count - target, count));
        finish_bench();
      end
    end
  endtask

  task automatic all_ready(int mode);
    for (int s = 0; s < STRIPES; s++) begin
      ready_mode[s] = mode;
    end
  endtask

  // WATCHDOG
  // About three times each test's length with the design as specified
  longint watchdog_ns = 2000000;

  initial begin
    #1;
    case (test_name)
      "workload": watchdog_ns = 250000;
      "random": watchdog_ns = 700000;
      "stalls": watchdog_ns = 450000;
      "resets": watchdog_ns = 250000;
      "reset_min": watchdog_ns = 150000;
      "commit", "edges", "narrow", "cases", "xcheck", "opaque": watchdog_ns = 100000;
      default: watchdog_ns = 2000000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0d ns, %0d words expected, %0d pixels taken",
        test_name, watchdog_ns, expected_words(), pixels_accepted));
      finish_bench();
    end
  end

  // STARTUP
  // Both resets fall before the first clock edge, from whatever state the design starts in.
  task automatic power_up(int core_cycles, int apb_cycles);
    #0.3;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(core_cycles * core_period_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_cycles * APB_PERIOD_NS);
        apb_rst_n = 1'b1;
      end
    join
    powered = 1'b1;
  endtask

  // Holds a pixel at the input before any commit and expects no handshake.
  task automatic check_no_set(int cycles);
    longint count_before;
    count_before = pixels_accepted;
    repeat (cycles) @(posedge core_clk);
    if (pixels_accepted != count_before) begin
      fail("a pixel was accepted with no committed set");
    end
  endtask

  `include "bkh_tb_tests.svh"

  initial begin
    int seed;
    shadow = bkh_settings::reset_values();
    pending = new();
    alternate = new();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    if (!read_stepping()) begin
      fail($sformatf("unknown stepping %s", stepping));
    end
    $display("stepping %s", stepping);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stalls": test_stalls();
      "commit": test_commit();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "edges": test_edges();
      "narrow": test_narrow();
      "cases": test_cases();
      "xcheck": test_xcheck();
      "opaque": test_opaque();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
