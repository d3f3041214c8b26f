// ============================================================================
// tgw_port.sv : die-to-die port partition
// ============================================================================
module tgw_port
  import tgw_pkg::*;
(
  // ---------------------------------------------------------------- core, north
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // ---------------------------------------------------------------- RDI receive, south
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rdi_rx_data,
  input  logic         rdi_rx_valid,

  // ---------------------------------------------------------------- RDI transmit, south
  output logic [127:0] rdi_tx_data,
  output logic         rdi_tx_valid,

  // ---------------------------------------------------------------- ingress, north
  output logic [5:0]   ing_req_head,
  output logic [8:0]   ing_rsp_head,
  output logic [127:0] ing_data,
  output logic         ing_valid,
  output logic         ing_last,
  input  logic         ing_req_grant,
  input  logic         ing_rsp_grant,

  // ---------------------------------------------------------------- egress, north
  input  logic [127:0] egr_data,
  input  logic         egr_valid,
  input  logic         egr_last,
  output logic         egr_credit,

  // ---------------------------------------------------------------- far die credits
  output logic [7:0]   fc_req_credit,
  output logic [7:0]   fc_rsp_credit,

  // ---------------------------------------------------------------- control and status
  input  logic [63:0]  cfg_route,
  input  logic         cfg_link_enable,
  input  logic         cfg_retrain,
  output logic         sts_link_up,
  output logic         sts_state_lost,
  output logic         sts_crc_error,
  output logic         sts_replay,
  output logic         sts_retrain,
  output logic         sts_eb_overflow
);

endmodule
