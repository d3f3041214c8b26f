// ============================================================================
// tgw_top.sv : die-to-die test gateway
// ============================================================================
module tgw_top
  import tgw_pkg::*;
#(
  parameter int REORDER_ENTRIES = 16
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

  // ---------------------------------------------------------------- clocks
  logic core_clk_muxed;
  logic reg_clk_muxed;
  logic rx_clk_muxed0;
  logic rx_clk_muxed1;
  logic rx_clk_muxed2;
  logic rx_clk_muxed3;

  tgw_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_muxed)
  );

  tgw_clock_mux u_reg_clk_mux (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (reg_clk_muxed)
  );

  tgw_clock_mux u_rx_clk_mux0 (
    .func_clk  (rx_clk0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_muxed0)
  );

  tgw_clock_mux u_rx_clk_mux1 (
    .func_clk  (rx_clk1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_muxed1)
  );

  tgw_clock_mux u_rx_clk_mux2 (
    .func_clk  (rx_clk2),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_muxed2)
  );

  tgw_clock_mux u_rx_clk_mux3 (
    .func_clk  (rx_clk3),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_muxed3)
  );

  // ---------------------------------------------------------------- resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  tgw_reset_sync u_core_rst_sync (
    .clk       (core_clk_muxed),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  tgw_reset_sync u_reg_rst_sync (
    .clk       (reg_clk_muxed),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // ---------------------------------------------------------------- top scan chains
  // The flow stitches the top's four chains onto scan_in[19:16] and
  // scan_out[19:16]. Until then the outputs are tied low and the inputs
  // are left unread.
  assign scan_out[19:16] = '0;

  // ---------------------------------------------------------------- partition interface
  logic [3:0][5:0]   req_head;
  logic [3:0][8:0]   rsp_head;
  logic [3:0][127:0] ing_data;
  logic [3:0]        ing_valid;
  logic [3:0]        ing_last;
  logic [3:0]        req_grant;
  logic [3:0]        rsp_grant;
  logic [3:0]        req_grant_q;
  logic [3:0]        rsp_grant_q;
  logic [3:0][127:0] out_data;
  logic [3:0]        out_valid;
  logic [3:0]        out_last;
  logic [3:0]        egr_credit;
  logic [3:0][7:0]   fc_req_credit;
  logic [3:0][7:0]   fc_rsp_credit;
  logic [63:0]       cfg_route;
  logic [3:0]        cfg_link_enable;
  logic [3:0]        cfg_retrain;
  logic [3:0]        sts_link_up;
  logic [3:0]        sts_state_lost;
  logic [3:0]        sts_crc_error;
  logic [3:0]        sts_replay;
  logic [3:0]        sts_retrain;
  logic [3:0]        sts_eb_overflow;
  logic [3:0]        sts_replay_wait;
  logic [3:0]        req_cleared;
  logic [3:0][8:0]   egr_done;

  // ---------------------------------------------------------------- partitions
  tgw_port u_port0 (
    .core_clk        (core_clk_muxed),
    .core_rst_n      (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .rx_clk          (rx_clk_muxed0),
    .rx_rst_n        (rx_rst_n0),
    .rdi_rx_data     (rdi0_rx_data),
    .rdi_rx_valid    (rdi0_rx_valid),
    .rdi_tx_data     (rdi0_tx_data),
    .rdi_tx_valid    (rdi0_tx_valid),
    .ing_req_head    (req_head[0]),
    .ing_req_cleared (req_cleared[0]),
    .ing_rsp_head    (rsp_head[0]),
    .ing_data        (ing_data[0]),
    .ing_valid       (ing_valid[0]),
    .ing_last        (ing_last[0]),
    .ing_req_grant   (req_grant_q[0]),
    .ing_rsp_grant   (rsp_grant_q[0]),
    .egr_data        (out_data[0]),
    .egr_valid       (out_valid[0]),
    .egr_last        (out_last[0]),
    .egr_credit      (egr_credit[0]),
    .egr_done        (egr_done[0]),
    .fc_req_credit   (fc_req_credit[0]),
    .fc_rsp_credit   (fc_rsp_credit[0]),
    .cfg_route       (cfg_route),
    .cfg_link_enable (cfg_link_enable[0]),
    .cfg_retrain     (cfg_retrain[0]),
    .sts_link_up     (sts_link_up[0]),
    .sts_state_lost  (sts_state_lost[0]),
    .sts_crc_error   (sts_crc_error[0]),
    .sts_replay      (sts_replay[0]),
    .sts_retrain     (sts_retrain[0]),
    .sts_eb_overflow (sts_eb_overflow[0]),
    .sts_replay_wait (sts_replay_wait[0])
  );

  tgw_port u_port1 (
    .core_clk        (core_clk_muxed),
    .core_rst_n      (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .rx_clk          (rx_clk_muxed1),
    .rx_rst_n        (rx_rst_n1),
    .rdi_rx_data     (rdi1_rx_data),
    .rdi_rx_valid    (rdi1_rx_valid),
    .rdi_tx_data     (rdi1_tx_data),
    .rdi_tx_valid    (rdi1_tx_valid),
    .ing_req_head    (req_head[1]),
    .ing_req_cleared (req_cleared[1]),
    .ing_rsp_head    (rsp_head[1]),
    .ing_data        (ing_data[1]),
    .ing_valid       (ing_valid[1]),
    .ing_last        (ing_last[1]),
    .ing_req_grant   (req_grant_q[1]),
    .ing_rsp_grant   (rsp_grant_q[1]),
    .egr_data        (out_data[1]),
    .egr_valid       (out_valid[1]),
    .egr_last        (out_last[1]),
    .egr_credit      (egr_credit[1]),
    .egr_done        (egr_done[1]),
    .fc_req_credit   (fc_req_credit[1]),
    .fc_rsp_credit   (fc_rsp_credit[1]),
    .cfg_route       (cfg_route),
    .cfg_link_enable (cfg_link_enable[1]),
    .cfg_retrain     (cfg_retrain[1]),
    .sts_link_up     (sts_link_up[1]),
    .sts_state_lost  (sts_state_lost[1]),
    .sts_crc_error   (sts_crc_error[1]),
    .sts_replay      (sts_replay[1]),
    .sts_retrain     (sts_retrain[1]),
    .sts_eb_overflow (sts_eb_overflow[1]),
    .sts_replay_wait (sts_replay_wait[1])
  );

  tgw_port u_port2 (
    .core_clk        (core_clk_muxed),
    .core_rst_n      (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .rx_clk          (rx_clk_muxed2),
    .rx_rst_n        (rx_rst_n2),
    .rdi_rx_data     (rdi2_rx_data),
    .rdi_rx_valid    (rdi2_rx_valid),
    .rdi_tx_data     (rdi2_tx_data),
    .rdi_tx_valid    (rdi2_tx_valid),
    .ing_req_head    (req_head[2]),
    .ing_req_cleared (req_cleared[2]),
    .ing_rsp_head    (rsp_head[2]),
    .ing_data        (ing_data[2]),
    .ing_valid       (ing_valid[2]),
    .ing_last        (ing_last[2]),
    .ing_req_grant   (req_grant_q[2]),
    .ing_rsp_grant   (rsp_grant_q[2]),
    .egr_data        (out_data[2]),
    .egr_valid       (out_valid[2]),
    .egr_last        (out_last[2]),
    .egr_credit      (egr_credit[2]),
    .egr_done        (egr_done[2]),
    .fc_req_credit   (fc_req_credit[2]),
    .fc_rsp_credit   (fc_rsp_credit[2]),
    .cfg_route       (cfg_route),
    .cfg_link_enable (cfg_link_enable[2]),
    .cfg_retrain     (cfg_retrain[2]),
    .sts_link_up     (sts_link_up[2]),
    .sts_state_lost  (sts_state_lost[2]),
    .sts_crc_error   (sts_crc_error[2]),
    .sts_replay      (sts_replay[2]),
    .sts_retrain     (sts_retrain[2]),
    .sts_eb_overflow (sts_eb_overflow[2]),
    .sts_replay_wait (sts_replay_wait[2])
  );

  tgw_port u_port3 (
    .core_clk        (core_clk_muxed),
    .core_rst_n      (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .rx_clk          (rx_clk_muxed3),
    .rx_rst_n        (rx_rst_n3),
    .rdi_rx_data     (rdi3_rx_data),
    .rdi_rx_valid    (rdi3_rx_valid),
    .rdi_tx_data     (rdi3_tx_data),
    .rdi_tx_valid    (rdi3_tx_valid),
    .ing_req_head    (req_head[3]),
    .ing_req_cleared (req_cleared[3]),
    .ing_rsp_head    (rsp_head[3]),
    .ing_data        (ing_data[3]),
    .ing_valid       (ing_valid[3]),
    .ing_last        (ing_last[3]),
    .ing_req_grant   (req_grant_q[3]),
    .ing_rsp_grant   (rsp_grant_q[3]),
    .egr_data        (out_data[3]),
    .egr_valid       (out_valid[3]),
    .egr_last        (out_last[3]),
    .egr_credit      (egr_credit[3]),
    .egr_done        (egr_done[3]),
    .fc_req_credit   (fc_req_credit[3]),
    .fc_rsp_credit   (fc_rsp_credit[3]),
    .cfg_route       (cfg_route),
    .cfg_link_enable (cfg_link_enable[3]),
    .cfg_retrain     (cfg_retrain[3]),
    .sts_link_up     (sts_link_up[3]),
    .sts_state_lost  (sts_state_lost[3]),
    .sts_crc_error   (sts_crc_error[3]),
    .sts_replay      (sts_replay[3]),
    .sts_retrain     (sts_retrain[3]),
    .sts_eb_overflow (sts_eb_overflow[3]),
    .sts_replay_wait (sts_replay_wait[3])
  );

  // ---------------------------------------------------------------- grant registers above the partitions
  tgw_grant_stage u_grant0 (
    .clk          (core_clk_muxed),
    .rst_n        (core_rst_sync_n),
    .req_grant_in (req_grant[0]),
    .rsp_grant_in (rsp_grant[0]),
    .req_grant_q  (req_grant_q[0]),
    .rsp_grant_q  (rsp_grant_q[0])
  );

  tgw_grant_stage u_grant1 (
    .clk          (core_clk_muxed),
    .rst_n        (core_rst_sync_n),
    .req_grant_in (req_grant[1]),
    .rsp_grant_in (rsp_grant[1]),
    .req_grant_q  (req_grant_q[1]),
    .rsp_grant_q  (rsp_grant_q[1])
  );

  tgw_grant_stage u_grant2 (
    .clk          (core_clk_muxed),
    .rst_n        (core_rst_sync_n),
    .req_grant_in (req_grant[2]),
    .rsp_grant_in (rsp_grant[2]),
    .req_grant_q  (req_grant_q[2]),
    .rsp_grant_q  (rsp_grant_q[2])
  );

  tgw_grant_stage u_grant3 (
    .clk          (core_clk_muxed),
    .rst_n        (core_rst_sync_n),
    .req_grant_in (req_grant[3]),
    .rsp_grant_in (rsp_grant[3]),
    .req_grant_q  (req_grant_q[3]),
    .rsp_grant_q  (rsp_grant_q[3])
  );

  // ---------------------------------------------------------------- arbiter
  logic [3:0]       link_up_q;
  logic             entry_free;
  logic [4:0]       reset_hold;
  logic             retire_valid;
  logic [1:0]       retire_port;
  logic             retire_grant;
  logic             alloc_valid;
  logic [1:0]       alloc_source;
  logic [2:0]       alloc_port;
  logic             alloc_done;
  logic [1:0]       alloc_status;
  logic             local_credit;
  logic             s_axis_full;
  logic [4:0][4:0]  out_grant;
  logic [4:0]       stitch_grant;
  logic [3:0]       unroutable_event;
  logic [3:0]       link_drop_event;

  tgw_arbiter u_arbiter (
    .clk              (core_clk_muxed),
    .rst_n            (core_rst_sync_n),
    .req_head         (req_head),
    .rsp_valid        ({rsp_head[3][8], rsp_head[2][8], rsp_head[1][8], rsp_head[0][8]}),
    .req_grant        (req_grant),
    .rsp_grant        (rsp_grant),
    .link_up          (sts_link_up),
    .state_lost       (sts_state_lost),
    .fc_req_credit    (fc_req_credit),
    .fc_rsp_credit    (fc_rsp_credit),
    .egr_credit       (egr_credit),
    .local_credit     (local_credit),
    .link_up_q        (link_up_q),
    .entry_free       (entry_free),
    .reset_hold       (reset_hold),
    .retire_valid     (retire_valid),
    .retire_port      (retire_port),
    .retire_grant     (retire_grant),
    .alloc_valid_q    (alloc_valid),
    .alloc_source_q   (alloc_source),
    .alloc_port_q     (alloc_port),
    .alloc_done_q     (alloc_done),
    .alloc_status_q   (alloc_status),
    .s_axis_full      (s_axis_full),
    .out_grant_q      (out_grant),
    .stitch_grant_q   (stitch_grant),
    .unroutable_q     (unroutable_event),
    .link_drop_q      (link_drop_event)
  );

  // ---------------------------------------------------------------- crossbar
  logic             tag_valid;
  logic [1:0]       tag_source;
  logic [7:0]       tag_value;
  logic [127:0]     retire_data;
  logic             retire_data_valid;
  logic             retire_data_last;
  logic [127:0]     local_data;
  logic             local_valid;
  logic             local_last;

  tgw_crossbar u_crossbar (
    .clk          (core_clk_muxed),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .ing_data     (ing_data),
    .ing_valid    (ing_valid),
    .ing_last     (ing_last),
    .retire_data  (retire_data),
    .retire_valid (retire_data_valid),
    .retire_last  (retire_data_last),
    .tag_valid    (tag_valid),
    .tag_source   (tag_source),
    .tag_value    (tag_value),
    .out_grant_q  (out_grant),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .local_data   (local_data),
    .local_valid  (local_valid),
    .local_last   (local_last)
  );

  // ---------------------------------------------------------------- reorder table and stitch buffer
  localparam int INDEX_BITS = (REORDER_ENTRIES > 32) ? 6 : (REORDER_ENTRIES > 16) ? 5 : 4;

  logic [3:0][15:0]       ing_header;
  logic [3:0][7:0]        rsp_tag;
  logic                   check_valid;
  logic [2:0]             check_port;
  logic [7:0]             check_tag;
  logic                   write_match;
  logic [INDEX_BITS-1:0]  write_index;
  logic                   read_enable;
  logic [6:0]             read_address;
  logic [127:0]           read_data;
  logic [127:0]           s_axis_beat0;
  logic [127:0]           s_axis_beat1;
  logic [3:0]             die_id;
  logic [3:0]             timeout;
  logic                   stale_event;
  logic                   timeout_event;
  logic                   discard_event;
  logic [7:0]             reorder_occupied;
  logic [7:0]             reorder_quarantined;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ing_header[n] = ing_data[n][TAG_LSB + 7:DEST_LSB];
      rsp_tag[n]    = rsp_head[n][7:0];
    end
  end

  // The arbiter never grants non-posted requests in two cycles running, so
  // the free flag need not look past the tail and its look-ahead is tied off.
  tgw_reorder_table #(
    .ENTRIES (REORDER_ENTRIES)
  ) u_reorder (
    .clk                 (core_clk_muxed),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .non_posted_grant    (1'b0),
    .entry_free_q        (entry_free),
    .alloc_valid_q       (alloc_valid),
    .alloc_source_q      (alloc_source),
    .alloc_port_q        (alloc_port),
    .alloc_done_q        (alloc_done),
    .alloc_status_q      (alloc_status),
    .ing_cleared         (req_cleared),
    .ing_header          (ing_header),
    .tag_valid_q         (tag_valid),
    .tag_source_q        (tag_source),
    .tag_value_q         (tag_value),
    .check_valid_q       (check_valid),
    .check_port_q        (check_port),
    .check_tag_q         (check_tag),
    .write_match         (write_match),
    .write_index         (write_index),
    .retire_valid_q      (retire_valid),
    .retire_port_q       (retire_port),
    .retire_grant        (retire_grant),
    .read_enable_q       (read_enable),
    .read_address_q      (read_address),
    .read_data           (read_data),
    .retire_data         (retire_data),
    .retire_data_valid_q (retire_data_valid),
    .retire_data_last_q  (retire_data_last),
    .link_up_q           (link_up_q),
    .state_lost          (sts_state_lost),
    .out_grant_q         (out_grant),
    .egr_done            (egr_done),
    .local_done          (local_credit),
    .die_id              (die_id),
    .timeout             (timeout),
    .stale_q             (stale_event),
    .timeout_q           (timeout_event),
    .discard_q           (discard_event),
    .occupied_q          (reorder_occupied),
    .quarantined_q       (reorder_quarantined),
    .reset_hold_q        (reset_hold)
  );

  tgw_stitch_buffer #(
    .ENTRIES (REORDER_ENTRIES)
  ) u_stitch (
    .clk            (core_clk_muxed),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .stitch_grant_q (stitch_grant),
    .rsp_tag        (rsp_tag),
    .ing_data       (ing_data),
    .s_axis_beat0   (s_axis_beat0),
    .s_axis_beat1   (s_axis_beat1),
    .check_valid_q  (check_valid),
    .check_port_q   (check_port),
    .check_tag_q    (check_tag),
    .write_match    (write_match),
    .write_index    (write_index),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // ---------------------------------------------------------------- local link
  tgw_local_link u_local (
    .clk            (core_clk_muxed),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .beat_data      (local_data),
    .beat_valid     (local_valid),
    .beat_last      (local_last),
    .local_credit   (local_credit),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .s_axis_full_q  (s_axis_full),
    .s_axis_grant_q (stitch_grant[4]),
    .s_axis_beat0   (s_axis_beat0),
    .s_axis_beat1   (s_axis_beat1)
  );

  // ---------------------------------------------------------------- register port
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [7:0]  access_wdata;
  logic [31:0] access_rdata;

  tgw_csr_bridge u_csr_bridge (
    .reg_clk      (reg_clk_muxed),
    .reg_rst_n    (reg_rst_sync_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_word     (csr_addr[11:2]),
    .csr_wdata    (csr_wdata[7:0]),
    .csr_rdata    (csr_rdata),
    .csr_ack      (csr_ack),
    .core_clk     (core_clk_muxed),
    .core_rst_n   (core_rst_sync_n),
    .access       (access),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  tgw_registers u_registers (
    .clk                 (core_clk_muxed),
    .rst_n               (core_rst_sync_n),
    .access              (access),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .die_id              (die_id),
    .timeout             (timeout),
    .link_enable         (cfg_link_enable),
    .retrain             (cfg_retrain),
    .route               (cfg_route),
    .link_up             (link_up_q),
    .reorder_occupied    (reorder_occupied),
    .reorder_quarantined (reorder_quarantined),
    .unroutable_event    (unroutable_event),
    .link_drop_event     ({discard_event, link_drop_event}),
    .stale_event         (stale_event),
    .timeout_event       (timeout_event),
    .crc_error           (sts_crc_error),
    .replay              (sts_replay),
    .retrain_event       (sts_retrain),
    .eb_overflow         (sts_eb_overflow)
  );

endmodule
