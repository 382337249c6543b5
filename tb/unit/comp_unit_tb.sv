// Unit testbench of the compositor: random result streams against a model of the specification.
module comp_unit_tb;

  import bkh_pkg::*;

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

  int reset_cycles;

  always #0.444 clk = ~clk;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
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
    logic [RESULT_BITS-1:0] data;
    logic                   first;
    logic                   last;
    logic                   end_of_sweep;
    logic                   frame;
  } result_t;

  typedef struct packed {
    logic [OUT_BITS-1:0] data;
    logic                last;
  } pixel_t;

  result_t stimulus [LANES][$];
  pixel_t  expected [LANES][$];
  int      sent [LANES];
  int      received [LANES];
  int      waits [LANES];
  int      clamped = 0;
  int      clamp_shown = 0;

  function automatic int over_field(int field, int channel, int coverage);
    longint sum;
    sum = longint'(channel) + (longint'(4096 - coverage) * field + 2048) / 4096;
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
    coverage = (kind == 0) ? $urandom_range(0, 4095) : ((kind == 1) ? 4095 : ((kind == 2) ? $urandom_range(0, 40) : ((kind == 3) ? $urandom_range(0, 8) : $urandom_range(1024, 3072))));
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

  // One frame of one lane: rows of sweeps over a stripe of the given width
  int forced_kind = -1;

  task automatic build_frame(int lane, int width, int rows, int max_sweeps);
    int acc [MAX_STRIPE_WIDTH][4];
    int sweeps;
    int saturating;
    int kind;
    result_t r;
    int f;
    int fields [4];
    int pixel [3];
    int clamped_before;
    bit was_clamped [MAX_STRIPE_WIDTH][3];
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
          stimulus[lane].push_back(r);
          for (int i = 0; i < 4; i++) begin
            f = r.first ? 0 : acc[x][i];
            clamped_before = clamped;
            fields[i] = over_field(f, int'(r.data[12*i +: 12]), int'(r.data[36 +: 12]));
            if (i < 3) begin
              was_clamped[x][i] = (r.first ? 1'b0 : was_clamped[x][i]) | (clamped != clamped_before);
            end
          end
          if (r.last) begin
            for (int c = 0; c < 3; c++) begin
              pixel[c] = final_channel(fields[c], fields[3]);
              if (was_clamped[x][c] && pixel[c] < 1023) begin
                clamp_shown++;
              end
            end
            expected[lane].push_back({10'(y), 10'(pixel[2]), 10'(pixel[1]), 10'(pixel[0]), r.end_of_sweep});
          end else begin
            for (int i = 0; i < 4; i++) begin
              acc[x][i] = fields[i];
            end
          end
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
        if (!res_valid[lane] && stimulus[lane].size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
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

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("sweeps=%d", sweeps_limit)) begin
      sweeps_limit = 16;
    end
    gap_percent = 0;
    stall_percent = 0;
    if (test == "throughput") begin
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
    if (test == "decay" && clamp_shown == 0) begin
      $display("no clamped field reached a pixel below full scale");
      failed = 1'b1;
    end
    if (test == "throughput") begin
      $display("FIGURE lane_cycles_per_result %0.4f", real'(cycles) / real'(longest));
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
