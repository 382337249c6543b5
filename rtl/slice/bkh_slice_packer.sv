// Record packer: three records per line buffer word, one row slot per stripe row.
module bkh_slice_packer
  import bkh_pkg::*;
#(
  parameter int SLOT_BITS = 3,
  parameter int WORD_INDEX_BITS = 7,
  parameter int ROW_BITS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // RECORDS
  input  logic                               record_valid,
  output logic                               record_ready,
  input  logic [RECORD_BITS-1:0]             record,
  input  logic                               record_last,

  // SLOT RING
  input  logic [ROW_BITS-1:0]                freed,
  output logic [ROW_BITS-1:0]                done,
  output logic [SLOTS-1:0][BINS-1:0]         masks,

  // WRITES
  output logic                               write_valid,
  input  logic                               write_taken,
  output logic [SLOT_BITS-1:0]               write_slot,
  output logic [WORD_INDEX_BITS-1:0]         write_word,
  output logic [WORD_BITS-1:0]               write_data
);

  // ROW STATE
  logic [ROW_BITS-1:0]        row;
  logic [SLOT_BITS-1:0]       slot;
  logic                       row_open;
  logic [WORD_INDEX_BITS-1:0] word;
  logic [2:0]                 lane;
  logic [BINS-1:0]            row_mask;

  // WORD REGISTER
  // Records are placed straight into their lane; a full word waits there for a free port cycle.
  logic                       full;
  logic                       full_last;

  // ACCEPT
  logic [ROW_BITS-1:0]        held;
  logic                       slot_free;
  logic                       accept;
  logic                       complete;
  logic [BINS-1:0]            record_bin;

  assign held = row - freed;
  assign slot_free = held < ROW_BITS'(SLOTS);
  assign record_ready = (~full | write_taken) & (row_open | slot_free);
  assign accept = record_valid & record_ready;
  assign complete = record_last | lane[2];
  assign write_valid = full;

  // Bins count only where the matte is nonzero.
  always_comb begin
    record_bin = '0;
    record_bin[record[RECORD_BITS-1:RECORD_BITS-BIN_BITS]] = record[37:30] != 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      slot <= '0;
      row_open <= 1'b0;
      word <= '0;
      lane <= 3'b001;
      row_mask <= '0;
      masks <= '0;
      write_data <= '0;
      write_slot <= '0;
      write_word <= '0;
      full <= 1'b0;
      full_last <= 1'b0;
      done <= '0;
    end else begin
      if (accept) begin
        for (int r = 0; r < RECORDS_PER_WORD; r++) begin
          if (lane[r]) begin
            write_data[r*RECORD_BITS +: RECORD_BITS] <= record;
          end
        end
        lane <= complete ? 3'b001 : {lane[1:0], 1'b0};
        if (record_last) begin
          masks[slot] <= row_mask | record_bin;
          row_mask <= '0;
          word <= '0;
          row <= row + 1'b1;
          slot <= (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
          row_open <= 1'b0;
        end else begin
          row_mask <= row_mask | record_bin;
          word <= complete ? word + 1'b1 : word;
          row_open <= 1'b1;
        end
      end
      if (accept & complete) begin
        write_slot <= slot;
        write_word <= word;
        full_last <= record_last;
        full <= 1'b1;
      end else if (write_taken) begin
        full <= 1'b0;
      end
      // A row is complete once its last word is in the macro.
      if (write_taken & full_last) begin
        done <= done + 1'b1;
      end
    end
  end

endmodule
