// No prefetch buffer runs empty while the window needs its head in a sweep.
module bkh_tb_prefetch_check
  import bkh_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             sweeping,
  input logic             start,
  input logic             load,
  input logic             sweep_end,
  input logic             next_valid,
  input logic             turn,
  input logic [SLOTS-1:0] part,
  input logic [SLOTS-1:0] ready
);

  // A sweep that was queued while the one before ran must start right after it, so its first position counts too.
  // The buffers can fetch for it only once it is queued: a request in that cycle, a grant in the next at the latest
  // and the word in the window two cycles after the grant. A sweep queued later than two cycles before the end of
  // the one before, or after a gap, may wait for its first words, because its rows have only just been written.
  localparam int FETCH_CYCLES = 2;

  int   queued = 0;  // cycles for which the next sweep has waited in the queue
  logic chained = 1'b0;

  always_ff @(posedge clk) begin
    queued <= (turn || !next_valid) ? 0 : queued + 1;
    chained <= rst_n && load && sweep_end && next_valid && queued >= FETCH_CYCLES;
  end

  logic             needed;
  logic [SLOTS-1:0] empty;

  assign needed = sweeping && (!start || chained);
  assign empty = part & ~ready;

  a_prefetch_underrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(needed && empty != '0))
    else $error("prefetch underrun: the buffers of slots %b are empty while the window needs their heads in a sweep",
      empty);

endmodule

bind bkh_slice_sequencer bkh_tb_prefetch_check u_prefetch_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .sweeping   (current_valid),
  .start      (start),
  .load       (load),
  .sweep_end  (sweep_end),
  .next_valid (next_valid),
  .turn       (turn),
  .part       (current.part),
  .ready      (ready)
);

// Holds the macro grants of slice 0 low for +underrun_cycles=N cycles in mid-sweep, so that the check above can be
// seen to fire.
module bkh_tb_underrun;

  int hold_cycles = 0;

  initial begin
    if ($value$plusargs("underrun_cycles=%d", hold_cycles) && hold_cycles > 0) begin
      repeat (2000) @(posedge bkh_tb.core_clk iff bkh_tb.dut.u_slice0.u_sequencer.load);
      $display("grants of slice 0 held low for %0d cycles from core cycle %0d", hold_cycles, bkh_tb.core_cycle);
      force bkh_tb.dut.u_slice0.u_line.grant = '0;
      repeat (hold_cycles) @(posedge bkh_tb.core_clk);
      release bkh_tb.dut.u_slice0.u_line.grant;
    end
  end

endmodule

bind bkh_tb bkh_tb_underrun u_underrun ();
