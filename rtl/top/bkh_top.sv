// Depth-of-field renderer top: front end, settings, four slices, compositor and output buffers.
module bkh_top
  import bkh_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      apb_clk,
  input  logic                      core_rst_n,
  input  logic                      apb_rst_n,

  // PIXEL INPUT
  input  logic [47:0]               s_pix_tdata,
  input  logic                      s_pix_tvalid,
  input  logic                      s_pix_tlast,
  input  logic                      s_pix_tuser,
  output logic                      s_pix_tready,

  // OUTPUTS
  output logic [OUT_BITS-1:0]       m_out0_tdata,
  output logic                      m_out0_tvalid,
  output logic                      m_out0_tlast,
  input  logic                      m_out0_tready,
  output logic [OUT_BITS-1:0]       m_out1_tdata,
  output logic                      m_out1_tvalid,
  output logic                      m_out1_tlast,
  input  logic                      m_out1_tready,
  output logic [OUT_BITS-1:0]       m_out2_tdata,
  output logic                      m_out2_tvalid,
  output logic                      m_out2_tlast,
  input  logic                      m_out2_tready,
  output logic [OUT_BITS-1:0]       m_out3_tdata,
  output logic                      m_out3_tvalid,
  output logic                      m_out3_tlast,
  input  logic                      m_out3_tready,

  // APB3
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // SCAN
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // SCAN CHAIN SPLIT
  // Slices, compositor, then the top's core chains, with its APB chains as the last bits
  localparam int COMP_SCAN_FIRST = STRIPES * SLICE_SCAN_CHAINS;
  localparam int TOP_CORE_SCAN_FIRST = COMP_SCAN_FIRST + COMP_SCAN_CHAINS;
  localparam int TOP_APB_SCAN_FIRST = TOP_CORE_SCAN_FIRST + TOP_CORE_SCAN_CHAINS;

  // The flow and the shift constraints take the last scan bits as the APB chains
  if (TOP_APB_SCAN_FIRST + TOP_APB_SCAN_CHAINS != SCAN_CHAINS) begin : g_scan_split_check
    $fatal(1, "scan chains: %0d in the package, %0d in the split", SCAN_CHAINS, TOP_APB_SCAN_FIRST + TOP_APB_SCAN_CHAINS);
  end

  logic                                  core_reset_n;
  logic                                  west_reset_n;
  logic                                  east_reset_n;
  logic                                  apb_reset_n;

  // INPUT BUFFER
  logic                                  pixel_in_ready;
  logic                                  pixel_valid;
  logic                                  pixel_take;
  logic [47:0]                           pixel;

  // SHADOW SET AND COMMIT
  logic [SIZE_BITS-1:0]                  shadow_width;
  logic [SIZE_BITS-1:0]                  shadow_height;
  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] shadow_threshold;
  logic [BINS-1:0][RADIUS_BITS-1:0]      shadow_radius;
  logic [BINS-1:0][RECIP_BITS-1:0]       shadow_reciprocal;
  logic                                  request;
  logic                                  acknowledge;
  logic                                  configured;

  // ACTIVE SET
  logic                                  activate;
  logic                                  active_valid;
  logic                                  pending_valid;
  logic [SIZE_BITS-1:0]                  width;
  logic [SIZE_BITS-1:0]                  height;
  logic [THRESHOLDS-1:0][PIXEL_BITS-1:0] threshold;
  logic [BINS-1:0][RADIUS_BITS-1:0]      radius;
  logic [BINS-1:0][RECIP_BITS-1:0]       reciprocal;

  // STRIPE AND RESULT LINKS
  logic [STRIPES-1:0]                    st_valid;
  logic [STRIPES-1:0]                    st_ready;
  logic [STRIPES-1:0][RECORD_BITS-1:0]   st_data;
  logic [STRIPES-1:0]                    st_setting;
  logic [STRIPES-1:0]                    st_last;
  logic [STRIPES-1:0]                    res_valid;
  logic [STRIPES-1:0]                    res_ready;
  logic [STRIPES-1:0][RESULT_BITS-1:0]   res_data;
  logic [STRIPES-1:0]                    res_first;
  logic [STRIPES-1:0]                    res_last;
  logic [STRIPES-1:0]                    res_end;
  logic [STRIPES-1:0]                    res_frame;

  // OUTPUT LINKS
  logic [STRIPES-1:0]                    out_valid;
  logic [STRIPES-1:0]                    out_ready;
  logic [STRIPES-1:0][OUT_BITS-1:0]      out_data;
  logic [STRIPES-1:0]                    out_last;
  logic [STRIPES-1:0]                    port_valid;
  logic [STRIPES-1:0]                    port_ready;
  logic [STRIPES-1:0][OUT_BITS-1:0]      port_data;
  logic [STRIPES-1:0]                    port_last;

  // RESETS
  bkh_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  bkh_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_pin_n (apb_rst_n),
    .rst_n     (apb_reset_n)
  );

  // PORT HANDSHAKE RESETS
  // The handshake gates at each edge take a synchronizer of their own, so that the pin's fall reaches
  // them without passing the core reset tree. Should one synchronizer see the release an edge before
  // the other, the port's valid or ready is still held low by the synchronous reset behind it.
  bkh_reset_sync u_west_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (west_reset_n)
  );

  bkh_reset_sync u_east_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (east_reset_n)
  );

  // PIXEL INPUT
  // tlast and tuser do not segment the stream, so they are not stored.
  // Ready also follows the asynchronously asserted reset, so no transfer completes after core_rst_n falls.
  assign s_pix_tready = pixel_in_ready & configured & west_reset_n;

  bkh_top_skid #(
    .WIDTH (48)
  ) u_pixel_skid (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (s_pix_tvalid & s_pix_tready),
    .in_ready  (pixel_in_ready),
    .in_data   (s_pix_tdata),
    .out_valid (pixel_valid),
    .out_ready (pixel_take),
    .out_data  (pixel)
  );

  // APB REGISTERS
  bkh_top_apb u_apb (
    .clk         (apb_clk),
    .rst_n       (apb_reset_n),
    .scan_en     (scan_en),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .width       (shadow_width),
    .height      (shadow_height),
    .threshold   (shadow_threshold),
    .radius      (shadow_radius),
    .reciprocal  (shadow_reciprocal),
    .request     (request),
    .acknowledge (acknowledge),
    .configured  (configured)
  );

  // COMMIT INTO THE CORE CLOCK
  bkh_top_commit u_commit (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .shadow_width      (shadow_width),
    .shadow_height     (shadow_height),
    .shadow_threshold  (shadow_threshold),
    .shadow_radius     (shadow_radius),
    .shadow_reciprocal (shadow_reciprocal),
    .acknowledge       (acknowledge),
    .configured        (configured),
    .activate          (activate),
    .active_valid      (active_valid),
    .pending_valid     (pending_valid),
    .width             (width),
    .height            (height),
    .threshold         (threshold),
    .radius            (radius),
    .reciprocal        (reciprocal)
  );

  // FRONT END
  bkh_top_front u_front (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pixel_valid   (pixel_valid),
    .pixel_take    (pixel_take),
    .pixel         (pixel),
    .active_valid  (active_valid),
    .pending_valid (pending_valid),
    .activate      (activate),
    .width         (width),
    .height        (height),
    .threshold     (threshold),
    .radius        (radius),
    .reciprocal    (reciprocal),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .st_setting    (st_setting),
    .st_last       (st_last)
  );

  // SLICES
  bkh_slice u_slice0 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .st_valid   (st_valid[0]),
    .st_ready   (st_ready[0]),
    .st_data    (st_data[0]),
    .st_setting (st_setting[0]),
    .st_last    (st_last[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .res_first  (res_first[0]),
    .res_last   (res_last[0]),
    .res_end    (res_end[0]),
    .res_frame  (res_frame[0])
  );

  bkh_slice u_slice1 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .st_valid   (st_valid[1]),
    .st_ready   (st_ready[1]),
    .st_data    (st_data[1]),
    .st_setting (st_setting[1]),
    .st_last    (st_last[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .res_first  (res_first[1]),
    .res_last   (res_last[1]),
    .res_end    (res_end[1]),
    .res_frame  (res_frame[1])
  );

  bkh_slice u_slice2 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .st_valid   (st_valid[2]),
    .st_ready   (st_ready[2]),
    .st_data    (st_data[2]),
    .st_setting (st_setting[2]),
    .st_last    (st_last[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .res_first  (res_first[2]),
    .res_last   (res_last[2]),
    .res_end    (res_end[2]),
    .res_frame  (res_frame[2])
  );

  bkh_slice u_slice3 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .st_valid   (st_valid[3]),
    .st_ready   (st_ready[3]),
    .st_data    (st_data[3]),
    .st_setting (st_setting[3]),
    .st_last    (st_last[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .res_first  (res_first[3]),
    .res_last   (res_last[3]),
    .res_end    (res_end[3]),
    .res_frame  (res_frame[3])
  );

  // COMPOSITOR
  bkh_comp u_comp (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[COMP_SCAN_FIRST +: COMP_SCAN_CHAINS]),
    .scan_out   (scan_out[COMP_SCAN_FIRST +: COMP_SCAN_CHAINS]),
    .res0_valid (res_valid[0]),
    .res0_ready (res_ready[0]),
    .res0_data  (res_data[0]),
    .res0_first (res_first[0]),
    .res0_last  (res_last[0]),
    .res0_end   (res_end[0]),
    .res0_frame (res_frame[0]),
    .res1_valid (res_valid[1]),
    .res1_ready (res_ready[1]),
    .res1_data  (res_data[1]),
    .res1_first (res_first[1]),
    .res1_last  (res_last[1]),
    .res1_end   (res_end[1]),
    .res1_frame (res_frame[1]),
    .res2_valid (res_valid[2]),
    .res2_ready (res_ready[2]),
    .res2_data  (res_data[2]),
    .res2_first (res_first[2]),
    .res2_last  (res_last[2]),
    .res2_end   (res_end[2]),
    .res2_frame (res_frame[2]),
    .res3_valid (res_valid[3]),
    .res3_ready (res_ready[3]),
    .res3_data  (res_data[3]),
    .res3_first (res_first[3]),
    .res3_last  (res_last[3]),
    .res3_end   (res_end[3]),
    .res3_frame (res_frame[3]),
    .out0_valid (out_valid[0]),
    .out0_ready (out_ready[0]),
    .out0_data  (out_data[0]),
    .out0_last  (out_last[0]),
    .out1_valid (out_valid[1]),
    .out1_ready (out_ready[1]),
    .out1_data  (out_data[1]),
    .out1_last  (out_last[1]),
    .out2_valid (out_valid[2]),
    .out2_ready (out_ready[2]),
    .out2_data  (out_data[2]),
    .out2_last  (out_last[2]),
    .out3_valid (out_valid[3]),
    .out3_ready (out_ready[3]),
    .out3_data  (out_data[3]),
    .out3_last  (out_last[3])
  );

  // OUTPUT BUFFERS
  for (genvar s = 0; s < STRIPES; s++) begin : g_output
    bkh_top_skid #(
      .WIDTH (OUT_BITS + 1)
    ) u_skid (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .in_valid  (out_valid[s]),
      .in_ready  (out_ready[s]),
      .in_data   ({out_last[s], out_data[s]}),
      .out_valid (port_valid[s]),
      .out_ready (port_ready[s]),
      .out_data  ({port_last[s], port_data[s]})
    );
  end

  // Valid also follows the asynchronously asserted reset, so no transfer completes after core_rst_n falls
  assign m_out0_tvalid = port_valid[0] & east_reset_n;
  assign m_out1_tvalid = port_valid[1] & east_reset_n;
  assign m_out2_tvalid = port_valid[2] & east_reset_n;
  assign m_out3_tvalid = port_valid[3] & east_reset_n;
  assign m_out0_tdata = port_data[0];
  assign m_out1_tdata = port_data[1];
  assign m_out2_tdata = port_data[2];
  assign m_out3_tdata = port_data[3];
  assign m_out0_tlast = port_last[0];
  assign m_out1_tlast = port_last[1];
  assign m_out2_tlast = port_last[2];
  assign m_out3_tlast = port_last[3];
  assign port_ready[0] = m_out0_tready;
  assign port_ready[1] = m_out1_tready;
  assign port_ready[2] = m_out2_tready;
  assign port_ready[3] = m_out3_tready;

  // TOP SCAN CHAINS
  // The core and APB chains of the top are stitched after placement
  assign scan_out[TOP_CORE_SCAN_FIRST +: TOP_CORE_SCAN_CHAINS] = '0;
  assign scan_out[TOP_APB_SCAN_FIRST +: TOP_APB_SCAN_CHAINS] = '0;

endmodule
