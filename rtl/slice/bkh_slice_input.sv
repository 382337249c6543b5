// Stripe link input: port registers, a short queue and the pending settings set.
module bkh_slice_input
  import bkh_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // STRIPE LINK
  input  logic                              st_valid,
  output logic                              st_ready,
  input  logic [RECORD_BITS-1:0]            st_data,
  input  logic                              st_setting,
  input  logic                              st_last,

  // RECORDS TO THE PACKER
  output logic                              record_valid,
  input  logic                              record_ready,
  output logic [RECORD_BITS-1:0]            record,
  output logic                              record_last,

  // PENDING SETTINGS
  output logic                              pending_valid,
  input  logic                              pending_taken,
  output logic [SIZE_BITS-3:0]              pending_stripe_width,
  output logic [SIZE_BITS-1:0]              pending_height,
  output logic [BINS-1:0][RADIUS_BITS-1:0]  pending_radius,
  output logic [BINS-1:0][RECIP_BITS-1:0]   pending_recip
);

  // Three entries cover the registered ready: the transfer in the port register
  // and the one in the cycle that ready falls.
  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = RECORD_BITS + 2;
  localparam int INDEX_BITS = $clog2(SETTING_WORDS);

  // PORT REGISTERS
  logic                   accept;
  logic                   port_valid;
  logic [RECORD_BITS-1:0] port_data;
  logic                   port_setting;
  logic                   port_last;

  assign accept = st_valid & st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      port_setting <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= accept;
      port_data <= st_data;
      port_setting <= st_setting;
      port_last <= st_last;
    end
  end

  // QUEUE
  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [1:0]                       write_index;
  logic [1:0]                       read_index;
  logic [1:0]                       count;
  logic [1:0]                       count_next;
  logic [ENTRY_BITS-1:0]            head;
  logic                             head_valid;
  logic                             head_setting;
  logic                             pop;
  logic                             take_setting;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == 2'(i)) begin
        head = queue[i];
      end
    end
  end

  assign head_valid = count != 2'd0;
  assign head_setting = head[RECORD_BITS+1];
  assign take_setting = head_valid & head_setting & ~pending_valid;
  assign pop = take_setting | (head_valid & ~head_setting & record_ready);
  assign count_next = count + 2'(port_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 2'd0;
      st_ready <= 1'b0;
    end else begin
      if (port_valid) begin
        queue[write_index] <= {port_setting, port_last, port_data};
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count <= count_next;
      st_ready <= 32'(count_next) + 32'(accept) < DEPTH;
    end
  end

  // RECORDS
  assign record_valid = head_valid & ~head_setting;
  assign record = head[RECORD_BITS-1:0];
  assign record_last = head[RECORD_BITS];

  // PENDING SET
  logic [INDEX_BITS-1:0] setting_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_index <= '0;
      pending_valid <= 1'b0;
      pending_stripe_width <= '0;
      pending_height <= '0;
      pending_radius <= '0;
      pending_recip <= '0;
    end else begin
      if (take_setting) begin
        if (setting_index == INDEX_BITS'(SETTING_WORDS - 1)) begin
          setting_index <= '0;
          pending_valid <= 1'b1;
        end else begin
          setting_index <= setting_index + 1'b1;
        end
        if (setting_index == '0) begin
          pending_stripe_width <= head[SIZE_BITS-1:2];
          pending_height <= head[2*SIZE_BITS-1:SIZE_BITS];
        end
        for (int b = 0; b < BINS; b++) begin
          if (setting_index == INDEX_BITS'(b + 1)) begin
            pending_recip[b] <= head[RECIP_BITS-1:0];
            pending_radius[b] <= head[RECIP_BITS+RADIUS_BITS-1:RECIP_BITS];
          end
        end
      end
      if (pending_taken) begin
        pending_valid <= 1'b0;
      end
    end
  end

endmodule
