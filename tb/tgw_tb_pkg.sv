// ============================================================================
// tgw_tb_pkg.sv : bench controls and statistics shared by its models
// ============================================================================
`timescale 1ns/1ps
package tgw_tb_pkg;
  import tgw_pkg::*;
  import tgw_ref_pkg::*;

  // ==========================================================================
  // Run state
  // ==========================================================================
  real period_ns       = 0.941;
  bit  judging         = 1'b0;   // reset has acted, outputs are checked
  bit  measuring       = 1'b0;   // flit spacing window is open
  bit  stop_models     = 1'b0;

  // ==========================================================================
  // Far-die controls, one entry for each port
  // ==========================================================================
  int         generate_left      [4] = '{0, 0, 0, 0};   // requests still to make, -1 without end
  int         nonposted_every    [4] = '{0, 0, 0, 0};   // every Nth request is non-posted, 0 never
  logic [3:0] posted_die         [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
  logic [3:0] nonposted_die      [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
  flit_t      injected           [4][$];                // requests placed ahead of generated ones
  int         next_serial        [4] = '{0, 0, 0, 0};
  logic [7:0] next_tag           [4] = '{8'd0, 8'd0, 8'd0, 8'd0};

  bit         sink_ready         [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int         answer_delay       [4] = '{40, 40, 40, 40};
  bit         answering          [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int         hold_source        [4] = '{-1, -1, -1, -1};  // request whose answer is held
  int         hold_serial        [4] = '{-1, -1, -1, -1};
  int         hold_cycles        [4] = '{0, 0, 0, 0};
  real        hold_release_ns    [4] = '{0.0, 0.0, 0.0, 0.0};
  int         answers_sent       [4] = '{0, 0, 0, 0};
  int         answers_acked      [4] = '{0, 0, 0, 0};

  // error injection, counts of events still to make
  int         corrupt_tx         [4] = '{0, 0, 0, 0};   // outgoing sequenced flits
  int         corrupt_tx_rate    [4] = '{0, 0, 0, 0};   // per 1000 outgoing sequenced flits
  int         corrupt_rx         [4] = '{0, 0, 0, 0};   // incoming sequenced flits
  int         corrupt_rx_rate    [4] = '{0, 0, 0, 0};
  int         drop_own_nak       [4] = '{0, 0, 0, 0};
  int         drop_gateway_nak   [4] = '{0, 0, 0, 0};
  int         drop_tx_beat       [4] = '{0, 0, 0, 0};
  int         extra_tx_beat      [4] = '{0, 0, 0, 0};
  int         drop_rx_beat       [4] = '{0, 0, 0, 0};
  int         extra_rx_beat      [4] = '{0, 0, 0, 0};
  bit         lose_state         [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // retrain reporting state_lost
  bit         retrain            [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit         abandon            [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // give up unacknowledged flits and traffic
  int         beat_gap_rate      [4] = '{0, 0, 0, 0};   // per 100 flits sent with a gap between beats
  logic [1:0] lane_skew          [4][16];
  bit         expect_state_lost  [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // ==========================================================================
  // Far-die statistics
  // ==========================================================================
  bit         link_up            [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int         trainings          [4] = '{0, 0, 0, 0};
  int         state_clears       [4] = '{0, 0, 0, 0};
  int         naks_sent          [4] = '{0, 0, 0, 0};
  int         naks_received      [4] = '{0, 0, 0, 0};
  int         replays_started    [4] = '{0, 0, 0, 0};
  int         timer_replays      [4] = '{0, 0, 0, 0};
  int         gateway_replays    [4] = '{0, 0, 0, 0};   // backward steps of the incoming sequence
  int         crc_errors_seen    [4] = '{0, 0, 0, 0};
  int         corrupted_sent     [4] = '{0, 0, 0, 0};
  int         unacked_count      [4] = '{0, 0, 0, 0};
  int         window_max         [4] = '{0, 0, 0, 0};   // flits seen ahead of a missing one, plus it
  int         rate_holds_sent    [4] = '{0, 0, 0, 0};
  int         rate_holds_seen    [4] = '{0, 0, 0, 0};
  int         buffer_max         [4] = '{0, 0, 0, 0};
  real        ack_latency_min    [4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real        replay_latency_max [4] = '{0.0, 0.0, 0.0, 0.0};
  int         replay_samples     [4] = '{0, 0, 0, 0};
  int         tx_backlog         [4] = '{0, 0, 0, 0};
  int         credit_stalls      [4] = '{0, 0, 0, 0};   // slots with a request ready and no credit
  real        credit_return_sum  [4] = '{0.0, 0.0, 0.0, 0.0};  // request flit at the pins to its credit back
  int         credit_returns     [4] = '{0, 0, 0, 0};
  int         flits_received     [4] = '{0, 0, 0, 0};
  int         flits_sent         [4] = '{0, 0, 0, 0};

  // flit spacing, times in ns of the first beat at the pins
  real        tx_first [4], tx_last [4], rx_first [4], rx_last [4];
  int         tx_count [4] = '{0, 0, 0, 0};
  int         rx_count [4] = '{0, 0, 0, 0};

  // ==========================================================================
  // Local controller controls and statistics
  // ==========================================================================
  int         local_ready_rate   = 100;   // percent of cycles with m_axis_tready 1
  bit         local_answering    = 1'b1;
  int         local_delay_min    = 6;
  int         local_delay_max    = 40;
  int         local_requests     = 0;
  int         local_answers      = 0;
  flit_t      local_injected [$];         // flits sent on s_axis ahead of answers
  int         local_first_cycle_offer = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic int take_serial(int port);
    next_serial[port]++;
    return next_serial[port] - 1;
  endfunction

  function automatic flit_t new_request(int port, logic [1:0] kind, logic [3:0] die);
    logic [7:0] tag;
    if (kind == KIND_NONPOSTED) begin
      tag = next_tag[port];
      next_tag[port]++;
    end else begin
      tag = 8'($urandom);
    end
    return make_request(kind, port, die, tag, take_serial(port));
  endfunction

  function automatic void configure_traffic(int port, int count, int every,
                                            logic [3:0] posted, logic [3:0] nonposted);
    generate_left[port]   = count;
    nonposted_every[port] = every;
    posted_die[port]      = posted;
    nonposted_die[port]   = nonposted;
  endfunction

  function automatic void reset_spacing();
    for (int port = 0; port < 4; port++) begin
      tx_count[port] = 0;
      rx_count[port] = 0;
    end
  endfunction

  function automatic real spacing(real first, real last, int count);
    if (count < 2) return 1.0e9;
    return (last - first) / period_ns / real'(count - 1);
  endfunction

endpackage
