// The first frame gives the throughput figure: 1,024 columns, every window with all 16 bins. In the second each row
// holds one bin, so a window holds up to seven and the rows in the slots outside it hold others. Outputs are always
// ready and the source never pauses, so from the third row of a frame on a row ends one sweep per bin in its window
// after the row before, and the specification's 4,192 cycles bound every row of the first frame.
task automatic test_workload();
  bkh_settings settings;
  bkh_settings rotating;
  real slowest;
  power_up(10, 5);
  settings = usual_settings(1024, 12);
  for (int b = 0; b < BINS; b++) begin
    settings.radius[b] = 1 + b % 7;
    settings.reciprocal[b] = usual_reciprocal(settings.radius[b]);
  end
  apply(settings);
  all_ready(READY_ALWAYS);
  queue_frame(PATTERN_ALL_BINS);
  wait_pixels(2000);
  rotating = settings.copy();
  rotating.height = 20;
  apply(rotating);
  queue_frame(PATTERN_BIN_PER_ROW);
  drain(200000);

  // mean over the steady rows of the first frame
  slowest = 0.0;
  for (int s = 0; s < STRIPES; s++) begin
    real mean;
    if (row_end_cycle[s].size() != settings.height + rotating.height) begin
      fail($sformatf("stream %0d ended %0d rows, expected %0d", s, row_end_cycle[s].size(), settings.height + rotating.height));
      continue;
    end
    mean = real'(row_end_cycle[s][settings.height - 1] - row_end_cycle[s][2]) / real'(settings.height - 3);
    $display("stream %0d: %0.1f cycles per row", s, mean);
    if (mean > slowest) begin
      slowest = mean;
    end
  end
  $display("FIGURE row_cycles %0.1f", slowest);
  if (slowest > ROW_CYCLES_LIMIT) begin
    fail($sformatf("row_cycles %0.1f is over the specification's %0d", slowest, ROW_CYCLES_LIMIT));
  end

  // every steady row, against the sweeps its window needs
  for (int s = 0; s < STRIPES; s++) begin
    int longest;
    longest = 0;
    for (int index = 1; index < row_end_cycle[s].size() && index < row_sweeps[s].size(); index++) begin
      longint cycles;
      int limit;
      if (row_number[s][index] < 2) begin
        continue;
      end
      cycles = row_end_cycle[s][index] - row_end_cycle[s][index - 1];
      limit = row_sweeps[s][index] * row_sweep_cycles[s][index];
      if (cycles > limit) begin
        fail($sformatf("stream %0d row %0d of its frame took %0d cycles, %0d sweeps of %0d cycles allow %0d", s,
          row_number[s][index], cycles, row_sweeps[s][index], row_sweep_cycles[s][index], limit));
      end
      if (cycles > longest) begin
        longest = int'(cycles);
      end
    end
    $display("stream %0d: longest steady row %0d cycles", s, longest);
  end
endtask

task automatic test_random();
  power_up(12, 6);
  source_gap_percent = 20;
  all_ready(READY_RANDOM);
  ready_percent = 75;
  for (int frame = 0; frame < 20; frame++) begin
    int width;
    int pattern;
    case (frame)
      0: width = 8;
      1: width = 1024;
      default: width = random_width(frame % 4 == 0 ? 1024 : 256);
    endcase
    apply(random_settings(width, frame == 1 ? 2 : height_for(width, 24000)));
    pattern = random_below(4) == 0 ? PATTERN_SUBJECT : PATTERN_RANDOM;
    queue_frame(pattern);
    if (random_below(2) == 0) begin
      wait_pixels(longint'(pending.width) * pending.height / 2);
    end else begin
      drain(400000);
    end
  end
  drain(400000);
endtask

task automatic test_stalls();
  bkh_settings settings;
  power_up(10, 5);
  settings = random_settings(128, 24);
  apply(settings);

  // one stream held for long, in turn
  for (int s = 0; s < STRIPES; s++) begin
    all_ready(READY_ALWAYS);
    ready_mode[s] = READY_HELD;
    queue_frame(PATTERN_RANDOM);
    repeat (6000 + random_below(4000)) @(posedge core_clk);
    ready_mode[s] = READY_ALWAYS;
    drain(100000);
  end

  // random ready everywhere, and a slow source
  all_ready(READY_RANDOM);
  ready_percent = 30;
  source_gap_percent = 60;
  queue_frame(PATTERN_SUBJECT);
  queue_frame(PATTERN_RANDOM);
  drain(200000);

  // long random stalls on every stream
  ready_percent = 75;
  source_gap_percent = 10;
  all_ready(READY_LONG);
  for (int s = 0; s < STRIPES; s++) begin
    stall_left[s] = 2000 * s + random_below(3000);
  end
  apply(random_settings(96, 20));
  queue_frame(PATTERN_RANDOM);
  queue_frame(PATTERN_RANDOM);
  drain(300000);

  // input held for long in mid-frame
  all_ready(READY_ALWAYS);
  source_gap_percent = 0;
  queue_frame(PATTERN_RANDOM);
  wait_pixels(700);
  source_hold = 1'b1;
  repeat (5000) @(posedge core_clk);
  source_hold = 1'b0;
  drain(200000);
endtask

task automatic test_commit();
  bkh_settings first;
  bkh_settings second;
  bkh_settings third;
  bkh_settings fourth;
  power_up(10, 5);
  all_ready(READY_ALWAYS);

  // register map: reset values, clamping, unused bits, refused addresses
  expect_register(ADDR_CONTROL, 32'd0, "CONTROL after reset");
  expect_register(ADDR_STATUS, 32'd0, "STATUS after reset");
  expect_register(ADDR_WIDTH, 32'd8, "WIDTH after reset");
  expect_register(ADDR_HEIGHT, 32'd1, "HEIGHT after reset");
  expect_register(ADDR_THRESHOLD + 12'd56, 32'd0, "THRESHOLD[14] after reset");
  expect_register(ADDR_RADIUS + 12'd60, 32'd0, "RADIUS[15] after reset");
  expect_register(ADDR_RECIPROCAL, 32'd0, "RECIPROCAL[0] after reset");
  apb_write(ADDR_WIDTH, 32'd1023);
  expect_register(ADDR_WIDTH, 32'd1020, "WIDTH rounded down");
  apb_write(ADDR_WIDTH, 32'd3);
  expect_register(ADDR_WIDTH, 32'd8, "WIDTH clamped up");
  apb_write(ADDR_WIDTH, 32'hFFFF_F7FF);
  expect_register(ADDR_WIDTH, 32'd1024, "WIDTH clamped down");
  apb_write(ADDR_HEIGHT, 32'd0);
  expect_register(ADDR_HEIGHT, 32'd1, "HEIGHT clamped up");
  apb_write(ADDR_HEIGHT, 32'h0000_07FF);
  expect_register(ADDR_HEIGHT, 32'd1024, "HEIGHT clamped down");
  apb_write(ADDR_THRESHOLD + 12'd8, 32'hFFFF_FFFF);
  expect_register(ADDR_THRESHOLD + 12'd8, 32'h3FF, "THRESHOLD[2] unused bits");
  apb_write(ADDR_RADIUS + 12'd12, 32'hFFFF_FFFF);
  expect_register(ADDR_RADIUS + 12'd12, 32'h7, "RADIUS[3] unused bits");
  apb_write(ADDR_RECIPROCAL + 12'd20, 32'hFFFF_FFFF);
  expect_register(ADDR_RECIPROCAL + 12'd20, 32'hFFFF, "RECIPROCAL[5] unused bits");
  apb_refused(1'b0, 12'h07C);
  apb_refused(1'b1, 12'h07C);
  apb_refused(1'b0, 12'h100);
  apb_refused(1'b1, 12'h010);
  apb_refused(1'b0, ADDR_WIDTH + 12'd2);
  apb_refused(1'b1, ADDR_RADIUS + 12'd1);
  expect_register(ADDR_RADIUS, 32'd0, "RADIUS[0] after a refused write");
  expect_register(ADDR_HEIGHT, 32'd1024, "HEIGHT after refused accesses");

  // radii, reciprocals and WIDTH change while a frame streams
  first = random_settings(64, 8);
  apply(first);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(100);
  second = random_settings(200, 6);
  apply(second);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(300);
  third = second.copy();
  for (int b = 0; b < BINS; b++) begin
    third.radius[b] = 7 - second.radius[b];
    third.reciprocal[b] = usual_reciprocal(third.radius[b]) + random_below(64);
  end
  apply(third);
  queue_frame(PATTERN_RANDOM);

  // settings written without a commit change nothing
  fourth = random_settings(32, 5);
  write_settings(fourth);
  queue_frame(PATTERN_RANDOM);
  drain(200000);

  // two commits in a row before a frame
  apply(random_settings(48, 4));
  apply(random_settings(16, 9));
  queue_frame(PATTERN_RANDOM);
  drain(100000);

  // a commit with no frame following, then a frame after a long idle
  apply(random_settings(40, 3));
  repeat (3000) @(posedge core_clk);
  queue_frame(PATTERN_SUBJECT);
  drain(100000);

  // a second commit and a shadow write issued while a commit runs both wait for it; the write lands afterwards
  first = random_settings(24, 4);
  write_settings(first);
  start_commit();
  set_possible = 1'b1;
  apb_write(ADDR_CONTROL, 32'(1) << COMMIT_BIT);
  apb_write(ADDR_CONTROL, 32'(1) << COMMIT_BIT);
  apb_write(ADDR_RADIUS + 12'd12, 32'(7 - first.radius[3]));
  expect_status(3'b111, 3'b001, "after a shadow write that waited for two commits");
  pending = first.copy();
  shadow = first.copy();
  shadow.radius[3] = 7 - first.radius[3];
  committed_flag = 1'b0;
  commit_busy = 1'b0;
  expect_register(ADDR_RADIUS + 12'd12, 32'(shadow.radius[3]), "RADIUS[3] written during a commit");
  queue_frame(PATTERN_ALL_BINS);
  drain(100000);

  // the shadow write cleared the committed flag, so a core reset leaves the core without a set until a commit
  core_reset(10);
  pending = shadow.copy();
  queue_frame(PATTERN_ALL_BINS);
  check_no_set(800);
  commit();
  drain(100000);

  // back-to-back frames where only the reciprocals change, ending with a wide radius
  first = usual_settings(32, 3);
  for (int b = 0; b < BINS; b++) begin
    first.radius[b] = 7;
    first.reciprocal[b] = usual_reciprocal(7);
  end
  apply(first);
  queue_frame(PATTERN_ALL_BINS);
  wait_pixels(10);
  second = first.copy();
  for (int b = 0; b < BINS; b++) begin
    second.radius[b] = 0;
    second.reciprocal[b] = 32768;
  end
  apply(second);
  queue_frame(PATTERN_ALL_BINS);
  wait_pixels(10);
  third = first.copy();
  for (int b = 0; b < BINS; b++) begin
    third.reciprocal[b] = 300 + random_below(3000);
  end
  apply(third);
  queue_frame(PATTERN_ALL_BINS);
  drain(100000);
endtask

task automatic test_edges();
  bkh_settings settings;
  power_up(10, 5);
  all_ready(READY_ALWAYS);

  // white at mattes 43 to 63, sharp and blurred, and with saturating reciprocals
  settings = usual_settings(64, 4);
  for (int b = 0; b < BINS; b++) begin
    settings.radius[b] = 0;
    settings.reciprocal[b] = usual_reciprocal(0);
  end
  apply(settings);
  queue_frame(PATTERN_WHITE);
  settings = settings.copy();
  for (int b = 0; b < BINS; b++) begin
    settings.radius[b] = b % 8;
    settings.reciprocal[b] = b < 8 ? usual_reciprocal(b % 8) : 65535;
  end
  apply(settings);
  queue_frame(PATTERN_WHITE);
  queue_frame(PATTERN_OPAQUE_OVER);
  drain(100000);

  // flat wall behind a subject, near sharp and far blurred
  settings = usual_settings(40, 8);
  for (int b = 0; b < BINS; b++) begin
    settings.radius[b] = b < 4 ? 0 : 7;
    settings.reciprocal[b] = usual_reciprocal(settings.radius[b]);
  end
  apply(settings);
  queue_frame(PATTERN_WALL);
  queue_frame(PATTERN_SUBJECT);
  queue_frame(PATTERN_CORNERS);
  queue_frame(PATTERN_EMPTY);
  drain(100000);

  // odd stripe widths
  for (int index = 0; index < 4; index++) begin
    int widths [4] = '{12, 20, 36, 1020};
    apply(random_settings(widths[index], widths[index] > 500 ? 2 : 5));
    queue_frame(PATTERN_RANDOM);
    queue_frame(PATTERN_CORNERS);
  end
  drain(100000);
endtask

task automatic test_narrow();
  power_up(10, 5);
  scramble_marks = 1'b1;
  source_gap_percent = 40;
  all_ready(READY_RANDOM);
  ready_percent = 50;
  for (int height = 1; height <= 9; height++) begin
    apply(random_settings(8, height));
    queue_frame(PATTERN_RANDOM);
    queue_frame(PATTERN_CORNERS);
  end
  drain(100000);

  // gaps on the output streams alone, then none at all
  source_gap_percent = 0;
  for (int index = 0; index < 6; index++) begin
    int widths [6] = '{8, 12, 20, 28, 8, 12};
    ready_percent = index < 4 ? 35 + 10 * index : 100;
    apply(random_settings(widths[index], 4 + index));
    queue_frame(PATTERN_RANDOM);
    queue_frame(PATTERN_RANDOM);
    drain(100000);
  end
endtask

// RESETS
// The APB reset falls in a given APB cycle of the commit write: -1 in its setup phase, 0 in the first cycle of its
// access phase, 1 in the cycle in which pready rises, and later ones after it. Before pready rises the sets stay
// as they were, once a read of STATUS has shown the commit's end the new set applies, and in between either may.
task automatic interrupted_commit(int delay, bkh_settings earlier, bkh_settings later);
  bit done;
  logic [31:0] status;
  int resets;
  string outcome;
  write_settings(later);
  start_commit();
  set_possible = 1'b1;
  resets = apb_resets;
  fork
    begin
      apb_write(ADDR_CONTROL, 32'(1) << COMMIT_BIT);
      if (apb_resets == resets) begin
        commit_end(done, 1'b1);
      end
    end
    begin
      if (delay < 0) begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr == ADDR_CONTROL);
      end else begin
        do begin
          @(posedge apb_clk);
        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0 && apb_paddr == ADDR_CONTROL));
        repeat (delay) @(posedge apb_clk);
      end
      apb_reset(4);
    end
  join
  commit_busy = 1'b0;
  if (!reset_after_write) begin
    pending = earlier.copy();
    alternate_valid = 1'b0;
    outcome = "before pready rose for the write, so the earlier set applies";
  end else if (reset_after_end) begin
    pending = later.copy();
    alternate_valid = 1'b0;
    outcome = "after the commit's end, so the new set applies";
  end else begin
    choice_id++;
    choice_main[choice_id] = 1'b1;
    choice_other[choice_id] = 1'b1;
    pending = earlier.copy();
    alternate = later.copy();
    alternate_valid = 1'b1;
    outcome = "while the commit ran, so either set may apply";
  end

  // first access after the reset ends
  apb_read(ADDR_STATUS, status);
  check_status(status, 3'b110, 3'b000, "first read after an APB reset during a commit");
  queue_frame(PATTERN_RANDOM);
  drain(50000);
  if (alternate_valid) begin
    if (!choice_main[choice_id]) begin
      pending = later.copy();
    end
    outcome = {outcome, choice_main[choice_id] ? ": the earlier" : ": the new"};
    alternate_valid = 1'b0;
  end
  $display("APB reset in cycle %0d of the commit write: %s", delay, outcome);
  expect_status(3'b111, 3'b001, "after an APB reset during a commit and a frame");
endtask

task automatic test_resets();
  bkh_settings first;
  bkh_settings second;
  bkh_settings unsent;
  logic [31:0] value;
  power_up(10, 5);
  all_ready(READY_ALWAYS);

  // no pixel is taken before the first commit
  first = usual_settings(64, 8);
  pending = first.copy();
  queue_frame(PATTERN_RANDOM);
  check_no_set(400);
  apply(first);
  drain(100000);

  // core reset alone in mid-frame, a pixel offered in the first cycle after it, frames after it with no new commit
  source_gap_percent = 10;
  queue_frame(PATTERN_RANDOM);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(600);
  core_reset(20);
  apb_read(ADDR_STATUS, value);
  drain(100000);
  queue_frame(PATTERN_SUBJECT);
  drain(100000);

  // APB reset alone in mid-frame, then an access in its first cycle after it
  queue_frame(PATTERN_RANDOM);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(300);
  apb_reset(6);
  expect_register(ADDR_WIDTH, 32'd8, "WIDTH read in the first cycle after an APB reset");
  apb_write(ADDR_WIDTH, 32'd72);
  shadow.width = 72;
  expect_register(ADDR_WIDTH, 32'd72, "WIDTH after an APB reset");
  expect_status(3'b111, 3'b001, "after an APB reset alone, with the core holding its set");
  drain(100000);

  // settings written but not committed are not copied after a core reset
  second = random_settings(32, 6);
  write_settings(second);
  core_reset(12);
  source_hold = 1'b1;
  repeat (50) @(posedge core_clk);
  pending = second.copy();
  source_hold = 1'b0;
  queue_frame(PATTERN_RANDOM);
  check_no_set(600);
  commit();
  drain(100000);

  // core reset just after a commit is acknowledged
  second = random_settings(48, 5);
  apply(second);
  core_reset(10);
  queue_frame(PATTERN_RANDOM);
  drain(100000);

  // a long core reset with the committed flag set: CONFIGURED falls, the APB side starts the copy by itself, which
  // runs until the core leaves reset, and CONFIGURED rises with the copy
  fork
    core_reset(200);
    begin
      // This read takes STATUS in the fifth APB edge after the fall, three cycles after the reset reached the core.
      @(negedge core_rst_n);
      repeat (2) @(posedge apb_clk);
      expect_status(3'b101, 3'b100, "three APB cycles after a core reset reached the core");
      repeat (10) @(posedge apb_clk);
      expect_status(3'b111, 3'b110, "during a long core reset with the committed flag set");
    end
  join
  wait_status_idle("after the automatic copy that follows a core reset");
  queue_frame(PATTERN_RANDOM);
  drain(100000);

  // core reset during a long output stall
  all_ready(READY_ALWAYS);
  ready_mode[1] = READY_HELD;
  queue_frame(PATTERN_RANDOM);
  queue_frame(PATTERN_RANDOM);
  repeat (4000) @(posedge core_clk);
  core_reset(15);
  ready_mode[1] = READY_ALWAYS;
  queue_frame(PATTERN_RANDOM);
  drain(100000);

  // reads during a long core reset, and a commit that waits for the core to leave it
  second = random_settings(40, 4);
  write_settings(second);
  fork
    core_reset(300);
    begin
      repeat (20) @(posedge core_clk);
      expect_register(ADDR_WIDTH, 32'd40, "WIDTH read during a core reset");
      expect_register(ADDR_RADIUS + 12'd28, 32'(second.radius[7]), "RADIUS[7] read during a core reset");
      expect_status(3'b111, 3'b000, "during a long core reset with no committed set");
      commit();
    end
  join
  queue_frame(PATTERN_RANDOM);
  drain(100000);

  // APB reset in each cycle of the commit handshake
  first = random_settings(16, 3);
  for (int b = 0; b < BINS; b++) begin
    first.radius[b] = 0;
  end
  apply(first);
  for (int delay = -1; delay < 17; delay++) begin
    second = first.copy();
    for (int b = 0; b < BINS; b++) begin
      second.radius[b] = 7;
      second.threshold[b % THRESHOLDS] = random_below(1024);
    end
    interrupted_commit(delay, first, second);
    first = random_settings(16, 3);
    for (int b = 0; b < BINS; b++) begin
      first.radius[b] = 0;
    end
    apply(first);
  end

  // An APB reset clears the committed flag, so a later core reset leaves the core without a set until software
  // commits, and the set it then commits holds the reset values.
  apb_reset(4);
  core_reset(8);
  repeat (20) @(posedge apb_clk);
  expect_status(3'b111, 3'b000, "after an APB reset and then a core reset");
  pending = shadow.copy();
  queue_frame(PATTERN_RANDOM);
  check_no_set(600);
  commit();
  queue_frame(PATTERN_SUBJECT);
  drain(50000);
endtask

task automatic test_reset_min();
  bkh_settings settings;
  power_up(8, 4);
  all_ready(READY_RANDOM);
  ready_percent = 80;
  source_gap_percent = 10;
  settings = random_settings(32, 6);
  apply(settings);
  queue_frame(PATTERN_RANDOM);
  queue_frame(PATTERN_RANDOM);

  // each alone, then both, at the minimum lengths
  wait_pixels(250);
  core_reset(8);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(100);
  apb_reset(4);
  drain(100000);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(150);
  source_hold = 1'b1;
  fork
    core_reset(8);
    apb_reset(4);
  join
  set_possible = 1'b0;
  expect_status(3'b111, 3'b000, "after core and APB resets together");
  source_hold = 1'b0;
  settings = random_settings(24, 5);
  pending = settings.copy();
  queue_frame(PATTERN_RANDOM);
  check_no_set(700);
  apply(settings);
  drain(100000);

  // a core reset at the minimum length in each core cycle of a commit handshake
  for (int delay = 0; delay < 60; delay += 3) begin
    bit done;
    settings = settings.copy();
    settings.radius[delay % BINS] = random_below(8);
    settings.reciprocal[(delay + 5) % BINS] = random_below(65536);
    write_settings(settings);
    start_commit();
    fork
      begin
        apb_write(ADDR_CONTROL, 32'(1) << COMMIT_BIT);
        commit_end(done, 1'b1);
      end
      begin
        while (!(apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr == ADDR_CONTROL)) begin
          @(posedge core_clk);
        end
        repeat (delay) @(posedge core_clk);
        core_reset(8);
      end
    join
    // The shadow set stays committed, so the APB side gives it to the core again by itself.
    committed_flag = 1'b1;
    set_possible = 1'b1;
    pending = settings.copy();
    commit_busy = 1'b0;
    queue_frame(PATTERN_RANDOM);
    drain(50000);
  end
endtask

// KNOWN CONTROL OUTPUTS
// Meant for a four-state simulation, where every flop starts unknown. Resets at their minimum length, an idle time,
// a commit and narrow frames with random ready, then each reset alone in mid-frame. The checks run in every edge
// once the power-up resets have ended.
task automatic test_xcheck();
  power_up(8, 4);
  all_ready(READY_RANDOM);
  ready_percent = 60;
  source_gap_percent = 20;
  repeat (200) @(posedge core_clk);
  apply(random_settings(8, 4));
  queue_frame(PATTERN_RANDOM);
  queue_frame(PATTERN_CORNERS);
  drain(20000);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(12);
  core_reset(8);
  queue_frame(PATTERN_RANDOM);
  wait_pixels(12);
  apb_reset(4);
  drain(20000);
endtask

// CASES WRITTEN BY THE REFERENCE MODEL
task automatic test_cases();
  string names [9] = '{"narrow_8x1", "edges_16x8", "white_matte50", "opaque_over", "random_32x12", "all_bins_64x8",
    "black_over_white", "opaque_edges", "partial_over"};
  power_up(10, 5);
  all_ready(READY_RANDOM);
  ready_percent = 85;
  source_gap_percent = 15;
  foreach (names[index]) begin
    bkh_settings settings;
    int frames;
    int stripe_words;
    $readmemh({"tests/cases/", names[index], "/config.hex"}, file_config);
    $readmemh({"tests/cases/", names[index], "/pixels.hex"}, file_pixel_memory);
    frames = int'(file_config[0]);
    settings = new();
    settings.width = int'(file_config[1]);
    settings.height = int'(file_config[2]);
    for (int i = 0; i < THRESHOLDS; i++) begin
      settings.threshold[i] = int'(file_config[3 + i]);
    end
    for (int b = 0; b < BINS; b++) begin
      settings.radius[b] = int'(file_config[18 + b]);
      settings.reciprocal[b] = int'(file_config[34 + b]);
    end
    $display("case %s: %0d frames of %0d x %0d", names[index], frames, settings.width, settings.height);
    for (int i = 0; i < frames * settings.width * settings.height; i++) begin
      file_pixel.push_back(file_pixel_memory[i]);
    end
    stripe_words = frames * settings.height * settings.width / STRIPES;
    for (int s = 0; s < STRIPES; s++) begin
      $readmemh({"tests/cases/", names[index], opaque_exact ? "/b1" : "", "/out", $sformatf("%0d", s), ".hex"}, file_word_memory);
      for (int i = 0; i < stripe_words; i++) begin
        file_word[s].push_back(file_word_memory[i]);
      end
    end
    apply(settings);
    for (int frame = 0; frame < frames; frame++) begin
      queue_frame(PATTERN_FILE);
    end
    drain(100000);
  end
endtask

// OPAQUE LAYERS
// The opaque near layers use radius 0, because a larger disc is clipped at the frame edges and its coverage there
// stays below 4,091. Frames of 64, 44 (odd stripes) and 1,024 columns, then partly covered discs that a reciprocal
// above the usual brings to 4,091 or more.
task automatic test_opaque();
  bkh_settings settings;
  int widths [3] = '{64, 44, 1024};
  int heights [3] = '{12, 9, 4};
  int partial_radii [3] = '{2, 5, 7};
  power_up(10, 5);
  all_ready(READY_RANDOM);
  ready_percent = 85;
  source_gap_percent = 10;
  for (int index = 0; index < 3; index++) begin
    settings = usual_settings(widths[index], heights[index]);
    for (int i = 0; i < THRESHOLDS; i++) begin
      settings.threshold[i] = i == 0 ? 512 : 1023;
    end
    for (int b = 0; b < BINS; b++) begin
      settings.radius[b] = b == 0 ? 0 : 7;
      settings.reciprocal[b] = usual_reciprocal(settings.radius[b]);
    end
    apply(settings);
    if (index < 2) begin
      queue_frame(PATTERN_BLACK_DOTS);
    end
    queue_frame(PATTERN_OPAQUE_EDGES);
    drain(100000);
  end

  settings = usual_settings(64, 8);
  for (int i = 0; i < THRESHOLDS; i++) begin
    settings.threshold[i] = i == 0 ? 300 : i == 1 ? 600 : 1023;
  end
  for (int b = 0; b < BINS; b++) begin
    settings.radius[b] = b < 3 ? partial_radii[b] : 0;
    settings.reciprocal[b] = usual_reciprocal(settings.radius[b]) + (b == 1 ? 120 : 0);
  end
  apply(settings);
  queue_frame(PATTERN_PARTIAL);
  queue_frame(PATTERN_PARTIAL);
  drain(100000);

  $display("%0d opaque pixels checked against the specification's values", exact_checked);
  if (exact_checked == 0) begin
    fail("no opaque pixel was checked");
  end
endtask
