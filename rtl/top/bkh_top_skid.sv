// Skid buffer that drives both handshake directions from registers.
module bkh_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // UPSTREAM
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // DOWNSTREAM
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             out_free;

  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;
  assign out_free = ~out_valid | out_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_data <= skid_data;
      end else begin
        out_valid <= take;
        out_data <= in_data;
      end
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Loading whenever empty keeps the handshake out of the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
