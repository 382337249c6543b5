// Compositor model for the top unit test: sends numbered pixels with a random valid.
module bkh_comp
  import bkh_pkg::*;
  import top_unit_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [COMP_SCAN_CHAINS-1:0]    scan_in,
  output logic [COMP_SCAN_CHAINS-1:0]    scan_out,

  // RESULT LINKS
  input  logic                           res0_valid,
  output logic                           res0_ready,
  input  logic [RESULT_BITS-1:0]         res0_data,
  input  logic                           res0_first,
  input  logic                           res0_last,
  input  logic                           res0_end,
  input  logic                           res0_frame,
  input  logic                           res1_valid,
  output logic                           res1_ready,
  input  logic [RESULT_BITS-1:0]         res1_data,
  input  logic                           res1_first,
  input  logic                           res1_last,
  input  logic                           res1_end,
  input  logic                           res1_frame,
  input  logic                           res2_valid,
  output logic                           res2_ready,
  input  logic [RESULT_BITS-1:0]         res2_data,
  input  logic                           res2_first,
  input  logic                           res2_last,
  input  logic                           res2_end,
  input  logic                           res2_frame,
  input  logic                           res3_valid,
  output logic                           res3_ready,
  input  logic [RESULT_BITS-1:0]         res3_data,
  input  logic                           res3_first,
  input  logic                           res3_last,
  input  logic                           res3_end,
  input  logic                           res3_frame,

  // OUTPUT LINKS
  output logic                           out0_valid,
  input  logic                           out0_ready,
  output logic [OUT_BITS-1:0]            out0_data,
  output logic                           out0_last,
  output logic                           out1_valid,
  input  logic                           out1_ready,
  output logic [OUT_BITS-1:0]            out1_data,
  output logic                           out1_last,
  output logic                           out2_valid,
  input  logic                           out2_ready,
  output logic [OUT_BITS-1:0]            out2_data,
  output logic                           out2_last,
  output logic                           out3_valid,
  input  logic                           out3_ready,
  output logic [OUT_BITS-1:0]            out3_data,
  output logic                           out3_last
);

  logic [3:0]          valid;
  logic [3:0]          ready;
  output_t             item [4];

  assign scan_out = '0;
  assign res0_ready = 1'b0;
  assign res1_ready = 1'b0;
  assign res2_ready = 1'b0;
  assign res3_ready = 1'b0;

  assign ready = {out3_ready, out2_ready, out1_ready, out0_ready};
  assign out0_valid = valid[0];
  assign out1_valid = valid[1];
  assign out2_valid = valid[2];
  assign out3_valid = valid[3];
  assign {out0_last, out0_data} = item[0];
  assign {out1_last, out1_data} = item[1];
  assign {out2_last, out2_data} = item[2];
  assign {out3_last, out3_data} = item[3];

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        item[s] <= output_t'($urandom);
      end else if (!valid[s] || ready[s]) begin
        if (valid[s]) begin
          sent[s].push_back(item[s]);
        end
        valid[s] <= ($urandom_range(99) < out_valid_percent);
        item[s] <= {$urandom, $urandom};
      end
    end
  end

endmodule
