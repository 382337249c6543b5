// Result queue and registered result link, with credits that keep the pipeline from stalling.
module bkh_slice_result
  import bkh_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // PIPELINE
  input  logic                    take,
  output logic                    room,
  input  logic [RESULT_BITS-1:0]  result,
  input  logic                    result_valid,
  input  logic                    result_end,
  input  logic                    result_first,
  input  logic                    result_last,
  input  logic                    result_frame,

  // RESULT LINK
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [RESULT_BITS-1:0]  res_data,
  output logic                    res_first,
  output logic                    res_last,
  output logic                    res_end,
  output logic                    res_frame
);

  // Six entries cover the loop from a window load to the credit coming back, so sweeps
  // run without gaps while the link is ready.
  localparam int DEPTH = 6;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = RESULT_BITS + 4;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [INDEX_BITS-1:0]            write_index;
  logic [INDEX_BITS-1:0]            read_index;
  logic [INDEX_BITS-1:0]            read_following;
  logic [INDEX_BITS:0]              count;
  logic [INDEX_BITS:0]              count_kept;
  logic [INDEX_BITS:0]              credit;
  logic [INDEX_BITS:0]              credit_kept;
  logic [ENTRY_BITS-1:0]            head;
  logic                             open;
  logic                             pop;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        head = queue[i];
      end
    end
  end

  // res_ready arrives late, so it only chooses between next values worked out from registers.
  assign open = ~res_valid | res_ready;
  assign pop = (count != '0) & open;
  assign room = credit != '0;
  assign read_following = (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign count_kept = count + (INDEX_BITS+1)'(result_valid);
  assign credit_kept = credit - (INDEX_BITS+1)'(take);

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      credit <= (INDEX_BITS+1)'(DEPTH);
    end else begin
      if (result_valid) begin
        queue[write_index] <= {result_frame, result_end, result_last, result_first, result};
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      read_index <= pop ? read_following : read_index;
      count <= pop ? count_kept - 1'b1 : count_kept;
      credit <= pop ? credit_kept + 1'b1 : credit_kept;
    end
  end

  // LINK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_first <= 1'b0;
      res_last <= 1'b0;
      res_end <= 1'b0;
      res_frame <= 1'b0;
    end else if (open) begin
      res_valid <= count != '0;
      res_data <= head[RESULT_BITS-1:0];
      res_first <= head[RESULT_BITS];
      res_last <= head[RESULT_BITS+1];
      res_end <= head[RESULT_BITS+2];
      res_frame <= head[RESULT_BITS+3];
    end
  end

endmodule
