// Compositor testbench: result streams from a model of the slices or drawn at random, against a model of the specification.
module comp_unit_tb;

  import bkh_pkg::*;
  import bkh_tb_ref::*;
  import comp_unit_slices::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_ready;
  logic [RESULT_BITS-1:0] res_data [LANES];
  logic [LANES-1:0]       res_first;
  logic [LANES-1:0]       res_last;
  logic [LANES-1:0]       res_end;
  logic [LANES-1:0]       res_frame;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0]       out_ready;
  logic [OUT_BITS-1:0]    out_data [LANES];
  logic [LANES-1:0]       out_last;
  logic [COMP_SCAN_CHAINS-1:0] scan_out;

  int gap_percent;
  int stall_percent;
  int seed;
  string test;
  bit failed = 1'b0;

  int reset_cycles = 0;
  longint clock_cycle = 0;
  real period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    clock_cycle <= clock_cycle + 1;
  end

  bkh_comp dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .res0_valid (res_valid[0]),
    .res0_ready (res_ready[0]),
    .res0_data  (res_data[0]),
    .res0_first (res_first[0]),
    .res0_last  (res_last[0]),
    .res0_end   (res_end[0]),
    .res0_frame (res_frame[0]),
    .res1_valid (res_valid[1]),
    .res1_ready (res_ready[1]),
    .res1_data  (res_data[1]),
    .res1_first (res_first[1]),
    .res1_last  (res_last[1]),
    .res1_end   (res_end[1]),
    .res1_frame (res_frame[1]),
    .res2_valid (res_valid[2]),
    .res2_ready (res_ready[2]),
    .res2_data  (res_data[2]),
    .res2_first (res_first[2]),
    .res2_last  (res_last[2]),
    .res2_end   (res_end[2]),
    .res2_frame (res_frame[2]),
    .res3_valid (res_valid[3]),
    .res3_ready (res_ready[3]),
    .res3_data  (res_data[3]),
    .res3_first (res_first[3]),
    .res3_last  (res_last[3]),
    .res3_end   (res_end[3]),
    .res3_frame (res_frame[3]),
    .out0_valid (out_valid[0]),
    .out0_ready (out_ready[0]),
    .out0_data  (out_data[0]),
    .out0_last  (out_last[0]),
    .out1_valid (out_valid[1]),
    .out1_ready (out_ready[1]),
    .out1_data  (out_data[1]),
    .out1_last  (out_last[1]),
    .out2_valid (out_valid[2]),
    .out2_ready (out_ready[2]),
    .out2_data  (out_data[2]),
    .out2_last  (out_last[2]),
    .out3_valid (out_valid[3]),
    .out3_ready (out_ready[3]),
    .out3_data  (out_data[3]),
    .out3_last  (out_last[3])
  );

  // MODEL
  typedef struct packed {
    logic [OUT_BITS-1:0] data;
    logic                last;
  } pixel_t;

  result_t stimulus [LANES][$];
  pixel_t  expected [LANES][$];
  int      sent [LANES] = '{default: 0};
  int      received [LANES] = '{default: 0};
  int      waits [LANES] = '{default: 0};
  int      clamped = 0;
  int      clamp_shown = 0;
  int      opaque_over_stored = 0;  // results of coverage 4,091 or more over a stored word that is not zero
  int      black_rows = 0;
  longint  row_end_cycle [LANES][$];
  int      row_sweeps [LANES][$];

  // Running fields of every lane and column as the specification computes them
  int      model_field [LANES][MAX_STRIPE_WIDTH][4];
  bit      model_clamped [LANES][MAX_STRIPE_WIDTH][3];

  function automatic int over_field(int field, int channel, int coverage);
    longint sum;
    sum = longint'(channel) + (kept_share(coverage) * field + 2048) / 4096;
    if (sum > 65535) begin
      clamped++;
    end
    return (sum > 65535) ? 65535 : int'(sum);
  endfunction

  function automatic int final_channel(int color, int coverage);
    longint quotient;
    if (coverage == 0) begin
      return 0;
    end
    quotient = (longint'(color) * 1023 + coverage / 2) / coverage;
    return (quotient > 1023) ? 1023 : int'(quotient);
  endfunction

  function automatic logic [RESULT_BITS-1:0] draw_result(int kind);
    int coverage;
    int channel [3];
    coverage = (kind == 0) ? $urandom_range(0, 4095) : ((kind == 1) ? 4095 : ((kind == 2) ? $urandom_range(0, 40) : ((kind == 3) ? $urandom_range(0, 8) : ((kind == 6) ? $urandom_range(4085, 4095) : $urandom_range(1024, 3072)))));
    for (int c = 0; c < 3; c++) begin
      // Bright color over almost no coverage drives the running fields into saturation
      if (kind == 3) begin
        channel[c] = 4095 - $urandom_range(0, 3);
      end else if (kind == 4) begin
        channel[c] = $urandom_range(0, coverage / 2);
      end else if ($urandom_range(0, 9) == 0) begin
        channel[c] = $urandom_range(0, 4095);
      end else begin
        channel[c] = $urandom_range(0, coverage);
      end
    end
    return {12'(coverage), 12'(channel[2]), 12'(channel[1]), 12'(channel[0])};
  endfunction

  // One result into the lane's queue, and its pixel into the expected output after the row's last sweep
  function automatic void model_result(int lane, int x, int y, result_t r);
    int f;
    int fields [4];
    int pixel [3];
    int clamped_before;
    stimulus[lane].push_back(r);
    for (int i = 0; i < 4; i++) begin
      f = r.first ? 0 : model_field[lane][x][i];
      clamped_before = clamped;
      fields[i] = over_field(f, int'(r.data[12*i +: 12]), int'(r.data[36 +: 12]));
      if (i < 3) begin
        model_clamped[lane][x][i] = (r.first ? 1'b0 : model_clamped[lane][x][i]) | (clamped != clamped_before);
      end
    end
    if (r.last) begin
      for (int c = 0; c < 3; c++) begin
        pixel[c] = final_channel(fields[c], fields[3]);
        if (model_clamped[lane][x][c] && pixel[c] < 1023) begin
          clamp_shown++;
        end
      end
      expected[lane].push_back({10'(y), 10'(pixel[2]), 10'(pixel[1]), 10'(pixel[0]), r.end_of_sweep});
    end else begin
      for (int i = 0; i < 4; i++) begin
        model_field[lane][x][i] = fields[i];
      end
    end
  endfunction

  // One frame of one lane: rows of sweeps over a stripe of the given width
  int forced_kind = -1;

  task automatic build_frame(int lane, int width, int rows, int max_sweeps);
    int sweeps;
    int saturating;
    int kind;
    result_t r;
    for (int y = 0; y < rows; y++) begin
      sweeps = $urandom_range(1, max_sweeps);
      kind = (forced_kind >= 0) ? forced_kind : $urandom_range(0, 3);

      // Saturating layers, then dim partly transparent ones
      if (kind == 5) begin
        saturating = $urandom_range(17, 24);
        sweeps = saturating + $urandom_range(3, 6);
      end

      for (int s = 0; s < sweeps; s++) begin
        for (int x = 0; x < width; x++) begin
          if (kind == 5) begin
            r.data = draw_result((s < saturating) ? 3 : 4);
          end else begin
            r.data = draw_result((kind == 3) ? $urandom_range(0, 2) : ((kind == 4) ? 3 : 0));
          end
          r.first = (s == 0);
          r.last = (s == sweeps - 1);
          r.end_of_sweep = (x == width - 1);
          r.frame = (y == 0) && (s == 0) && (x == 0);
          r.pause = '0;
          model_result(lane, x, y, r);
        end
      end
    end
  endtask

  // Rows of opaque results among random ones, where bright layers of little coverage build up the stored word that
  // an opaque result must clear
  task automatic build_opaque_frame(int lane, int width, int rows, int max_sweeps);
    int sweeps;
    result_t r;
    for (int y = 0; y < rows; y++) begin
      sweeps = $urandom_range(1, max_sweeps);
      for (int s = 0; s < sweeps; s++) begin
        for (int x = 0; x < width; x++) begin
          r.data = draw_result(($urandom_range(0, 2) == 0) ? 6 : ((s < sweeps - 1 && $urandom_range(0, 1) == 0) ? 3 : 0));
          r.first = (s == 0);
          r.last = (s == sweeps - 1);
          r.end_of_sweep = (x == width - 1);
          r.frame = (y == 0) && (s == 0) && (x == 0);
          r.pause = '0;
          if (!r.first && int'(r.data[36 +: 12]) >= OPAQUE_COVERAGE
              && (model_field[lane][x][0] | model_field[lane][x][1] | model_field[lane][x][2] | model_field[lane][x][3]) != 0) begin
            opaque_over_stored++;
          end
          model_result(lane, x, y, r);
        end
      end
    end
  endtask

  // Black over white at the coverage of a fully covered disc of each radius, two sweeps a row. The model must give
  // 0 in B1, and in A0 the 1 of the leaking kept share, or 0 where that share is 2 (radius 7).
  task automatic build_black_over_white(int lane, int width);
    int coverages [$] = {4091, 4092, 4093, 4094, 4095};
    int y;
    result_t r;
    y = 0;
    foreach (coverages[white]) begin
      foreach (coverages[black]) begin
        for (int s = 0; s < 2; s++) begin
          for (int x = 0; x < width; x++) begin
            r.data = (s == 0) ? {4{12'(coverages[white])}} : {12'(coverages[black]), 36'd0};
            r.first = (s == 0);
            r.last = (s == 1);
            r.end_of_sweep = (x == width - 1);
            r.frame = (y == 0) && (s == 0) && (x == 0);
            r.pause = '0;
            model_result(lane, x, y, r);
            if (s == 1) begin
              int leak;
              pixel_t want;
              leak = (!opaque_exact && 4096 - coverages[black] > 2) ? 1 : 0;
              want = expected[lane][$];
              if (want.data[29:0] !== {3{10'(leak)}}) begin
                $display("lane %0d: black of coverage %0d over white of %0d gives %h, expected %0d in each channel",
                  lane, coverages[black], coverages[white], want.data[29:0], leak);
                failed = 1'b1;
              end
            end
          end
        end
        black_rows++;
        y++;
      end
    end
  endtask

  // SLICE RESULTS
  task automatic queue_slice_frame(bkh_settings settings, int pattern, bit first_frame);
    frame_results frame;
    bkh_expected reference;
    int first_pixel;
    frame = new();
    frame.draw_pixels(pattern, settings.width, settings.height);
    frame.compute(settings, first_frame);
    reference = new();
    reference.compute(settings, frame.pixel);
    for (int lane = 0; lane < LANES; lane++) begin
      first_pixel = expected[lane].size();
      for (int index = 0; index < frame.result[lane].size(); index++) begin
        model_result(lane, frame.column[lane][index], frame.row[lane][index], frame.result[lane][index]);
      end
      for (int y = 0; y < frame.row_sweeps[lane].size(); y++) begin
        row_sweeps[lane].push_back(frame.row_sweeps[lane][y]);
      end

      // The pixels that these results give must be those of the whole frame's reference
      for (int index = 0; index < reference.word[lane].size(); index++) begin
        pixel_t want;
        want = expected[lane][first_pixel + index];
        if ({want.last, want.data} !== reference.word[lane][index]) begin
          $display("lane %0d pixel %0d: the slice results give %h, the frame's reference %h", lane, index,
            {want.last, want.data}, reference.word[lane][index]);
          failed = 1'b1;
        end
      end
    end
  endtask

  // STIMULUS
  // The bench works on the falling edge, so every handshake it sees is the one the next rising edge takes.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_drive
    initial begin
      result_t r;
      bit pending;
      res_valid[lane] = 1'b0;
      res_data[lane] = '0;
      res_first[lane] = 1'b0;
      res_last[lane] = 1'b0;
      res_end[lane] = 1'b0;
      res_frame[lane] = 1'b0;
      pending = 1'b0;
      wait (rst_n);
      forever begin
        @(negedge clk);
        if (!rst_n) begin
          res_valid[lane] = 1'b0;
          pending = 1'b0;
          wait (rst_n);
          continue;
        end
        if (pending) begin
          res_valid[lane] = 1'b0;
          sent[lane]++;
        end else if (res_valid[lane] && sent[lane] > 0) begin
          waits[lane]++;
        end
        if (!res_valid[lane] && stimulus[lane].size() > 0 && stimulus[lane][0].pause != '0) begin
          stimulus[lane][0].pause = stimulus[lane][0].pause - 1'b1;
        end else if (!res_valid[lane] && stimulus[lane].size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
          r = stimulus[lane].pop_front();
          res_valid[lane] = 1'b1;
          res_data[lane] = r.data;
          res_first[lane] = r.first;
          res_last[lane] = r.last;
          res_end[lane] = r.end_of_sweep;
          res_frame[lane] = r.frame;
        end
        pending = res_valid[lane] && res_ready[lane];
      end
    end

    // OUTPUT CHECK
    initial begin
      pixel_t want;
      out_ready[lane] = 1'b0;
      wait (rst_n);
      forever begin
        @(negedge clk);
        out_ready[lane] = ($urandom_range(0, 99) >= stall_percent);
        if (!rst_n) begin
          // The partition retimes its reset through two stages
          if (reset_cycles > 2 && (out_valid[lane] || res_ready[lane])) begin
            $display("lane %0d: handshake offered in reset", lane);
            failed = 1'b1;
          end
          continue;
        end
        if (out_valid[lane] && out_ready[lane]) begin
          if (expected[lane].size() == 0) begin
            $display("lane %0d: pixel %h with none expected", lane, out_data[lane]);
            failed = 1'b1;
          end else begin
            want = expected[lane].pop_front();
            if (out_data[lane] !== want.data || out_last[lane] !== want.last) begin
              $display("lane %0d pixel %0d: got %h last %b, want %h last %b", lane, received[lane], out_data[lane], out_last[lane], want.data, want.last);
              failed = 1'b1;
            end
          end
          if (out_last[lane]) begin
            row_end_cycle[lane].push_back(clock_cycle);
          end
          received[lane]++;
        end
      end
    end
  end

  // TESTS
  int widths [$];
  int cycles;
  int total_results;
  int longest;
  int sweeps_limit;
  int next_switch;
  bkh_settings frame_settings;
  real slowest;
  localparam int ROW_CYCLES_LIMIT = BINS * MAX_SWEEP;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!read_stepping()) begin
      $display("unknown stepping %s", stepping);
      failed = 1'b1;
    end
    $display("stepping %s", stepping);
    if (!$value$plusargs("sweeps=%d", sweeps_limit)) begin
      sweeps_limit = 16;
    end
    gap_percent = 0;
    stall_percent = 0;
    if (test == "workload") begin
      // The slices' results for the top-level workload's frames: 1,024 columns with all 16 bins in every window, then
      // one bin per row
      frame_settings = bkh_settings::usual(MAX_WIDTH, 12);
      for (int b = 0; b < BINS; b++) begin
        frame_settings.radius[b] = 1 + b % 7;
        frame_settings.reciprocal[b] = usual_reciprocal(frame_settings.radius[b]);
      end
      for (int frame = 0; frame < 2; frame++) begin
        frame_settings.height = (frame == 0) ? 12 : 20;
        queue_slice_frame(frame_settings, (frame == 0) ? PATTERN_ALL_BINS : PATTERN_BIN_PER_ROW, frame == 0);
      end
    end else if (test == "throughput") begin
      for (int lane = 0; lane < LANES; lane++) begin
        build_frame(lane, MAX_STRIPE_WIDTH, 3, sweeps_limit);
      end
    end else if (test == "reset") begin
      gap_percent = 20;
      stall_percent = 30;
      for (int lane = 0; lane < LANES; lane++) begin
        build_frame(lane, 64 + lane, 3, 6);
      end
    end else if (test == "stall") begin
      gap_percent = 10;
      widths = '{256, 255, 130, 67};
      for (int lane = 0; lane < LANES; lane++) begin
        build_frame(lane, widths[lane], 4, 3);
        build_frame(lane, widths[3 - lane], 3, 2);
      end
    end else if (test == "saturate") begin
      // More sweeps than bins, which only this bench can send, to reach the 16-bit clamp
      gap_percent = 10;
      stall_percent = 20;
      forced_kind = 4;
      widths = '{6, 7, 32, 33};
      for (int lane = 0; lane < LANES; lane++) begin
        build_frame(lane, widths[lane], 2, 40);
      end
    end else if (test == "decay") begin
      // A clamped field shows in a pixel only once later layers bring it back under the coverage
      gap_percent = 10;
      stall_percent = 20;
      forced_kind = 5;
      widths = '{5, 8, 17, 33};
      for (int lane = 0; lane < LANES; lane++) begin
        build_frame(lane, widths[lane], $urandom_range(2, 3), 1);
        build_frame(lane, widths[3 - lane], $urandom_range(2, 3), 1);
      end
    end else if (test == "opaque") begin
      // Opaque results over stored words, black over white, and coverages from 4,085 to 4,095
      gap_percent = 15;
      stall_percent = 25;
      widths = '{3, 8, 33, 256};
      for (int lane = 0; lane < widths.size(); lane++) begin
        build_black_over_white(lane, widths[lane] < 8 ? widths[lane] : 4);
        build_opaque_frame(lane, widths[lane], 6, 8);
        build_opaque_frame(lane, widths[3 - lane], 2, 3);
      end
    end else if (test == "narrow") begin
      gap_percent = 20;
      stall_percent = 20;
      widths = '{2, 3, 4, 5};
      for (int lane = 0; lane < LANES; lane++) begin
        for (int frame = 0; frame < 6; frame++) begin
          build_frame(lane, widths[(lane + frame) % 4], $urandom_range(1, 4), 5);
        end
      end
    end else begin
      gap_percent = 30;
      stall_percent = 40;
      widths = '{255, 2, 3, 256, 7, 129, 6, 254};
      for (int lane = 0; lane < LANES; lane++) begin
        for (int frame = 0; frame < 4; frame++) begin
          build_frame(lane, widths[(lane * 2 + frame) % 8], $urandom_range(1, 3), 4);
        end
      end
    end
    total_results = 0;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_results = total_results + stimulus[lane].size();
      longest = (stimulus[lane].size() > longest) ? stimulus[lane].size() : longest;
    end
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    next_switch = 0;
    if (test == "reset") begin
      repeat ($urandom_range(300, 900)) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        stimulus[lane].delete();
        expected[lane].delete();
        build_frame(lane, 2 + lane * 83, 3, 5);
      end
      rst_n = 1'b1;
    end
    while (cycles < 2000000) begin
      @(posedge clk);
      cycles++;
      if (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() == 0) begin
        break;
      end
      if (test == "random" && cycles % 5000 == 0) begin
        stall_percent = (stall_percent == 40) ? 95 : 40;
      end
      // Outputs stop for long enough to fill every buffer, then run with some back-pressure
      if (test == "stall" && cycles >= next_switch) begin
        stall_percent = (stall_percent == 100) ? $urandom_range(0, 50) : 100;
        next_switch = cycles + ((stall_percent == 100) ? $urandom_range(100, 600) : $urandom_range(20, 300));
      end
    end
    if (cycles >= 2000000) begin
      $display("watchdog: pixels still expected %0d %0d %0d %0d", expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size());
      failed = 1'b1;
    end
    $display("results %0d, pixels %0d %0d %0d %0d, cycles %0d", total_results, received[0], received[1], received[2], received[3], cycles);
    if (test == "saturate" && clamped == 0) begin
      $display("no running field reached the clamp");
      failed = 1'b1;
    end
    if (test == "opaque" && (opaque_over_stored == 0 || black_rows == 0)) begin
      $display("no opaque result met a stored word");
      failed = 1'b1;
    end
    if (test == "opaque") begin
      $display("opaque results over stored words %0d, black over white rows %0d", opaque_over_stored, black_rows);
    end
    if (test == "decay" && clamp_shown == 0) begin
      $display("no clamped field reached a pixel below full scale");
      failed = 1'b1;
    end
    if (test == "workload") begin
      // mean over the steady rows of the first frame, then every row against the sweeps it needs
      slowest = 0.0;
      for (int lane = 0; lane < LANES; lane++) begin
        real mean;
        if (row_end_cycle[lane].size() != row_sweeps[lane].size()) begin
          $display("lane %0d: %0d rows ended, expected %0d", lane, row_end_cycle[lane].size(), row_sweeps[lane].size());
          failed = 1'b1;
          continue;
        end
        mean = real'(row_end_cycle[lane][11] - row_end_cycle[lane][2]) / 9.0;
        $display("lane %0d: %0.1f cycles per row", lane, mean);
        slowest = (mean > slowest) ? mean : slowest;
        for (int index = 1; index < row_end_cycle[lane].size(); index++) begin
          if (row_end_cycle[lane][index] - row_end_cycle[lane][index - 1] > row_sweeps[lane][index] * MAX_SWEEP) begin
            $display("lane %0d row %0d took %0d cycles, %0d sweeps of %0d cycles allow %0d", lane, index,
              row_end_cycle[lane][index] - row_end_cycle[lane][index - 1], row_sweeps[lane][index], MAX_SWEEP,
              row_sweeps[lane][index] * MAX_SWEEP);
            failed = 1'b1;
          end
        end
        if (waits[lane] != 0) begin
          $display("lane %0d: results waited %0d cycles at the slices' pace", lane, waits[lane]);
          failed = 1'b1;
        end
      end
      $display("FIGURE row_cycles %0.1f", slowest);
      if (slowest > ROW_CYCLES_LIMIT) begin
        $display("row_cycles %0.1f is over the specification's %0d", slowest, ROW_CYCLES_LIMIT);
        failed = 1'b1;
      end
    end
    if (test == "throughput") begin
      $display("cycles per result %0.4f", real'(cycles) / real'(longest));
      if (cycles > longest + 64) begin
        $display("lane slower than one result per cycle");
        failed = 1'b1;
      end
      // With outputs always ready and a stripe of even width, a result can wait only for a credit
      for (int lane = 0; lane < LANES; lane++) begin
        if (waits[lane] != 0) begin
          $display("lane %0d: results waited %0d cycles", lane, waits[lane]);
          failed = 1'b1;
        end
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
