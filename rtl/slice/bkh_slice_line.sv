// Line buffer: four macros of two row slots each, port scheduling and prefetch buffers.
module bkh_slice_line
  import bkh_pkg::*;
#(
  parameter int SLOT_BITS = 3,
  parameter int WORD_INDEX_BITS = 7
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // WRITES FROM THE PACKER
  input  logic                               write_valid,
  output logic                               write_taken,
  input  logic [SLOT_BITS-1:0]               write_slot,
  input  logic [WORD_INDEX_BITS-1:0]         write_word,
  input  logic [WORD_BITS-1:0]               write_data,

  // SWEEPS
  input  logic [WORD_INDEX_BITS-1:0]         current_last_word,
  input  logic                               next_valid,
  input  logic [SLOTS-1:0]                   next_part,
  input  logic [WORD_INDEX_BITS-1:0]         next_last_word,
  input  logic                               turn,
  input  logic [SLOTS-1:0]                   turn_part,

  // WINDOW
  input  logic [SLOTS-1:0]                   pop,
  input  logic [2:0]                         lane,
  output logic [SLOTS-1:0][RECORD_BITS-1:0]  heads,
  output logic [SLOTS-1:0]                   ready
);

  localparam int MACRO_BITS = WORD_INDEX_BITS + 1;
  localparam int SPARE_BITS = 128 - WORD_BITS;

  logic [SLOTS-1:0]                      request;
  logic [SLOTS-1:0]                      grant;
  logic [SLOTS-1:0][WORD_INDEX_BITS-1:0] word;
  logic [LINE_MACROS-1:0]                write_here;
  // The two spare bits of each word are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_MACROS-1:0][127:0]         read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // PREFETCH BUFFERS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    bkh_slice_prefetch #(
      .WORD_INDEX_BITS (WORD_INDEX_BITS)
    ) u_prefetch (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .request           (request[s]),
      .grant             (grant[s]),
      .word              (word[s]),
      .read_data         (read_data[s/2][WORD_BITS-1:0]),
      .current_last_word (current_last_word),
      .next_valid        (next_valid),
      .next_part         (next_part[s]),
      .next_last_word    (next_last_word),
      .turn              (turn),
      .turn_part         (turn_part[s]),
      .pop               (pop[s]),
      .lane              (lane),
      .head              (heads[s]),
      .ready             (ready[s])
    );
  end

  // PORT SCHEDULE
  // Reads go to whichever slot has room, alternating when both have, and a write takes a free cycle.
  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_macro
    logic                  favor;
    logic                  enable;
    logic [MACRO_BITS-1:0] address;

    assign grant[2*m] = request[2*m] & (~request[2*m+1] | ~favor);
    assign grant[2*m+1] = request[2*m+1] & (~request[2*m] | favor);
    assign write_here[m] = write_valid & (write_slot[SLOT_BITS-1:1] == (SLOT_BITS-1)'(m)) & ~request[2*m] & ~request[2*m+1];
    assign enable = grant[2*m] | grant[2*m+1] | write_here[m];

    always_comb begin
      if (grant[2*m]) begin
        address = {1'b0, word[2*m]};
      end else if (grant[2*m+1]) begin
        address = {1'b1, word[2*m+1]};
      end else begin
        address = {write_slot[0], write_word};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        favor <= 1'b0;
      end else if (grant[2*m] | grant[2*m+1]) begin
        favor <= grant[2*m];
      end
    end

    bkh_sram_line u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_here[m]),
      .address    (address),
      .write_data ({{SPARE_BITS{1'b0}}, write_data}),
      .read_data  (read_data[m])
    );
  end

  assign write_taken = |write_here;

endmodule
