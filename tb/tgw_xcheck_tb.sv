// ============================================================================
// tgw_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps
module tgw_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real REG_PERIOD_NS  = 10.0;
  localparam real RESET_NS       = 100.0;
  localparam real RESET_EDGE_NS  = 0.1;    // ahead of every first clock edge
  localparam int  CORE_SETTLE    = 4;      // core cycles of reset before outputs are judged
  localparam int  REG_SETTLE     = 3;      // reg_clk cycles of reset before csr_ack is judged
  localparam int  RUN_CYCLES     = 3000;   // core cycles after reset
  localparam int  REPORTED       = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;
  logic core_rst_n = 1'b1;
  logic reg_rst_n  = 1'b1;
  logic [3:0] rx_rst_n = 4'b1111;

  // RX_STOPPED names a port whose receive clock is held low from power-up
  // until the middle of the run.
`ifdef RX_STOPPED
  localparam int STOPPED_PORT = `RX_STOPPED;
`else
  localparam int STOPPED_PORT = -1;
`endif
  logic stopped_clock_runs = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2)  reg_clk  = ~reg_clk;
  always #(REG_PERIOD_NS / 2)  scan_clk = ~scan_clk;

  // Each receive clock has its own phase.
  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(0.2 * port);
      if (port == STOPPED_PORT) wait (stopped_clock_runs);
      forever #(CORE_PERIOD_NS / 2) rx_clk[port] = ~rx_clk[port];
    end
  end

  // Every reset falls once, so that the asynchronous clears also act where
  // no clock runs.
  initial begin
    #(RESET_EDGE_NS);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    rx_rst_n   = 4'b0000;
    #(RESET_NS - RESET_EDGE_NS);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    rx_rst_n   = 4'b1111;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         csr_req = 1'b0;
  logic [31:0]  csr_rdata;
  logic         csr_ack;
  logic [3:0]   rdi_tx_valid;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axis_tready;

  tgw_top dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .scan_clk      (scan_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'h00000),
    .scan_out      (),
    .rdi0_rx_data  (128'h0),
    .rdi0_rx_valid (1'b0),
    .rdi0_tx_data  (),
    .rdi0_tx_valid (rdi_tx_valid[0]),
    .rdi1_rx_data  (128'h0),
    .rdi1_rx_valid (1'b0),
    .rdi1_tx_data  (),
    .rdi1_tx_valid (rdi_tx_valid[1]),
    .rdi2_rx_data  (128'h0),
    .rdi2_rx_valid (1'b0),
    .rdi2_tx_data  (),
    .rdi2_tx_valid (rdi_tx_valid[2]),
    .rdi3_rx_data  (128'h0),
    .rdi3_rx_valid (1'b0),
    .rdi3_tx_data  (),
    .rdi3_tx_valid (rdi_tx_valid[3]),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .s_axis_tdata  (128'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .csr_req       (csr_req),
    .csr_write     (1'b0),
    .csr_addr      (12'h000),
    .csr_wdata     (32'h0),
    .csr_rdata     (csr_rdata),
    .csr_ack       (csr_ack)
  );

  // DROP_RESET holds the m_axis_tvalid register unknown until its
  // synchronized reset has ended, as if the register had no reset, so the
  // check can fail without a change to the RTL.
`ifdef DROP_RESET
  initial begin
    force dut.\u_local.m_axis_tvalid  = 1'bx;
    #(RESET_NS);
    repeat (8) @(posedge core_clk);
    release dut.\u_local.m_axis_tvalid ;
  end
`endif

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // The partitions' credit and status outputs are read at their pins inside
  // the top.
  wire [3:0] ing_valid = {dut.\u_port3.ing_valid , dut.\u_port2.ing_valid ,
                          dut.\u_port1.ing_valid , dut.\u_port0.ing_valid };
  wire [3:0] egr_credit = {dut.\u_port3.egr_credit , dut.\u_port2.egr_credit ,
                           dut.\u_port1.egr_credit , dut.\u_port0.egr_credit };
  wire [63:0] credits = {dut.\u_port3.fc_req_credit , dut.\u_port3.fc_rsp_credit ,
                         dut.\u_port2.fc_req_credit , dut.\u_port2.fc_rsp_credit ,
                         dut.\u_port1.fc_req_credit , dut.\u_port1.fc_rsp_credit ,
                         dut.\u_port0.fc_req_credit , dut.\u_port0.fc_rsp_credit };
  wire [23:0] status = {dut.\u_port3.sts_link_up , dut.\u_port3.sts_state_lost , dut.\u_port3.sts_crc_error ,
                        dut.\u_port3.sts_replay , dut.\u_port3.sts_retrain , dut.\u_port3.sts_eb_overflow ,
                        dut.\u_port2.sts_link_up , dut.\u_port2.sts_state_lost , dut.\u_port2.sts_crc_error ,
                        dut.\u_port2.sts_replay , dut.\u_port2.sts_retrain , dut.\u_port2.sts_eb_overflow ,
                        dut.\u_port1.sts_link_up , dut.\u_port1.sts_state_lost , dut.\u_port1.sts_crc_error ,
                        dut.\u_port1.sts_replay , dut.\u_port1.sts_retrain , dut.\u_port1.sts_eb_overflow ,
                        dut.\u_port0.sts_link_up , dut.\u_port0.sts_state_lost , dut.\u_port0.sts_crc_error ,
                        dut.\u_port0.sts_replay , dut.\u_port0.sts_retrain , dut.\u_port0.sts_eb_overflow };

  int errors = 0;
  int samples = 0;
  logic judging_core = 1'b0;
  logic judging_reg  = 1'b0;

  task automatic judge(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= REPORTED) begin
        $display("%t: %s is unknown", $realtime, name);
      end
    end
  endtask

  initial begin
    repeat (CORE_SETTLE) @(posedge core_clk);
    judging_core = 1'b1;
  end

  initial begin
    repeat (REG_SETTLE) @(posedge reg_clk);
    judging_reg = 1'b1;
  end

  always @(negedge core_clk) begin
    if (judging_core) begin
      samples++;
      judge("rdi_tx_valid", ^rdi_tx_valid === 1'bx);
      judge("m_axis_tvalid", ^m_axis_tvalid === 1'bx);
      judge("m_axis_tlast with m_axis_tvalid", m_axis_tvalid === 1'b1 && ^m_axis_tlast === 1'bx);
      judge("s_axis_tready", ^s_axis_tready === 1'bx);
      judge("partition ing_valid", ^ing_valid === 1'bx);
      judge("partition egr_credit", ^egr_credit === 1'bx);
      judge("partition fc credits", ^credits === 1'bx);
      judge("partition status", ^status === 1'bx);
    end
  end

  // A port whose receive clock is stopped must send nothing, from reset on.
`ifdef RX_STOPPED
  int stopped_samples = 0;

  always @(negedge core_clk) begin
    if (judging_core && !stopped_clock_runs) begin
      stopped_samples++;
      if (rdi_tx_valid[STOPPED_PORT] !== 1'b0) begin
        errors++;
        if (errors <= REPORTED) begin
          $display("%t: rdi%0d_tx_valid is %b with rx_clk%0d stopped", $realtime, STOPPED_PORT,
                   rdi_tx_valid[STOPPED_PORT], STOPPED_PORT);
        end
      end
    end
  end
`endif

  always @(negedge reg_clk) begin
    if (judging_reg) begin
      judge("csr_ack", ^csr_ack === 1'bx);
      judge("csr_rdata with csr_ack", csr_ack === 1'b1 && ^csr_rdata === 1'bx);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  // One register read after reset puts csr_ack and csr_rdata through a
  // handshake.
  initial begin
    #(RESET_NS);
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    @(negedge reg_clk);
    csr_req = 1'b1;
    repeat (40) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        break;
      end
    end
    if (csr_ack !== 1'b1) begin
      errors++;
      $display("%t: no csr_ack for the read of address 0x000", $realtime);
    end
    csr_req = 1'b0;
    stopped_clock_runs = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

`ifdef RX_STOPPED
    if (stopped_samples < RUN_CYCLES / 2) begin
      errors++;
      $display("%t: rdi%0d_tx_valid judged in %0d cycles with rx_clk%0d stopped", $realtime, STOPPED_PORT,
               stopped_samples, STOPPED_PORT);
    end
`endif
    if (errors != 0 || samples < RUN_CYCLES) begin
      $display("XCHECK FAIL: %0d failed samples, %0d core cycles judged", errors, samples);
      $fatal(1);
    end
`ifdef RX_STOPPED
    $display("XCHECK PASS: %0d core cycles judged from the fourth cycle of reset, the first %0d with rx_clk%0d stopped",
             samples, stopped_samples, STOPPED_PORT);
`else
    $display("XCHECK PASS: %0d core cycles judged from the fourth cycle of reset", samples);
`endif
    $finish;
  end

endmodule
