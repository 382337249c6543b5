// Stripe link buffer: a head register that drives the link and a small store behind it.
module bkh_top_link
  import bkh_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM THE FRONT END
  input  logic                   write,
  input  logic [RECORD_BITS-1:0] write_data,
  input  logic                   write_setting,
  input  logic                   write_last,
  output logic                   credit,

  // STRIPE LINK
  output logic                   st_valid,
  input  logic                   st_ready,
  output logic [RECORD_BITS-1:0] st_data,
  output logic                   st_setting,
  output logic                   st_last
);

  localparam int STORE = ENTRIES - 1;
  localparam int INDEX_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);
  localparam int ENTRY_BITS = RECORD_BITS + 2;

  logic [STORE-1:0][ENTRY_BITS-1:0] store;
  logic [INDEX_BITS-1:0]            read_index;
  logic [INDEX_BITS-1:0]            write_index;
  logic [COUNT_BITS-1:0]            count;
  logic [ENTRY_BITS-1:0]            write_entry;
  logic [ENTRY_BITS-1:0]            read_entry;
  logic                             head_free;
  logic                             stored;
  logic                             from_store;
  logic                             to_store;

  assign write_entry = {write_setting, write_last, write_data};
  assign credit = st_valid & st_ready;
  assign head_free = ~st_valid | st_ready;
  assign stored = count != '0;
  assign from_store = head_free & stored;
  assign to_store = write & ~(head_free & ~stored);

  // Unused index values select the last entry, so no read can pass the end of the store
  always_comb begin
    read_entry = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_index >= INDEX_BITS'(i)) begin
        read_entry = store[i];
      end
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_setting <= 1'b0;
      st_last <= 1'b0;
      st_data <= '0;
    end else if (head_free) begin
      if (stored) begin
        st_valid <= 1'b1;
        {st_setting, st_last, st_data} <= read_entry;
      end else begin
        st_valid <= write;
        {st_setting, st_last, st_data} <= write_entry;
      end
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= '0;
    end else if (to_store) begin
      store[write_index] <= write_entry;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (from_store) begin
        read_index <= (read_index == INDEX_BITS'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      if (to_store) begin
        write_index <= (write_index == INDEX_BITS'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      count <= count + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

endmodule
