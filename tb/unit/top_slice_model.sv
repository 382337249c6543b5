// Slice model for the top unit test: captures stripe records and drives a random ready.
module bkh_slice
  import bkh_pkg::*;
  import top_unit_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]   scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]   scan_out,

  // STRIPE LINK
  input  logic                           st_valid,
  output logic                           st_ready,
  input  logic [RECORD_BITS-1:0]         st_data,
  input  logic                           st_setting,
  input  logic                           st_last,

  // RESULT LINK
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RESULT_BITS-1:0]         res_data,
  output logic                           res_first,
  output logic                           res_last,
  output logic                           res_end,
  output logic                           res_frame
);

  int     stripe;
  logic   waiting;
  entry_t waiting_entry;

  // The stripe number is the digit after u_slice in the instance path
  initial begin
    string name;
    name = $sformatf("%m");
    stripe = -1;
    for (int i = 0; i + 7 < name.len(); i++) begin
      if (name.substr(i, i + 6) == "u_slice") begin
        stripe = name[i + 7] - "0";
      end
    end
    if (stripe < 0 || stripe > 3) begin
      $fatal(1, "slice model in %s has no stripe number", name);
    end
  end

  assign scan_out = '0;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign res_first = 1'b0;
  assign res_last = 1'b0;
  assign res_end = 1'b0;
  assign res_frame = 1'b0;

  // A record offered and not taken must stay on the link unchanged
  always @(posedge core_clk) begin
    if (!rst_n) begin
      st_ready <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (waiting && (!st_valid || ({st_setting, st_last, st_data} != waiting_entry))) begin
        link_errors++;
        $display("%t stripe %0d: record withdrawn or changed while waiting", $time, stripe);
      end
      if (st_valid && st_ready) begin
        captured[stripe].push_back({st_setting, st_last, st_data});
      end
      waiting <= st_valid & ~st_ready;
      waiting_entry <= {st_setting, st_last, st_data};
      st_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
