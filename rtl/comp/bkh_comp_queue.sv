// Result link input of one lane: port registers, a short queue and a registered ready.
module bkh_comp_queue
  import bkh_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset_n,
  input  logic                   rst_n,    // ahead of the retiming, arms the checks

  // RESULT LINK
  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_first,
  input  logic                   res_last,
  input  logic                   res_end,
  input  logic                   res_frame,

  // HEAD OF THE QUEUE
  output logic                   head_valid,
  output logic [RESULT_BITS-1:0] head_data,
  output logic                   head_first,
  output logic                   head_last,
  output logic                   head_end,
  output logic                   head_frame,
  input  logic                   take
);

  localparam int ENTRY_BITS = RESULT_BITS + 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  arrival_valid;
  logic [ENTRY_BITS-1:0] arrival_entry;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] follower [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] write_index;
  logic [COUNT_BITS:0]   committed;
  logic                  ready_next;
  logic                  stored;
  logic                  push;
  logic                  shift;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      arrival_entry <= '0;
      res_ready <= 1'b0;
    end else begin
      arrival_valid <= res_valid & res_ready;
      arrival_entry <= {res_frame, res_end, res_last, res_first, res_data};
      res_ready <= ready_next;
    end
  end

  // READY
  // Ready is registered, so it stays up only while the queue has room for the result in the port
  // register, one accepted in this cycle and one more in the next.
  assign stored = count != '0;
  assign shift = take & stored;
  assign push = arrival_valid & ~(take & ~stored);
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(shift);
  assign committed = {1'b0, count_next} + (COUNT_BITS+1)'(res_ready);
  assign ready_next = committed < (COUNT_BITS+1)'(DEPTH);

  // QUEUE
  assign write_index = count - COUNT_BITS'(shift);

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      follower[i] = entry[i+1];
    end
    follower[DEPTH-1] = entry[DEPTH-1];
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      count <= count_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_index == COUNT_BITS'(i)) begin
          entry[i] <= arrival_entry;
        end else if (shift) begin
          entry[i] <= follower[i];
        end
      end
    end
  end

  // HEAD
  // An empty queue offers the port register, so a steady stream passes without waiting
  assign head_valid = stored | arrival_valid;
  assign {head_frame, head_end, head_last, head_first, head_data} = stored ? entry[0] : arrival_entry;

  // A result is never offered to a full queue
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(push && count == COUNT_BITS'(DEPTH) && !shift));

endmodule
