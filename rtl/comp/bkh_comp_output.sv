// Output path of one lane: register slices to the east edge, a credited buffer and the row tag.
module bkh_comp_output
  import bkh_pkg::*;
#(
  parameter int SLICES = 1,
  parameter int DEPTH = 14,
  parameter int RETURN_SLICES = 1
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      rst_n,    // ahead of the retiming, arms the checks

  // FINAL PIXELS
  input  logic                      pixel_valid,
  input  logic [3*PIXEL_BITS-1:0]   pixel,
  input  logic                      pixel_end,
  input  logic                      pixel_row_first,

  // OUTPUT LINK
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [OUT_BITS-1:0]       out_data,
  output logic                      out_last,

  // ONE PULSE PER PIXEL THAT LEFT THE BUFFER
  output logic                      credit_return
);

  localparam int ENTRY_BITS = 3 * PIXEL_BITS + 2;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic                  arrive;
  logic [ENTRY_BITS-1:0] arrive_entry;
  logic [ENTRY_BITS-1:0] buffer [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  write_lap;
  logic                  read_lap;
  logic                  stored;
  logic                  advance;
  logic                  load;
  logic [ENTRY_BITS-1:0] load_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [PIXEL_BITS-1:0] row_tag;
  logic [PIXEL_BITS-1:0] tag;
  logic                  returned [RETURN_SLICES+1];

  // FORWARD SLICES
  if (SLICES == 0) begin : g_direct
    assign arrive = pixel_valid;
    assign arrive_entry = {pixel_row_first, pixel_end, pixel};
  end else begin : g_slices
    logic                  slice_valid [SLICES];
    logic [ENTRY_BITS-1:0] slice_entry [SLICES];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        for (int i = 0; i < SLICES; i++) begin
          slice_valid[i] <= 1'b0;
          slice_entry[i] <= '0;
        end
      end else begin
        slice_valid[0] <= pixel_valid;
        slice_entry[0] <= {pixel_row_first, pixel_end, pixel};
        for (int i = 1; i < SLICES; i++) begin
          slice_valid[i] <= slice_valid[i-1];
          slice_entry[i] <= slice_entry[i-1];
        end
      end
    end

    assign arrive = slice_valid[SLICES-1];
    assign arrive_entry = slice_entry[SLICES-1];
  end

  // BUFFER
  // Credits at the issue stage keep the pixels in flight within the buffer, and each pixel returns its
  // credit when it moves into the output register. Every arriving pixel is written, also one that
  // passes straight to the output register, so out_ready, which arrives late from the top, reaches
  // only enables: those of the read index, the row tag, the output register and the credit return.
  assign stored = (read_index != write_index) | (read_lap != write_lap);
  assign advance = ~out_valid | out_ready;
  assign load = advance & (stored | arrive);
  assign load_entry = stored ? head_entry : arrive_entry;

  // Head select by comparison, so that a depth other than a power of two never reads past the end
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        head_entry = buffer[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
      read_index <= '0;
      read_lap <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        buffer[i] <= '0;
      end
    end else begin
      if (arrive) begin
        buffer[write_index] <= arrive_entry;
        if (write_index == INDEX_BITS'(DEPTH - 1)) begin
          write_index <= '0;
          write_lap <= ~write_lap;
        end else begin
          write_index <= write_index + 1'b1;
        end
      end
      if (load) begin
        if (read_index == INDEX_BITS'(DEPTH - 1)) begin
          read_index <= '0;
          read_lap <= ~read_lap;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // ROW TAG
  // The tag restarts at the first row of a frame and advances after the pixel that ends a row.
  assign tag = load_entry[ENTRY_BITS-1] ? '0 : row_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_tag <= '0;
    end else if (load) begin
      row_tag <= tag + PIXEL_BITS'(load_entry[ENTRY_BITS-2]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
    end else if (advance) begin
      out_valid <= load;
      out_data <= {tag, load_entry[3*PIXEL_BITS-1:0]};
      out_last <= load_entry[ENTRY_BITS-2];
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i <= RETURN_SLICES; i++) begin
        returned[i] <= 1'b0;
      end
    end else begin
      returned[0] <= load;
      for (int i = 1; i <= RETURN_SLICES; i++) begin
        returned[i] <= returned[i-1];
      end
    end
  end

  assign credit_return = returned[RETURN_SLICES];

  // No pixel arrives at a full buffer
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(arrive && read_index == write_index && read_lap != write_lap));

endmodule
