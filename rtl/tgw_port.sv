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
  output logic         ing_req_cleared,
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
  output logic [8:0]   egr_done,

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
  output logic         sts_eb_overflow,
  output logic         sts_replay_wait
);

  // ---------------------------------------------------------------- reset register
  // core_rst_n drives this flop alone, so the fan-out to the partition's own
  // registers gets a cycle of its own instead of the top's reset path.
  logic port_rst_n;

  always_ff @(posedge core_clk) begin
    port_rst_n <= core_rst_n;
  end

  // ---------------------------------------------------------------- receive front end, rx_clk
  logic         rx_domain_rst_n;
  logic         hunt;
  logic         hunt_rx;
  logic [127:0] aligned_data;
  logic         aligned_valid;
  logic         locked_rx;
  logic         locked;

  tgw_rx_deskew u_deskew (
    .rx_clk       (rx_clk),
    .rst_n        (rx_domain_rst_n),
    .rdi_rx_data  (rdi_rx_data),
    .rdi_rx_valid (rdi_rx_valid),
    .hunt         (hunt_rx),
    .beat_data    (aligned_data),
    .beat_valid   (aligned_valid),
    .locked       (locked_rx)
  );

  tgw_sync u_hunt_sync (
    .clk      (rx_clk),
    .rst_n    (rx_domain_rst_n),
    .async_in (hunt),
    .sync_out (hunt_rx)
  );

  tgw_sync u_locked_sync (
    .clk      (core_clk),
    .rst_n    (port_rst_n),
    .async_in (locked_rx),
    .sync_out (locked)
  );

  // ---------------------------------------------------------------- elastic buffer
  logic [127:0] eb_data;
  logic         eb_valid;
  logic         eb_overflow;
  logic         eb_above_half;
  logic         eb_in_reset;

  tgw_elastic_buffer u_eb (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (port_rst_n),
    .test_mode  (test_mode),
    .wr_data    (aligned_data),
    .wr_valid   (aligned_valid),
    .wr_rst_n   (rx_domain_rst_n),
    .rd_data    (eb_data),
    .rd_valid   (eb_valid),
    .overflow   (eb_overflow),
    .above_half (eb_above_half),
    .in_reset   (eb_in_reset)
  );

  // ---------------------------------------------------------------- link receive
  logic         link_pattern;
  logic         link_handshake;
  logic         link_up;
  logic         receiving;
  logic         exchange_clear;
  logic         exchange_keep;
  logic [7:0]   next_seq;
  logic         push_valid;
  logic [199:0] push_flit;
  logic [7:0]   expected_seq;
  logic [7:0]   ack_seq;
  logic [7:0]   acked_seq;
  logic         ack_advance;
  logic [7:0]   acked_flits;
  logic         replay_request;
  logic         nak_request;
  logic         rate_hold_seen;
  logic         train_valid;
  logic         train_ack_in;
  logic         train_state_lost_in;
  logic         far_expected_ok;
  logic         far_link_flit;
  logic         pattern_run;
  logic         pattern_long_run;
  logic         crc_error;

  tgw_link_rx u_link_rx (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .beat_data        (eb_data),
    .beat_valid       (eb_valid),
    .link_up          (link_up),
    .receiving        (receiving),
    .exchange_clear   (exchange_clear),
    .exchange_keep    (exchange_keep),
    .next_seq         (next_seq),
    .push_valid       (push_valid),
    .push_flit        (push_flit),
    .expected_seq     (expected_seq),
    .ack_seq          (ack_seq),
    .acked_seq        (acked_seq),
    .ack_advance      (ack_advance),
    .acked_flits      (acked_flits),
    .replay_wait      (sts_replay_wait),
    .replay_request   (replay_request),
    .nak_request      (nak_request),
    .rate_hold_seen   (rate_hold_seen),
    .train_valid      (train_valid),
    .train_ack        (train_ack_in),
    .train_state_lost (train_state_lost_in),
    .far_expected_ok  (far_expected_ok),
    .far_link_flit    (far_link_flit),
    .pattern_run      (pattern_run),
    .pattern_long_run (pattern_long_run),
    .fc_req_credit    (fc_req_credit),
    .fc_rsp_credit    (fc_rsp_credit),
    .crc_error        (crc_error)
  );

  // ---------------------------------------------------------------- ingress queues
  logic       pop_req;
  logic       pop_rsp;
  logic       drop_rsp;
  logic       credit_rsp;
  logic [4:0] req_count;
  logic [4:0] rsp_count;

  tgw_ingress_queue u_ingress (
    .core_clk      (core_clk),
    .core_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_flit     (push_flit),
    .cfg_route     (cfg_route),
    .ing_req_head  (ing_req_head),
    .ing_req_cleared (ing_req_cleared),
    .ing_rsp_head  (ing_rsp_head),
    .ing_data      (ing_data),
    .ing_valid     (ing_valid),
    .ing_last      (ing_last),
    .ing_req_grant (ing_req_grant),
    .ing_rsp_grant (ing_rsp_grant),
    .purge         (exchange_clear),
    .pop_req       (pop_req),
    .pop_rsp       (pop_rsp),
    .drop_rsp      (drop_rsp),
    .req_count     (req_count),
    .rsp_count     (rsp_count)
  );

  assign credit_rsp = pop_rsp || drop_rsp;

  // ---------------------------------------------------------------- egress FIFO
  // Flits wait while the link is down and go out after a training that keeps
  // link state. A training that clears it drops them, because the far die
  // they were meant for has been reset.
  logic         flit_valid;
  logic [199:0] flit_data;
  logic         flit_pop;
  logic         flit_drop;

  tgw_egress_fifo u_egress (
    .core_clk   (core_clk),
    .core_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .egr_data   (egr_data),
    .egr_valid  (egr_valid),
    .egr_last   (egr_last),
    .egr_credit (egr_credit),
    .flush      (exchange_clear),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .flit_pop   (flit_pop),
    .flit_drop  (flit_drop)
  );

  // ---------------------------------------------------------------- egress done count
  // Counts every flit from the egress FIFO once, when the far die has
  // acknowledged it or a training has dropped it. The top compares it with
  // its count of flits sent here to tell when a request has left the gateway.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      egr_done <= '0;
    end else begin
      egr_done <= egr_done + 9'(acked_flits) + 9'(flit_drop);
    end
  end

  // ---------------------------------------------------------------- link transmit
  logic         train_ack;
  logic         state_lost;
  logic         train_owed;
  logic         pattern_sent;
  logic         train_sent;
  logic         replay_stall;
  logic         replay_event;
  logic         retry_wr_en;
  logic [6:0]   retry_wr_addr;
  logic [127:0] retry_wr_data;
  logic         retry_rd_en;
  logic [6:0]   retry_rd_addr;
  logic [127:0] retry_rd_data;

  tgw_link_tx u_link_tx (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .link_pattern   (link_pattern),
    .link_handshake (link_handshake),
    .link_up        (link_up),
    .exchange_clear (exchange_clear),
    .train_ack      (train_ack),
    .state_lost     (state_lost),
    .train_owed     (train_owed),
    .pattern_sent   (pattern_sent),
    .train_sent     (train_sent),
    .replay_stall   (replay_stall),
    .replay_event   (replay_event),
    .ack_seq        (ack_seq),
    .acked_seq      (acked_seq),
    .ack_advance    (ack_advance),
    .acked_flits    (acked_flits),
    .replay_request (replay_request),
    .nak_request    (nak_request),
    .rate_hold_seen (rate_hold_seen),
    .rate_hold      (eb_above_half),
    .next_seq       (next_seq),
    .pop_req        (pop_req),
    .pop_rsp        (credit_rsp),
    .req_count      (req_count),
    .rsp_count      (rsp_count),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_pop       (flit_pop),
    .retry_wr_en    (retry_wr_en),
    .retry_wr_addr  (retry_wr_addr),
    .retry_wr_data  (retry_wr_data),
    .retry_rd_en    (retry_rd_en),
    .retry_rd_addr  (retry_rd_addr),
    .retry_rd_data  (retry_rd_data),
    .rdi_tx_data    (rdi_tx_data),
    .rdi_tx_valid   (rdi_tx_valid)
  );

  tgw_retry_buffer u_retry (
    .core_clk (core_clk),
    .wr_en    (retry_wr_en),
    .wr_addr  (retry_wr_addr),
    .wr_data  (retry_wr_data),
    .rd_en    (retry_rd_en),
    .rd_addr  (retry_rd_addr),
    .rd_data  (retry_rd_data)
  );

  // ---------------------------------------------------------------- training
  logic train_start;

  tgw_link_train u_link_train (
    .core_clk            (core_clk),
    .core_rst_n          (port_rst_n),
    .cfg_link_enable     (cfg_link_enable),
    .cfg_retrain         (cfg_retrain),
    .eb_in_reset         (eb_in_reset),
    .eb_overflow         (eb_overflow),
    .locked              (locked),
    .train_valid         (train_valid),
    .train_ack_in        (train_ack_in),
    .train_state_lost_in (train_state_lost_in),
    .far_expected_ok     (far_expected_ok),
    .far_link_flit       (far_link_flit),
    .pattern_run         (pattern_run),
    .pattern_long_run    (pattern_long_run),
    .pattern_sent        (pattern_sent),
    .train_sent          (train_sent),
    .replay_stall        (replay_stall),
    .link_pattern        (link_pattern),
    .link_handshake      (link_handshake),
    .link_up             (link_up),
    .receiving           (receiving),
    .hunt                (hunt),
    .train_ack           (train_ack),
    .state_lost          (state_lost),
    .train_owed          (train_owed),
    .exchange_clear      (exchange_clear),
    .exchange_keep       (exchange_keep),
    .train_start         (train_start)
  );

  // ---------------------------------------------------------------- status
  // sts_state_lost rises with sts_link_up and the new far credit counts.
  assign sts_link_up = link_up;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      sts_state_lost  <= 1'b0;
      sts_crc_error   <= 1'b0;
      sts_replay      <= 1'b0;
      sts_retrain     <= 1'b0;
      sts_eb_overflow <= 1'b0;
    end else begin
      sts_state_lost  <= exchange_clear;
      sts_crc_error   <= crc_error;
      sts_replay      <= replay_event;
      sts_retrain     <= train_start;
      sts_eb_overflow <= eb_overflow;
    end
  end

  // ---------------------------------------------------------------- scan
  // The flow stitches the chains after synthesis. Until then scan_out is tied
  // low and scan_in is left unread.
  assign scan_out = 4'b0000;

endmodule
