// Prefetch buffer of one row slot: three words, read requests and the head record.
module bkh_slice_prefetch
  import bkh_pkg::*;
#(
  parameter int WORD_INDEX_BITS = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // MACRO PORT
  output logic                        request,
  input  logic                        grant,
  output logic [WORD_INDEX_BITS-1:0]  word,
  input  logic [WORD_BITS-1:0]        read_data,

  // SWEEPS
  input  logic [WORD_INDEX_BITS-1:0]  current_last_word,
  input  logic                        next_valid,
  input  logic                        next_part,
  input  logic [WORD_INDEX_BITS-1:0]  next_last_word,
  input  logic                        turn,
  input  logic                        turn_part,

  // WINDOW
  input  logic                        pop,
  input  logic [2:0]                  lane,
  output logic [RECORD_BITS-1:0]      head,
  output logic                        ready
);

  // READ ORDER
  // ahead: this slot has read all words of the current sweep and reads for the next one.
  // spent: it has also read all words of the next sweep (sweeps of three words or fewer).
  logic                       ahead;
  logic                       spent;
  logic                       ahead_after;
  logic                       spent_after;
  logic                       room;
  logic                       wrap;
  logic [WORD_INDEX_BITS-1:0] last_word;

  assign last_word = ahead ? next_last_word : current_last_word;
  assign request = room & (~ahead | (~spent & next_valid & next_part));
  assign wrap = word == last_word;

  always_comb begin
    ahead_after = ahead;
    spent_after = spent;
    if (grant & wrap) begin
      ahead_after = 1'b1;
      spent_after = ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      ahead <= 1'b1;
      spent <= 1'b0;
    end else begin
      if (grant) begin
        word <= wrap ? '0 : word + 1'b1;
      end
      if (turn) begin
        ahead <= ~turn_part | spent_after;
        spent <= 1'b0;
      end else begin
        ahead <= ahead_after;
        spent <= spent_after;
      end
    end
  end

  // OCCUPANCY
  // A read in flight counts as occupied.
  logic       issued;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [1:0] count;

  assign room = 32'(count) + 32'(issued) < 3;
  assign ready = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
      count <= 2'd0;
    end else begin
      issued <= grant;
      if (issued) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
      count <= count + 2'(issued) - 2'(pop);
    end
  end

  // ENTRIES
  // Read data is valid only in the cycle after the read, so it goes straight into an entry.
  logic [2:0][WORD_BITS-1:0] entry;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] data;

    bkh_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (issued & write_pointer[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= read_data;
      end
    end

    assign entry[e] = data;
  end

  // HEAD RECORD
  always_comb begin
    head = '0;
    for (int e = 0; e < 3; e++) begin
      for (int r = 0; r < RECORDS_PER_WORD; r++) begin
        head = head | ({RECORD_BITS{read_pointer[e] & lane[r]}} & entry[e][r*RECORD_BITS +: RECORD_BITS]);
      end
    end
  end

endmodule
