// Exhaustive check of the premultiply stage and a random check of the bin rule.
module top_premultiply_tb;
  import bkh_pkg::*;

  logic                                  clk;
  logic                                  rst_n;
  logic [PIXEL_BITS-1:0]                 color;
  logic [MATTE_BITS-1:0]                 matte;
  logic [PIXEL_BITS-1:0]                 result;
  logic [PIXEL_BITS-1:0]                 depth;
  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold;
  logic [BIN_BITS-1:0]                   bin;
  int                                    errors;
  int                                    checked;
  int                                    pair_queue [$];
  int                                    bin_queue [$];
  int                                    depth_queue [$];

  // Both units register twice: the product or compare, then the divide or count
  localparam int LATENCY = 2;

  bkh_top_premultiply u_premultiply (
    .clk    (clk),
    .rst_n  (rst_n),
    .color  (color),
    .matte  (matte),
    .result (result)
  );

  bkh_top_classify u_classify (
    .clk       (clk),
    .rst_n     (rst_n),
    .depth     (depth),
    .threshold (threshold),
    .bin       (bin)
  );

  function automatic int expected_bin(logic [PIXEL_BITS-1:0] d, logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] t);
    int count = 0;
    for (int i = 0; i < THRESHOLDS; i++) begin
      if (d >= t[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    int want;
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    color = '0;
    matte = '0;
    depth = '0;
    threshold = '0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // PREMULTIPLY: every color and matte, one pair a cycle, result at the LATENCY-th edge after the inputs
    for (int n = 0; n < 1024 * 256 + LATENCY - 1; n++) begin
      if (n < 1024 * 256) begin
        color = PIXEL_BITS'(n / 256);
        matte = MATTE_BITS'(n % 256);
        pair_queue.push_back(n);
      end
      @(posedge clk);
      #0.5;
      if (n >= LATENCY - 1) begin
        int c;
        int m;
        c = pair_queue[0] / 256;
        m = pair_queue[0] % 256;
        void'(pair_queue.pop_front());
        want = (c * m + 127) / 255;
        checked++;
        if (int'(result) != want) begin
          errors++;
          if (errors < 10) begin
            $display("premultiply %0d * %0d: got %0d, want %0d", c, m, result, want);
          end
        end
      end
    end
    $display("premultiply: %0d cases checked", checked);
    if (checked != 1024 * 256) begin
      errors++;
      $display("premultiply: %0d cases expected", 1024 * 256);
    end

    // BIN RULE: unsorted random thresholds, with the extremes, one depth a cycle
    checked = 0;
    for (int n = 0; n < 20000 + LATENCY - 1; n++) begin
      if (n < 20000) begin
        for (int i = 0; i < THRESHOLDS; i++) begin
          threshold[i] = PIXEL_BITS'($urandom_range(1023));
        end
        if (n % 4 == 0) begin
          threshold[$urandom_range(THRESHOLDS - 1)] = '0;
        end
        depth = (n % 8 == 1) ? threshold[$urandom_range(THRESHOLDS - 1)] : PIXEL_BITS'($urandom_range(1023));
        bin_queue.push_back(expected_bin(depth, threshold));
        depth_queue.push_back(int'(depth));
      end
      @(posedge clk);
      #0.5;
      if (n >= LATENCY - 1) begin
        want = bin_queue.pop_front();
        checked++;
        if (int'(bin) != want) begin
          errors++;
          if (errors < 10) begin
            $display("bin of depth %0d: got %0d, want %0d", depth_queue[0], bin, want);
          end
        end
        void'(depth_queue.pop_front());
      end
    end
    $display("bin rule: %0d cases checked", checked);
    if (checked != 20000) begin
      errors++;
      $display("bin rule: 20000 cases expected");
    end

    if (errors == 0) begin
      $display("TOP PREMULTIPLY PASS");
    end else begin
      $display("TOP PREMULTIPLY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
