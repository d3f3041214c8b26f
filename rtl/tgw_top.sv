// ============================================================================
// tgw_top.sv : die-to-die test gateway
// ============================================================================
module tgw_top
  import tgw_pkg::*;
#(
  parameter int REORDER_ENTRIES = 32
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  // ---------------------------------------------------------------- test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // ---------------------------------------------------------------- RDI, port 0
  input  logic [127:0] rdi0_rx_data,
  input  logic         rdi0_rx_valid,
  output logic [127:0] rdi0_tx_data,
  output logic         rdi0_tx_valid,

  // ---------------------------------------------------------------- RDI, port 1
  input  logic [127:0] rdi1_rx_data,
  input  logic         rdi1_rx_valid,
  output logic [127:0] rdi1_tx_data,
  output logic         rdi1_tx_valid,

  // ---------------------------------------------------------------- RDI, port 2
  input  logic [127:0] rdi2_rx_data,
  input  logic         rdi2_rx_valid,
  output logic [127:0] rdi2_tx_data,
  output logic         rdi2_tx_valid,

  // ---------------------------------------------------------------- RDI, port 3
  input  logic [127:0] rdi3_rx_data,
  input  logic         rdi3_rx_valid,
  output logic [127:0] rdi3_tx_data,
  output logic         rdi3_tx_valid,

  // ---------------------------------------------------------------- local test controller
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // ---------------------------------------------------------------- register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_ack
);

endmodule
