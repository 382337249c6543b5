// Unit test of the top: registers, commit, resets, stripe links and output buffers against the specification.
`timescale 1ps / 1ps

module top_unit_tb;
  import bkh_pkg::*;
  import top_unit_pkg::*;

  localparam int CORE_PERIOD = 888;
  localparam int APB_PERIOD = 5000;

  // SETTINGS SET
  class Settings;
    int width;
    int height;
    int threshold [THRESHOLDS];
    int radius [BINS];
    int reciprocal [BINS];

    function void randomize_set(int w, int h);
      width = w;
      height = h;
      for (int i = 0; i < THRESHOLDS; i++) begin
        threshold[i] = $urandom_range(1023);
      end
      for (int b = 0; b < BINS; b++) begin
        radius[b] = $urandom_range(7);
        reciprocal[b] = $urandom_range(65535);
      end
    endfunction

    function entry_t word(int index);
      logic [RECORD_BITS-1:0] data;
      data = '0;
      if (index == 0) begin
        data[10:0] = SIZE_BITS'(width);
        data[21:11] = SIZE_BITS'(height);
      end else begin
        data[15:0] = RECIP_BITS'(reciprocal[index - 1]);
        data[18:16] = RADIUS_BITS'(radius[index - 1]);
      end
      return {1'b1, 1'b0, data};
    endfunction

    function logic [RECORD_BITS-1:0] record(logic [47:0] pixel);
      int bin;
      int matte;
      logic [RECORD_BITS-1:0] data;
      bin = 0;
      for (int i = 0; i < THRESHOLDS; i++) begin
        if (int'(pixel[39:30]) >= threshold[i]) begin
          bin++;
        end
      end
      matte = int'(pixel[47:40]);
      data[9:0] = PIXEL_BITS'((int'(pixel[9:0]) * matte + 127) / 255);
      data[19:10] = PIXEL_BITS'((int'(pixel[19:10]) * matte + 127) / 255);
      data[29:20] = PIXEL_BITS'((int'(pixel[29:20]) * matte + 127) / 255);
      data[37:30] = MATTE_BITS'(matte);
      data[41:38] = BIN_BITS'(bin);
      return data;
    endfunction
  endclass

  // DUT PORTS
  logic                   core_clk;
  logic                   apb_clk;
  logic                   core_rst_n;
  logic                   apb_rst_n;
  logic [47:0]            s_pix_tdata;
  logic                   s_pix_tvalid;
  logic                   s_pix_tlast;
  logic                   s_pix_tuser;
  logic                   s_pix_tready;
  logic [3:0][OUT_BITS-1:0] m_tdata;
  logic [3:0]             m_tvalid;
  logic [3:0]             m_tlast;
  logic [3:0]             m_tready;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors;
  int out_ready_percent;
  int pixel_gap_percent;
  int delivered [4];

  bkh_top u_dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tready  (s_pix_tready),
    .m_out0_tdata  (m_tdata[0]),
    .m_out0_tvalid (m_tvalid[0]),
    .m_out0_tlast  (m_tlast[0]),
    .m_out0_tready (m_tready[0]),
    .m_out1_tdata  (m_tdata[1]),
    .m_out1_tvalid (m_tvalid[1]),
    .m_out1_tlast  (m_tlast[1]),
    .m_out1_tready (m_tready[1]),
    .m_out2_tdata  (m_tdata[2]),
    .m_out2_tvalid (m_tvalid[2]),
    .m_out2_tlast  (m_tlast[2]),
    .m_out2_tready (m_tready[2]),
    .m_out3_tdata  (m_tdata[3]),
    .m_out3_tvalid (m_tvalid[3]),
    .m_out3_tlast  (m_tlast[3]),
    .m_out3_tready (m_tready[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // The confirmation window is shorter than one APB cycle at 200 MHz, so an APB reset can
  // only fall inside it with a faster APB clock, which one test uses.
  int apb_half = APB_PERIOD / 2;

  initial begin
    apb_clk = 1'b0;
    #1234;
    forever #(apb_half) apb_clk = ~apb_clk;
  end

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // A copy that the confirmation throws away
  int discarded = 0;

  always @(posedge core_clk) begin
    if (u_dut.u_commit.confirming && !u_dut.u_commit.request_seen) begin
      discarded++;
    end
  end

  // OUTPUT STREAM CHECK
  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (m_tvalid[s] && m_tready[s]) begin
        if (sent[s].size() == 0) begin
          fail($sformatf("output %0d delivered a pixel that was never sent", s));
        end else if ({m_tlast[s], m_tdata[s]} != sent[s].pop_front()) begin
          fail($sformatf("output %0d delivered the wrong pixel", s));
        end
        delivered[s]++;
      end
      m_tready[s] <= ($urandom_range(99) < out_ready_percent);
    end
  end

  // PORTS IN RESET
  // Values from before each edge: no port may offer a handshake while the core logic is in reset.
  always @(posedge core_clk) begin
    if (!u_dut.core_reset_n && (s_pix_tready || m_tvalid != '0)) begin
      fail("s_pix_tready or m_out_tvalid high while the core logic is in reset");
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error, output int waits);
    @(posedge apb_clk);
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge apb_clk);
    #100;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready) begin
        break;
      end
      waits++;
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused_value;
    bit error;
    int waits;
    apb_access(1'b1, address, value, unused_value, error, waits);
    if (error) begin
      fail($sformatf("write to %03h gave an error", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'h0, value, error, waits);
    if (error) begin
      fail($sformatf("read of %03h gave an error", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== want) begin
      fail($sformatf("read of %03h gave %0h, want %0h", address, value, want));
    end
  endtask

  task automatic write_set(Settings set);
    apb_write(ADDR_WIDTH, set.width);
    apb_write(ADDR_HEIGHT, set.height);
    for (int i = 0; i < THRESHOLDS; i++) begin
      apb_write(ADDR_THRESHOLD + 12'(4 * i), set.threshold[i]);
    end
    for (int b = 0; b < BINS; b++) begin
      apb_write(ADDR_RADIUS + 12'(4 * b), set.radius[b]);
      apb_write(ADDR_RECIPROCAL + 12'(4 * b), set.reciprocal[b]);
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("commit never finished");
        return;
      end
    end while (status[1] || !status[0]);
  endtask

  task automatic commit_set(Settings set);
    write_set(set);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_commit_done();
  endtask

  // PIXEL SOURCE
  task automatic send_pixels(input logic [47:0] pixels [$]);
    @(posedge core_clk);
    #100;
    foreach (pixels[n]) begin
      s_pix_tvalid = 1'b0;
      while ($urandom_range(99) < pixel_gap_percent) begin
        @(posedge core_clk);
        #100;
      end
      s_pix_tvalid = 1'b1;
      s_pix_tdata = pixels[n];
      s_pix_tlast = $urandom_range(1);
      s_pix_tuser = $urandom_range(1);
      do begin
        @(negedge core_clk);
      end while (!s_pix_tready);
      @(posedge core_clk);
      #100;
    end
    s_pix_tvalid = 1'b0;
  endtask

  function automatic void make_pixels(Settings set, ref logic [47:0] pixels [$]);
    pixels.delete();
    for (int n = 0; n < set.width * set.height; n++) begin
      logic [47:0] pixel;
      pixel = {$urandom, $urandom};
      case ($urandom_range(5))
        0: pixel[47:40] = 8'd255;
        1: pixel[47:40] = 8'd0;
        2: pixel[29:0] = {3{10'd1023}};
        default: ;
      endcase
      if ($urandom_range(3) == 0) begin
        pixel[39:30] = PIXEL_BITS'(set.threshold[$urandom_range(THRESHOLDS - 1)]);
      end
      pixels.push_back(pixel);
    end
  endfunction

  // EXPECTED LINK TRAFFIC
  // Stripe s carries image columns s*SW - 3 to s*SW + SW + 2; columns outside the image are padding.
  function automatic void expected_frame(Settings set, ref logic [47:0] pixels [$], ref entry_t want [4][$]);
    int stripe_width;
    stripe_width = set.width / 4;
    for (int s = 0; s < 4; s++) begin
      want[s].delete();
      for (int k = 0; k < SETTING_WORDS; k++) begin
        want[s].push_back(set.word(k));
      end
      for (int y = 0; y < set.height; y++) begin
        for (int j = 0; j < stripe_width + 6; j++) begin
          int column;
          logic [RECORD_BITS-1:0] data;
          column = s * stripe_width - 3 + j;
          data = '0;
          if (column >= 0 && column < set.width) begin
            data = set.record(pixels[y * set.width + column]);
          end
          want[s].push_back({1'b0, (j == stripe_width + 5), data});
        end
      end
    end
  endfunction

  // Waits for one frame on every link, finds which candidate set it carries and checks every record
  task automatic check_frame(Settings candidates [$], input logic [47:0] pixels [$], output int used);
    entry_t want [4][$];
    int frame_entries;
    int waited;
    used = -1;
    frame_entries = SETTING_WORDS + candidates[0].height * (candidates[0].width / 4 + 6);
    waited = 0;
    while ((captured[0].size() < frame_entries || captured[1].size() < frame_entries ||
            captured[2].size() < frame_entries || captured[3].size() < frame_entries) && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    for (int c = 0; c < candidates.size(); c++) begin
      bit match = 1'b1;
      for (int k = 0; k < SETTING_WORDS; k++) begin
        if (captured[0].size() <= k || captured[0][k] != candidates[c].word(k)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        used = c;
      end
    end
    if (used < 0) begin
      fail($sformatf("frame settings words match no committed set (entries %0d %0d %0d %0d)",
                     captured[0].size(), captured[1].size(), captured[2].size(), captured[3].size()));
      for (int k = 0; k < SETTING_WORDS && k < captured[0].size(); k++) begin
        $display("  word %0d: got %011h, first candidate %011h", k, captured[0][k], candidates[0].word(k));
      end
      for (int s = 0; s < 4; s++) begin
        captured[s].delete();
      end
      return;
    end
    expected_frame(candidates[used], pixels, want);
    for (int s = 0; s < 4; s++) begin
      if (captured[s].size() < want[s].size()) begin
        fail($sformatf("stripe %0d carried %0d entries, want %0d", s, captured[s].size(), want[s].size()));
      end
      for (int n = 0; n < want[s].size() && captured[s].size() > 0; n++) begin
        entry_t got;
        got = captured[s].pop_front();
        if (got != want[s][n]) begin
          fail($sformatf("stripe %0d entry %0d: got %011h, want %011h", s, n, got, want[s][n]));
          break;
        end
      end
    end
  endtask

  task automatic run_frame(Settings set);
    logic [47:0] pixels [$];
    Settings candidates [$];
    int used;
    make_pixels(set, pixels);
    candidates.push_back(set);
    send_pixels(pixels);
    check_frame(candidates, pixels, used);
  endtask

  function automatic void clear_links();
    for (int s = 0; s < 4; s++) begin
      captured[s].delete();
    end
  endfunction

  // RESETS
  task automatic core_reset(int cycles);
    #($urandom_range(CORE_PERIOD - 1));
    core_rst_n = 1'b0;
    #1;
    if (s_pix_tready !== 1'b0 || m_tvalid !== 4'b0) begin
      fail("s_pix_tready or m_out_tvalid still high after core_rst_n fell");
    end
    repeat (cycles) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    for (int s = 0; s < 4; s++) begin
      sent[s].delete();
    end
    clear_links();
  endtask

  task automatic apb_reset(int cycles);
    apb_rst_n = 1'b0;
    #1;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high after apb_rst_n fell");
    end
    repeat (cycles) @(posedge apb_clk);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_registers();
    logic [11:0] unmapped [$] = '{12'h010, 12'h03C, 12'h07C, 12'h100, 12'h108, 12'h00A, 12'hFFC, 12'h801};
    logic [31:0] value;
    bit error;
    int waits;
    $display("%t test: registers", $time);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_WIDTH, 32'd8);
    expect_read(ADDR_HEIGHT, 32'd1);
    expect_read(ADDR_CONTROL, 32'h0);

    // WIDTH rounds down to a multiple of 4 within 8..1024
    apb_write(ADDR_WIDTH, 0);
    expect_read(ADDR_WIDTH, 8);
    apb_write(ADDR_WIDTH, 13);
    expect_read(ADDR_WIDTH, 12);
    apb_write(ADDR_WIDTH, 1023);
    expect_read(ADDR_WIDTH, 1020);
    apb_write(ADDR_WIDTH, 1025);
    expect_read(ADDR_WIDTH, 1024);
    apb_write(ADDR_WIDTH, 32'hFFFF_FFFF);
    expect_read(ADDR_WIDTH, 1024);
    apb_write(ADDR_WIDTH, 32'h0001_0010);
    expect_read(ADDR_WIDTH, 1024);

    // HEIGHT within 1..1024
    apb_write(ADDR_HEIGHT, 0);
    expect_read(ADDR_HEIGHT, 1);
    apb_write(ADDR_HEIGHT, 1023);
    expect_read(ADDR_HEIGHT, 1023);
    apb_write(ADDR_HEIGHT, 5000);
    expect_read(ADDR_HEIGHT, 1024);

    // FIELD WIDTHS
    apb_write(ADDR_THRESHOLD + 12'd56, 32'h1234_5678);
    expect_read(ADDR_THRESHOLD + 12'd56, 32'h278);
    apb_write(ADDR_RADIUS + 12'd60, 32'hFF);
    expect_read(ADDR_RADIUS + 12'd60, 32'h7);
    apb_write(ADDR_RECIPROCAL + 12'd60, 32'h1234_5678);
    expect_read(ADDR_RECIPROCAL + 12'd60, 32'h5678);

    // UNMAPPED: error, read zero, write ignored
    foreach (unmapped[n]) begin
      logic [11:0] address;
      address = unmapped[n];
      apb_access(1'b1, address, 32'd64, value, error, waits);
      if (!error) begin
        fail($sformatf("write to unmapped %03h gave no error", address));
      end
      apb_access(1'b0, address, 32'h0, value, error, waits);
      if (!error || value != 0) begin
        fail($sformatf("read of unmapped %03h gave error %0d, data %0h", address, error, value));
      end
    end
    expect_read(ADDR_WIDTH, 1024);

    // STATUS is read only, and a write to it completes without error
    apb_access(1'b1, ADDR_STATUS, 32'h7, value, error, waits);
    if (error) begin
      fail("write to STATUS gave an error");
    end
    expect_read(ADDR_STATUS, 32'h0);
    if (s_pix_tready) begin
      fail("s_pix_tready high before any commit");
    end
  endtask

  task automatic test_frames();
    Settings set;
    int widths [$] = '{8, 12, 16, 20, 24, 64, 1024};
    $display("%t test: frames over widths, back-pressure and gaps", $time);
    foreach (widths[n]) begin
      set = new();
      set.randomize_set(widths[n], (widths[n] > 64) ? 2 : $urandom_range(1, 4));
      commit_set(set);
      ready_percent = (n % 2) ? 100 : 40;
      pixel_gap_percent = (n % 3 == 0) ? 0 : 30;
      repeat (2) begin
        run_frame(set);
      end
    end
    ready_percent = 100;
    pixel_gap_percent = 0;
  endtask

  task automatic test_throughput();
    Settings set;
    logic [47:0] pixels [$];
    Settings candidates [$];
    int used;
    longint start_time;
    longint cycles;
    $display("%t test: input rate at 1024 columns", $time);
    set = new();
    set.randomize_set(1024, 3);
    commit_set(set);
    make_pixels(set, pixels);
    candidates.push_back(set);
    ready_percent = 100;
    pixel_gap_percent = 0;
    start_time = $time;
    send_pixels(pixels);
    cycles = ($time - start_time) / CORE_PERIOD;
    $display("frame of 1024 x 3 taken in %0d cycles", cycles);
    if (cycles > SETTING_WORDS + 3 * (1024 + 6) + 10) begin
      fail("input slower than one pixel per cycle plus padding");
    end
    check_frame(candidates, pixels, used);
  endtask

  task automatic test_commit_during_frame();
    Settings first;
    Settings second;
    Settings candidates [$];
    logic [47:0] pixels [$];
    logic [47:0] next_pixels [$];
    int used;
    $display("%t test: commit during a frame", $time);
    first = new();
    first.randomize_set(16, 40);
    commit_set(first);
    second = new();
    second.randomize_set(24, 2);
    make_pixels(first, pixels);
    pixel_gap_percent = 80;
    fork
      send_pixels(pixels);
      commit_set(second);
    join
    pixel_gap_percent = 0;
    candidates.push_back(first);
    check_frame(candidates, pixels, used);
    candidates.delete();
    candidates.push_back(second);
    make_pixels(second, next_pixels);
    send_pixels(next_pixels);
    check_frame(candidates, next_pixels, used);
  endtask

  task automatic test_held_write();
    Settings set;
    logic [31:0] value;
    bit error;
    int waits;
    int old_threshold;
    $display("%t test: shadow write held while a commit runs", $time);
    set = new();
    set.randomize_set(12, 2);
    write_set(set);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_read(ADDR_STATUS, value);
    if (!value[1]) begin
      fail("STATUS.BUSY low right after COMMIT");
    end
    wait_commit_done();
    apb_write(ADDR_CONTROL, 32'h1);
    old_threshold = set.threshold[0];
    apb_access(1'b1, ADDR_THRESHOLD, 32'(old_threshold ^ 32'h3FF), value, error, waits);
    $display("shadow write during a commit held for %0d cycles", waits);
    if (waits < 2) begin
      fail($sformatf("shadow write during a commit waited only %0d cycles", waits));
    end
    apb_read(ADDR_STATUS, value);
    if (value[2]) begin
      fail("STATUS.COMMITTED still set after a shadow write");
    end
    run_frame(set);
    apb_write(ADDR_THRESHOLD, 32'(old_threshold));
    apb_write(ADDR_CONTROL, 32'h1);
    wait_commit_done();
    expect_read(ADDR_STATUS, 32'h5);
  endtask

  task automatic test_core_reset();
    Settings set;
    logic [47:0] pixels [$];
    logic [31:0] status;
    int waited;
    $display("%t test: core reset alone in mid-frame, then the committed set again", $time);
    set = new();
    set.randomize_set(20, 3);
    commit_set(set);
    make_pixels(set, pixels);
    pixel_gap_percent = 20;
    fork
      send_pixels(pixels);
      begin
        repeat ($urandom_range(10, 60)) @(posedge core_clk);
      end
    join_any
    disable fork;
    s_pix_tvalid = 1'b0;
    core_reset(8);
    pixel_gap_percent = 0;
    waited = 0;
    while (!s_pix_tready && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!s_pix_tready) begin
      fail("the committed set was not sent again after a core reset");
    end
    wait_commit_done();
    apb_read(ADDR_STATUS, status);
    if (status[2:0] != 3'b101) begin
      fail($sformatf("STATUS %0h after the repeated commit", status));
    end
    run_frame(set);
  endtask

  task automatic test_partial_shadow_then_core_reset();
    Settings first;
    Settings second;
    logic [31:0] status;
    $display("%t test: core reset after a partial shadow write does not commit it", $time);
    first = new();
    first.randomize_set(8, 2);
    commit_set(first);
    second = new();
    second.randomize_set(28, 2);
    apb_write(ADDR_WIDTH, second.width);
    for (int i = 0; i < 7; i++) begin
      apb_write(ADDR_THRESHOLD + 12'(4 * i), second.threshold[i]);
    end
    core_reset(8);
    repeat (400) @(posedge core_clk);
    apb_read(ADDR_STATUS, status);
    if (status[2:0] != 3'b000 || s_pix_tready) begin
      fail($sformatf("STATUS %0h, s_pix_tready %0d after a core reset with an uncommitted shadow", status, s_pix_tready));
    end
    commit_set(second);
    run_frame(second);
  endtask

  // The pending set waits behind a frame in progress while an APB reset hits the next commit
  task automatic test_apb_reset_during_commit(int delay);
    Settings base;
    Settings waiting;
    Settings next;
    Settings candidates [$];
    logic [47:0] pixels [$];
    logic [47:0] next_pixels [$];
    int used;
    base = new();
    base.randomize_set(16, 2);
    commit_set(base);
    make_pixels(base, pixels);
    pixel_gap_percent = 0;
    begin
      logic [47:0] head [$];
      logic [47:0] tail [$];
      foreach (pixels[n]) begin
        if (n < 10) begin
          head.push_back(pixels[n]);
        end else begin
          tail.push_back(pixels[n]);
        end
      end
      send_pixels(head);
      waiting = new();
      waiting.randomize_set(16, 2);
      commit_set(waiting);
      if (u_dut.u_commit.pending_valid !== 1'b1) begin
        fail("set committed during a frame is not pending");
      end
      next = new();
      next.randomize_set(16, 2);
      write_set(next);
      fork
        apb_write(ADDR_CONTROL, 32'h1);
      join_none
      #(delay);
      apb_reset(4);
      disable fork;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      send_pixels(tail);
    end
    candidates.push_back(base);
    check_frame(candidates, pixels, used);
    candidates.delete();
    candidates.push_back(waiting);
    candidates.push_back(next);
    make_pixels(waiting, next_pixels);
    send_pixels(next_pixels);
    check_frame(candidates, next_pixels, used);
    $display("APB reset %0d ps after COMMIT: the next frame used the %0s set", delay, (used == 1) ? "new" : "earlier");
    expect_read(ADDR_STATUS, 32'h1);
    expect_read(ADDR_WIDTH, 32'd8);
  endtask

  task automatic test_both_resets();
    Settings set;
    $display("%t test: both resets together", $time);
    fork
      core_reset(8);
      apb_reset(4);
    join
    repeat (20) @(posedge core_clk);
    if (s_pix_tready) begin
      fail("s_pix_tready high after both resets");
    end
    expect_read(ADDR_STATUS, 32'h0);
    set = new();
    set.randomize_set(32, 2);
    commit_set(set);
    run_frame(set);
  endtask

  // A metastable release can let the port synchronizers and the core synchronizer release an edge
  // apart. Holding the first stage of one side for one more edge makes each order happen.
  task automatic test_port_release_order();
    Settings set;
    logic [47:0] pixels [$];
    int waited;
    for (int port_first = 0; port_first < 2; port_first++) begin
      $display("%t test: core reset with the %0s synchronizer released an edge later", $time,
               port_first ? "core" : "port");
      set = new();
      set.randomize_set(20, 3);
      commit_set(set);
      make_pixels(set, pixels);
      out_ready_percent = 0;
      fork
        send_pixels(pixels);
        begin
          repeat ($urandom_range(40, 80)) @(posedge core_clk);
        end
      join_any
      disable fork;
      if (m_tvalid == '0) begin
        fail("no output held a word when the core reset fell");
      end

      // A pixel stays offered through the reset and its release
      s_pix_tvalid = 1'b1;
      #($urandom_range(CORE_PERIOD - 1));
      core_rst_n = 1'b0;
      #1;
      if (s_pix_tready !== 1'b0 || m_tvalid !== 4'b0) begin
        fail("s_pix_tready or m_out_tvalid still high after core_rst_n fell");
      end
      repeat (8) @(posedge core_clk);
      #100;
      if (port_first) begin
        force u_dut.u_core_reset_sync.stage1 = 1'b0;
      end else begin
        force u_dut.u_west_reset_sync.stage1 = 1'b0;
        force u_dut.u_east_reset_sync.stage1 = 1'b0;
      end
      core_rst_n = 1'b1;
      for (int s = 0; s < 4; s++) begin
        sent[s].delete();
      end
      clear_links();
      repeat (2) @(posedge core_clk);
      #100;
      if ({u_dut.west_reset_n, u_dut.east_reset_n, u_dut.core_reset_n} !== (port_first ? 3'b110 : 3'b001)) begin
        fail("the synchronizers did not release in the order under test");
      end
      release u_dut.u_core_reset_sync.stage1;
      release u_dut.u_west_reset_sync.stage1;
      release u_dut.u_east_reset_sync.stage1;
      repeat (4) @(posedge core_clk);
      #100;
      if (u_dut.core_reset_n !== 1'b1 || u_dut.west_reset_n !== 1'b1 || u_dut.east_reset_n !== 1'b1) begin
        fail("a core reset synchronizer has not released");
      end
      s_pix_tvalid = 1'b0;
      out_ready_percent = 60;

      waited = 0;
      while (!s_pix_tready && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!s_pix_tready) begin
        fail("the committed set was not sent again after a core reset");
      end
      wait_commit_done();
      run_frame(set);
    end
  endtask

  // MAIN
  initial begin
    errors = 0;
    out_ready_percent = 60;
    pixel_gap_percent = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = '0;
    s_pix_tlast = 1'b0;
    s_pix_tuser = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int s = 0; s < 4; s++) begin
      delivered[s] = 0;
    end
    #20000;
    apb_rst_n = 1'b1;
    #3000;
    core_rst_n = 1'b1;

    test_registers();
    test_frames();
    test_throughput();
    test_commit_during_frame();
    test_held_write();
    test_core_reset();
    test_partial_shadow_then_core_reset();
    $display("%t test: APB reset in each phase of a commit", $time);
    for (int delay = 0; delay < 5 * APB_PERIOD; delay += 311) begin
      test_apb_reset_during_commit(delay);
    end
    apb_half = 650;
    for (int delay = 0; delay < 8000; delay += 137) begin
      test_apb_reset_during_commit(delay);
    end
    apb_half = APB_PERIOD / 2;
    $display("copies discarded by the confirmation: %0d", discarded);
    if (discarded == 0) begin
      fail("no APB reset fell inside the confirmation window");
    end
    test_both_resets();
    test_port_release_order();

    for (int s = 0; s < 4; s++) begin
      if (delivered[s] < 1000) begin
        fail($sformatf("output %0d delivered only %0d pixels", s, delivered[s]));
      end
    end
    errors += link_errors;
    if (errors == 0) begin
      $display("TOP UNIT PASS");
    end else begin
      $display("TOP UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000000;
    $display("TOP UNIT FAIL: watchdog");
    $finish;
  end

endmodule
