// Unit testbench of the convolver slice against a behavioural model written from the specification.
`timescale 1ns / 1ps
module slice_unit_tb;
  import bkh_pkg::*;

  localparam int POSITIONS_EXTRA = 2 * OVERLAP;

  typedef struct packed {
    logic                   setting;
    logic                   last;
    logic [RECORD_BITS-1:0] data;
  } beat_t;

  typedef struct packed {
    logic                   frame;
    logic                   sweep_end;
    logic                   last;
    logic                   first;
    logic [RESULT_BITS-1:0] data;
  } result_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.444 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic                         st_valid;
  logic                         st_ready;
  logic [RECORD_BITS-1:0]       st_data;
  logic                         st_setting;
  logic                         st_last;
  logic                         res_valid;
  logic                         res_ready;
  logic [RESULT_BITS-1:0]       res_data;
  logic                         res_first;
  logic                         res_last;
  logic                         res_end;
  logic                         res_frame;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  bkh_slice dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_setting (st_setting),
    .st_last    (st_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_last   (res_last),
    .res_end    (res_end),
    .res_frame  (res_frame)
  );

  // STIMULUS AND EXPECTATION
  beat_t   stream[$];
  result_t expected[$];
  int      sent;
  int      checked;
  int      errors;
  int      input_percent;
  int      ready_percent;
  longint  sweep_ends[$];

  // Coverage from a matte, rounded like the color.
  function automatic int coverage(input int matte);
    return (matte * 1023 + 127) / 255;
  endfunction

  function automatic int clamp_radius(input int radius);
    return (radius > WINDOW_ROWS) ? WINDOW_ROWS : radius;
  endfunction

  // Largest half-width inside the disc, or -1 when the row is outside it.
  function automatic int half_width(input int radius, input int dy);
    int h;
    h = -1;
    for (int value = 0; value <= OVERLAP; value++) begin
      if (4 * value * value + 4 * dy * dy <= radius * radius) begin
        h = value;
      end
    end
    return h;
  endfunction

  // One frame: queue its beats and the results the specification gives.
  task automatic add_frame(input int stripe_width, input int height, input int radius[BINS], input int recip[BINS],
                           input logic [RECORD_BITS-1:0] image[]);
    int      positions;
    int      sweep_bins[$];
    int      sum[4];
    int      value;
    int      h;
    int      rows_in;
    logic [BINS-1:0] mask;
    logic [RECORD_BITS-1:0] record;
    beat_t   beat;
    result_t result;

    positions = stripe_width + POSITIONS_EXTRA;

    // settings words
    beat.setting = 1'b1;
    beat.last = 1'b0;
    beat.data = '0;
    beat.data[10:0] = 11'(4 * stripe_width);
    beat.data[21:11] = 11'(height);
    stream.push_back(beat);
    for (int b = 0; b < BINS; b++) begin
      beat.data = '0;
      beat.data[15:0] = 16'(recip[b]);
      beat.data[18:16] = 3'(radius[b]);
      stream.push_back(beat);
    end

    // records
    for (int y = 0; y < height; y++) begin
      for (int j = 0; j < positions; j++) begin
        beat.setting = 1'b0;
        beat.last = j == positions - 1;
        beat.data = image[y * positions + j];
        stream.push_back(beat);
      end
    end

    // results
    for (int y = 0; y < height; y++) begin
      mask = '0;
      for (int dy = -OVERLAP; dy <= OVERLAP; dy++) begin
        rows_in = y + dy;
        if (rows_in >= 0 && rows_in < height) begin
          for (int j = 0; j < positions; j++) begin
            record = image[rows_in * positions + j];
            if (record[37:30] != 0) begin
              mask[record[41:38]] = 1'b1;
            end
          end
        end
      end
      sweep_bins.delete();
      for (int b = BINS - 1; b >= 0; b--) begin
        if (mask[b]) begin
          sweep_bins.push_back(b);
        end
      end
      if (sweep_bins.size() == 0) begin
        sweep_bins.push_back(0);
      end
      foreach (sweep_bins[i]) begin
        for (int x = 0; x < stripe_width; x++) begin
          for (int ch = 0; ch < 4; ch++) begin
            sum[ch] = 0;
          end
          for (int dy = -OVERLAP; dy <= OVERLAP; dy++) begin
            rows_in = y + dy;
            h = half_width(clamp_radius(radius[sweep_bins[i]]), dy);
            if (rows_in >= 0 && rows_in < height && h >= 0) begin
              for (int j = x + OVERLAP - h; j <= x + OVERLAP + h; j++) begin
                record = image[rows_in * positions + j];
                if (int'(record[41:38]) == sweep_bins[i]) begin
                  sum[0] += int'(record[9:0]);
                  sum[1] += int'(record[19:10]);
                  sum[2] += int'(record[29:20]);
                  sum[3] += coverage(int'(record[37:30]));
                end
              end
            end
          end
          for (int ch = 0; ch < 4; ch++) begin
            value = int'((longint'(sum[ch]) * recip[sweep_bins[i]] + 4096) / 8192);
            result.data[ch*12 +: 12] = 12'((value > 4095) ? 4095 : value);
          end
          result.first = i == 0;
          result.last = i == sweep_bins.size() - 1;
          result.sweep_end = x == stripe_width - 1;
          result.frame = y == 0 && i == 0 && x == 0;
          expected.push_back(result);
        end
      end
    end
  endtask

  // A random stripe image: each row draws from a few sweep_bins, some rows are fully transparent.
  task automatic random_frame(input int stripe_width, input int height, input int full_bins);
    logic [RECORD_BITS-1:0] image[];
    int radius[BINS];
    int recip[BINS];
    int positions;
    int row_bins[4];
    int matte;
    int bin;
    int choice;
    logic [RECORD_BITS-1:0] record;

    positions = stripe_width + POSITIONS_EXTRA;
    image = new[height * positions];
    for (int b = 0; b < BINS; b++) begin
      radius[b] = $urandom_range(0, 7);
      choice = $urandom_range(0, 3);
      if (choice == 0) begin
        recip[b] = $urandom_range(0, 65535);
      end else begin
        recip[b] = (32768 + 18) / 37 + $urandom_range(0, 4000);
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int k = 0; k < 4; k++) begin
        row_bins[k] = $urandom_range(0, BINS - 1);
      end
      choice = $urandom_range(0, 9);
      for (int j = 0; j < positions; j++) begin
        if (full_bins != 0) begin
          bin = (j + y) % BINS;
          matte = $urandom_range(1, 255);
        end else begin
          bin = row_bins[$urandom_range(0, 3)];
          matte = $urandom_range(0, 4) == 0 ? 0 : ($urandom_range(0, 3) == 0 ? 255 : $urandom_range(1, 255));
          if (choice == 0) begin
            matte = 0;
          end
        end
        record = '0;
        for (int ch = 0; ch < 3; ch++) begin
          record[ch*10 +: 10] = 10'(($urandom_range(0, 1023) * matte + 127) / 255);
        end
        record[37:30] = 8'(matte);
        record[41:38] = 4'(bin);
        image[y * positions + j] = record;
      end
    end
    add_frame(stripe_width, height, radius, recip, image);
  endtask

  // DRIVER
  always @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_data <= '0;
      st_setting <= 1'b0;
      st_last <= 1'b0;
    end else begin
      if (st_valid && st_ready) begin
        sent = sent + 1;
      end
      if (!(st_valid && !st_ready)) begin
        if (sent < stream.size() && $urandom_range(0, 99) < input_percent) begin
          st_valid <= 1'b1;
          st_data <= stream[sent].data;
          st_setting <= stream[sent].setting;
          st_last <= stream[sent].last;
        end else begin
          st_valid <= 1'b0;
        end
      end
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= $urandom_range(0, 99) < ready_percent;
      if (res_valid && res_ready) begin
        if (checked >= expected.size()) begin
          $display("ERROR unexpected result %h", res_data);
          errors++;
        end else if ({res_frame, res_end, res_last, res_first, res_data} !== expected[checked]) begin
          if (errors < 10) begin
            $display("ERROR result %0d: got data %h first %b last %b end %b frame %b, expected data %h first %b last %b end %b frame %b",
                     checked, res_data, res_first, res_last, res_end, res_frame, expected[checked].data,
                     expected[checked].first, expected[checked].last, expected[checked].sweep_end, expected[checked].frame);
          end
          errors++;
        end
        if (res_end) begin
          sweep_ends.push_back(cycle);
        end
        checked++;
      end
    end
  end

  // QUEUE BOUNDS
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_input.count > 2'd3 || (dut.u_input.count == 2'd3 && dut.u_input.port_valid && !dut.u_input.pop)) begin
        $display("ERROR input queue overflow");
        errors++;
      end
      if (dut.u_result.count == 6 && dut.u_result.result_valid && !dut.u_result.pop) begin
        $display("ERROR result queue overflow");
        errors++;
      end
    end
  end

  // PHASES
  task automatic restart();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    stream.delete();
    expected.delete();
    sweep_ends.delete();
    sent = 0;
    checked = 0;
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic run(input string name, input longint limit);
    longint begin_cycle;
    begin_cycle = cycle;
    while (checked < expected.size() && cycle - begin_cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (checked != expected.size()) begin
      $display("ERROR %s: %0d of %0d results after %0d cycles", name, checked, expected.size(), cycle - begin_cycle);
      errors++;
    end else begin
      $display("%s: %0d results checked in %0d cycles", name, checked, cycle - begin_cycle);
    end
  endtask

  localparam int SIZES[6] = '{2, 3, 5, 8, 17, 64};
  localparam int HEIGHTS[8] = '{1, 2, 3, 4, 5, 7, 9, 12};

  initial begin
    longint gap;
    longint gap_min;
    longint gap_max;
    int frames;

    errors = 0;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 24;
    end

    // reset in mid-traffic, then random frames under back-pressure
    input_percent = 80;
    ready_percent = 60;
    restart();
    random_frame(17, 6, 0);
    repeat (700) @(posedge clk);
    restart();
    for (int f = 0; f < frames; f++) begin
      random_frame(SIZES[$urandom_range(0, 5)], HEIGHTS[$urandom_range(0, 7)], 0);
    end
    run("random", 2000000);

    // full frames with every bin present and the link always ready
    input_percent = 100;
    ready_percent = 100;
    restart();
    random_frame(MAX_STRIPE_WIDTH, 6, 1);
    random_frame(MAX_STRIPE_WIDTH, 5, 1);
    run("throughput", 2000000);
    gap_min = 1 << 30;
    gap_max = 0;
    // skip the first sweep, which waits for the first rows to arrive
    for (int i = 2; i < sweep_ends.size(); i++) begin
      gap = sweep_ends[i] - sweep_ends[i-1];
      gap_min = (gap < gap_min) ? gap : gap_min;
      gap_max = (gap > gap_max) ? gap : gap_max;
    end
    $display("throughput: %0d sweeps, cycles per sweep %0d to %0d, expected %0d, row of 16 sweeps %0d cycles",
             sweep_ends.size(), gap_min, gap_max, MAX_STRIPE_WIDTH + POSITIONS_EXTRA, 16 * gap_max);
    if (gap_min != MAX_STRIPE_WIDTH + POSITIONS_EXTRA || gap_max != MAX_STRIPE_WIDTH + POSITIONS_EXTRA) begin
      $display("ERROR sweeps are not back to back");
      errors++;
    end

    if (errors == 0) begin
      $display("SLICE UNIT PASS");
    end else begin
      $display("SLICE UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
