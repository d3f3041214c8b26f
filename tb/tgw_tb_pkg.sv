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
  real core_release_ns = 0.0;    // last release of core_rst_n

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
  logic [7:0] hold_tag           [4] = '{8'd0, 8'd0, 8'd0, 8'd0};   // gateway tag of the held request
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
  int         pattern_burst      [4] = '{0, 0, 0, 0};   // pattern beats sent once while up
  int         near_pattern_lane  [4] = '{-1, -1, -1, -1};   // lane of the burst that carries 0x00 instead
  int         pattern_length     [4] = '{64, 64, 64, 64};   // least pattern beats of a training
  bit         drop_train_acks    [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // lose train flits with train_ack until the gateway is up
  bit         silent_handshake   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // no train flits until the gateway retrains
  int         extra_credits      [4] = '{0, 0, 0, 0};   // receive queues deeper than QUEUE_DEPTH
  int         sink_rate          [4] = '{100, 100, 100, 100};   // percent of cycles with a queue pop
  int         response_sink_rate [4] = '{100, 100, 100, 100};   // share of those pops that take a response
  bit         corrupt_rx_each    [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // every new flit while no replay is awaited
  int         duplicate_answers  [4] = '{0, 0, 0, 0};   // answers sent twice, the copy with another payload
  int         bad_flits          [4] = '{0, 0, 0, 0};   // update flits sent with a bad CRC
  int         bad_credit_flits   [4] = '{0, 0, 0, 0};   // update flits with counts 8 ahead and a bad CRC
  bit         spoil_train_flits  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // every other train flit with state_lost inverted and a bad CRC
  int         spoil_after_up     [4] = '{0, 0, 0, 0};   // flits sent with a bad CRC once the next training ends
  int         lone_marker_lane   [4] = '{-1, -1, -1, -1};   // a fill and a marker byte ahead of the pattern of a training the gateway starts
  flit_t      stale_responses    [4][$];                // responses sent ahead of answers
  int         marker_rate        = 0;                   // percent of request payload bytes set to the marker
  int         lose_copies        [4] = '{0, 0, 0, 0};   // arrivals of the next gateway flit to corrupt
  int         lose_next_copies   [4] = '{0, 0, 0, 0};   // arrivals of the flit after that one to corrupt, from its acceptance
  int         lose_group         [4] = '{-1, -1, -1, -1};   // that flit's sequence number / 16 modulo 8, -1 any
  int         stray_train        [4] = '{0, 0, 0, 0};   // unsolicited train flits sent while up
  bit         corrupt_updates    [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // every gateway update flit with a bad CRC
  bit         hold_answers       [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // answers wait until released
  bit         spoil_train_acks   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // train flits with train_ack sent with a bad CRC
  bit         stale_naks         [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // two NAKs one acknowledge behind after each answer until the gateway is up
  bit         retrain_on_accept  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // retrain before the next accepted flit is acknowledged
  bit         hide_ack_update    [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // next new acknowledge lost, and the flit after it
  int         pattern_gap        [4] = '{-1, -1, -1, -1};   // idle cycle in the next pattern burst, after this many beats
  int         split_marker_lane  [4] = '{-1, -1, -1, -1};   // fill bytes three and four beats ahead of a pattern, a marker on this lane
  int         early_marker_lane  [4] = '{-1, -1, -1, -1};   // fill bytes one beat ahead of a pattern, on this lane a marker after a fill three beats ahead
  int         lose_count_half    [4] = '{-1, -1, -1, -1};   // lost flit only with its request count in this half (bit 7)
  int         lose_answer_copies [4] = '{0, 0, 0, 0};   // copies of the next answer sent, first send and replays, to corrupt
  bit         lose_answer_whole  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // those copies lose both beats on the channel instead
  int         lose_sent_copies   [4][$];                // copies to lose of each next new sequenced flit, first send and replays
  bit         lose_sent_whole    [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // those copies lose both beats on the channel, else their CRC
  bit         lose_copies_whole  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // gateway flits lost by lose_copies vanish whole, so no NAK follows

  // ==========================================================================
  // Far-die statistics
  // ==========================================================================
  bit         link_up            [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int         trainings          [4] = '{0, 0, 0, 0};
  int         wait_trainings     [4] = '{0, 0, 0, 0};   // trainings started by a flit's wait limit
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
  int         last_training      [4] = '{0, 0, 0, 0};   // cycles of the last completed training
  int         unacked_peak       [4] = '{0, 0, 0, 0};   // new gateway flits ahead of the last acknowledge sent
  real        gateway_attempt    [4] = '{0.0, 0.0, 0.0, 0.0};   // cycles between gateway patterns around a silent handshake
  int         burst_bad_flits    [4] = '{0, 0, 0, 0};   // flits of a pattern burst with a bad CRC
  int         request_depth_peak [4] = '{0, 0, 0, 0};
  int         credit_left_req    [4] = '{0, 0, 0, 0};   // far credit minus flits sent, per class
  int         credit_left_rsp    [4] = '{0, 0, 0, 0};
  int         answers_waiting    [4] = '{0, 0, 0, 0};
  int         rx_quiet           [4] = '{0, 0, 0, 0};   // cycles since the last valid beat from an up gateway
  int         idle_gap_max       [4] = '{0, 0, 0, 0};
  int         updates_lost       [4] = '{0, 0, 0, 0};
  int         copies_lost        [4] = '{0, 0, 0, 0};
  int         stale_naks_sent    [4] = '{0, 0, 0, 0};
  bit         copy_held          [4] = '{1'b0, 1'b0, 1'b0, 1'b0};  // a lost gateway flit is still expected
  int         ack_lead_max       [4] = '{0, 0, 0, 0};   // lead of sent counts over the lost flit's own
  int         req_lead_max       [4] = '{0, 0, 0, 0};
  int         rsp_lead_max       [4] = '{0, 0, 0, 0};
  real        last_accept_ns     [4] = '{0.0, 0.0, 0.0, 0.0};
  real        answer_copy_ns     [4] = '{-1.0, -1.0, -1.0, -1.0};   // first spoiled answer copy at this end's pins
  real        answer_kept_ns     [4] = '{-1.0, -1.0, -1.0, -1.0};   // first intact copy of that answer
  real        pattern_seen_ns    [4] = '{0.0, 0.0, 0.0, 0.0};   // first beat of the gateway's last pattern
  int         train_rsp_first    [4] = '{0, 0, 0, 0};   // response count of the gateway's first and last train flit
  int         train_rsp_last     [4] = '{0, 0, 0, 0};
  int         first_rsp_count    [4] = '{-1, -1, -1, -1};   // response count of its first other flit after training
  int         first_req_count    [4] = '{-1, -1, -1, -1};
  int         gateway_req_count  [4] = '{0, 0, 0, 0};      // last request count taken from the gateway
  real        pattern_start_ns   [4] = '{0.0, 0.0, 0.0, 0.0};   // first beat of this end's last pattern at its pins
  int         handshake_restarts [4] = '{0, 0, 0, 0};   // trainings started on 128 gateway pattern beats in the handshake
  int         pattern_beats_sent [4] = '{0, 0, 0, 0};   // pattern beats of the far die's latest training attempt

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
  int         local_gap_rate     = 0;     // percent of s_axis transfers followed by idle cycles
  int         local_duplicates   = 0;     // answers sent twice, the copy with another payload
  int         local_wait_max     = 0;     // longest run of cycles with s_axis_tvalid and no tready
  real        local_first        = 0.0;   // beat 0 times on m_axis in the spacing window
  real        local_last         = 0.0;
  int         local_count        = 0;
  bit         local_in_order     = 1'b0;  // due answers leave in the order of their requests
  int         local_hold_source  = -1;    // request whose answer waits for local_release
  int         local_hold_serial  = -1;
  bit         local_release      = 1'b0;
  bit         local_holding      = 1'b0;  // the held answer has not been offered yet
  real        local_held_offer_ns = -1.0; // first cycle of the held answer on s_axis
  bit         local_watching     = 1'b0;  // requests taken with local_watch_tag are counted
  logic [7:0] local_watch_tag    = 8'd0;  // the held request's tag once it is taken
  int         local_watch_count  = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic int take_serial(int port);
    next_serial[port]++;
    return next_serial[port] - 1;
  endfunction

  function automatic flit_t new_request(int port, logic [1:0] kind, logic [3:0] die);
    logic [7:0] tag;
    flit_t flit;
    if (kind == KIND_NONPOSTED) begin
      tag = next_tag[port];
      next_tag[port]++;
    end else begin
      tag = 8'($urandom);
    end
    flit = make_request(kind, port, die, tag, take_serial(port));
    // payload bytes above the serial number and port
    if (marker_rate > 0) begin
      for (int i = 8; i < 25; i++) begin
        if ($urandom_range(99, 0) < marker_rate) flit[8*i +: 8] = TRAIN_MARKER;
      end
    end
    return flit;
  endfunction

  // A response that no entry waits for, so the gateway drops it. Its tag is
  // none of the gateway's tags of requests still unanswered on that output.
  function automatic flit_t stale_response(int port);
    flit_t      flit;
    logic [7:0] tag;
    bit         taken;
    do begin
      tag   = 8'($urandom);
      taken = 1'b0;
      for (int source = 0; source < 4; source++) begin
        foreach (requests[source][serial]) begin
          if (kind_of(requests[source][serial].flit) == KIND_NONPOSTED && requests[source][serial].delivered
              && !requests[source][serial].answered && requests[source][serial].output_port == 3'(port)
              && requests[source][serial].gateway_tag == tag) begin
            taken = 1'b1;
          end
        end
      end
    end while (taken);
    flit = make_request(KIND_RESPONSE, port, 4'(port), tag, take_serial(port));
    flit[STATUS_LSB +: 4] = STATUS_OK;
    return flit;
  endfunction

  // The copy of an answer that the gateway must drop
  function automatic flit_t altered_answer(flit_t answer);
    answer[PAYLOAD_LSB + 40 +: 32] = ~answer[PAYLOAD_LSB + 40 +: 32];
    return answer;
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
    local_count = 0;
  endfunction

  function automatic real spacing(real first, real last, int count);
    if (count < 2) return 1.0e9;
    return (last - first) / period_ns / real'(count - 1);
  endfunction

endpackage
