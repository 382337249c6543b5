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

endmodule
