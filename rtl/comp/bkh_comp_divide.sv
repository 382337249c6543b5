// Restoring division steps for three color channels over one shared divisor.
module bkh_comp_divide
  import bkh_pkg::*;
#(
  parameter int STEPS = 3
) (
  input  logic [ACC_FIELD_BITS-1:0]   divisor,
  input  logic [3*ACC_FIELD_BITS-1:0] in_remainder,
  input  logic [3*PIXEL_BITS-1:0]     in_bits,
  output logic [3*ACC_FIELD_BITS-1:0] out_remainder,
  output logic [3*PIXEL_BITS-1:0]     out_bits
);

  // Each step shifts the next dividend bit out of the top of the bits and the quotient bit in at the bottom
  always_comb begin
    logic [ACC_FIELD_BITS-1:0] partial;
    logic [PIXEL_BITS-1:0]     shifter;
    logic [ACC_FIELD_BITS:0]   trial;
    logic [ACC_FIELD_BITS+1:0] difference;
    for (int c = 0; c < 3; c++) begin
      partial = in_remainder[c*ACC_FIELD_BITS +: ACC_FIELD_BITS];
      shifter = in_bits[c*PIXEL_BITS +: PIXEL_BITS];
      for (int s = 0; s < STEPS; s++) begin
        trial = {partial, shifter[PIXEL_BITS-1]};
        difference = {1'b0, trial} - {2'b0, divisor};
        if (difference[ACC_FIELD_BITS+1]) begin
          partial = trial[ACC_FIELD_BITS-1:0];
          shifter = {shifter[PIXEL_BITS-2:0], 1'b0};
        end else begin
          partial = difference[ACC_FIELD_BITS-1:0];
          shifter = {shifter[PIXEL_BITS-2:0], 1'b1};
        end
      end
      out_remainder[c*ACC_FIELD_BITS +: ACC_FIELD_BITS] = partial;
      out_bits[c*PIXEL_BITS +: PIXEL_BITS] = shifter;
    end
  end

endmodule
