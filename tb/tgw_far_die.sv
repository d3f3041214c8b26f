// ============================================================================
// tgw_far_die.sv : far-die link model for one RDI port
// ============================================================================
`timescale 1ns/1ps
module tgw_far_die
  import tgw_pkg::*;
  import tgw_ref_pkg::*;
  import tgw_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,          // far-die clock, forwarded as rx_clkN
  input  logic         sample_clk,   // clock of the gateway's transmit pins
  output logic [127:0] tx_data,
  output logic         tx_valid,
  input  logic [127:0] rx_data,
  input  logic         rx_valid
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // Receive and transmit stages give the far die its 20-cycle share of the
  // credit loop: buffer read 1, receive 9, transmit 9 and slot alignment 1.
  localparam int RX_STAGES     = 9;
  localparam int TX_STAGES     = 9;
  localparam int CHANNEL       = 2;
  localparam int BUFFER_BEATS  = 8;
  localparam int HOLD_LEVEL    = 4;
  localparam int TRAIN_LIMIT   = 2048;
  localparam int RESTART_RUN   = 128;   // pattern beats in a row that restart a handshake
  localparam int REPLAY_TIMER  = 256;
  localparam int REPLAY_LIMIT  = 8;
  localparam int EPOCH_CYCLES  = 256;
  localparam int WAIT_EPOCHS   = 8;     // epoch ends that a noted flit may stay unacknowledged

  // A train flit from an up gateway answers one of ours, so it arrives
  // within a round trip of our last one. The limit is a few round trips.
  localparam int ANSWER_LIMIT  = 200;

  // A NAK or replay timer brings a sequenced flit well within this many
  // cycles while a gateway flit is unacknowledged.
  localparam int IDLE_JUDGE    = 300;

  // The gateway's end of a link can come up a little after this one, so
  // flits that other ports send in the first cycles after training may still
  // be dropped. Everything still headed here then is marked once more.
  localparam int MARK_DELAY    = 64;

  // A flit's last bytes on a skewed lane only leave the channel with later
  // valid beats. Two update flits follow the last flit of a burst so that no
  // flit is held in the channel while the link is quiet.
  localparam int FLUSH_FLITS   = 2;

  // An update flit after this many quiet cycles may be the keep-alive, which
  // repeats the last link fields after 256 cycles without a flit.
  localparam int QUIET_REPEAT  = 200;

  // A stale count aliases into the acceptance window once it is 232 credits
  // or 192 acknowledges behind, so a sender keeps every count it sends
  // within these leads of its oldest unacknowledged flit.
  localparam int CREDIT_LEAD_LIMIT = 256 - QUEUE_DEPTH - 1;
  localparam int ACK_LEAD_LIMIT    = 256 - ACK_WINDOW - 1;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic         first_sequenced;   // beat 0 of a sequenced flit
    logic         timed_last;        // beat 1 of a flit whose arrival is timed
    logic         last_nak;          // beat 1 of a NAK
    logic         first_pattern;     // first beat of a pattern
    logic         lost;              // dropped by the channel, never valid at the gateway
    logic         kept;              // beat 0 of the first intact copy after lost answer copies
    logic [7:0]   seq;
  } beat_t;

  // ==========================================================================
  // State
  // ==========================================================================
  longint       cycle = 0;

  // receive
  logic [127:0] channel_data  [CHANNEL];
  logic         channel_valid [CHANNEL];
  real          channel_time  [CHANNEL];
  logic [127:0] buffer_data [$];
  real          buffer_time [$];
  logic [127:0] rx_stage_data  [RX_STAGES];
  logic         rx_stage_valid [RX_STAGES];
  real          rx_stage_time  [RX_STAGES];
  int           pattern_run = 0;
  int           handshake_run = 0;   // pattern beats in a row since this end's handshake began
  longint       sampled_cycle = 0;
  int           still_samples = 0;   // samples in a row without a far-die clock edge
  bit           framed = 1'b0;
  bit           beat_phase = 1'b0;
  logic [127:0] first_beat;
  real          first_beat_time;
  logic [7:0]   rx_expected = 8'd0;
  logic [7:0]   last_seq_seen = 8'd255;
  bit           nak_sent = 1'b0;
  bit           nak_pending = 1'b0;
  logic [7:0]   nak_expected;
  bit           replay_awaited = 1'b0;
  real          nak_pin_time = -1.0;
  flit_t        request_queue [$];
  flit_t        response_queue [$];
  logic [7:0]   advertised_req = 8'd24;
  logic [7:0]   advertised_rsp = 8'd24;

  // transmit
  logic [7:0]   next_seq = 8'd0;
  logic [7:0]   ack_num = 8'd255;
  flit_t        retry [64];
  real          completion_time [256];
  bit           completion_valid [256];
  bit           replaying = 1'b0;
  logic [7:0]   replay_ptr;
  int           replay_timer = 0;
  int           replay_count = 0;
  logic [7:0]   sent_req = 8'd0;
  logic [7:0]   sent_rsp = 8'd0;
  logic [7:0]   far_req = 8'd24;
  logic [7:0]   far_rsp = 8'd24;
  bit           owe_empty = 1'b0;
  bit           last_slot_empty = 1'b0;
  bit           owe_train = 1'b0;
  logic [7:0]   last_ack_sent = 8'd0;
  logic [7:0]   last_req_sent = 8'd0;
  logic [7:0]   last_rsp_sent = 8'd0;
  bit           last_hold_sent = 1'b0;
  int           flush_left = 0;
  flit_t        send_requests [$];
  logic [7:0]   credited_seq [$];
  flit_t        send_responses [$];
  flit_t        answer_flit [$];
  longint       answer_due [$];
  beat_t        tx_pending [$];
  beat_t        tx_stage [TX_STAGES];
  beat_t        pin_stage [CHANNEL];
  logic [127:0] skew_history [3];
  longint       skew_index = 0;
  beat_t        completion_at [longint];
  int           max_skew = 0;
  int           generated = 0;
  bit           answer_copy_held = 1'b0;
  bit           answer_pin_open = 1'b0;
  bit           answer_kept_due = 1'b0;
  logic [7:0]   answer_copy_seq;
  int           copies_left [256];     // copies of each sent flit still to lose

  // wait limit, in sequenced flits sent since the start, which never wrap
  longint       sent_total = 0;
  int           epoch_cycles = 0;
  int           epoch_count = 0;
  bit           epoch_noted [WAIT_EPOCHS];
  longint       epoch_mark [WAIT_EPOCHS];     // flits sent by that epoch end
  bit           wait_limit_due = 1'b0;

  // training
  bit           training = 1'b0;
  bit           link_is_up = 1'b0;
  bit           pattern_phase = 1'b0;
  int           pattern_sent = 0;
  bit           aligned = 1'b0;
  bit           got_train = 1'b0;
  bit           got_train_ack = 1'b0;
  bit           sent_train_ack = 1'b0;
  bit           own_state_lost = 1'b1;
  bit           far_state_lost = 1'b0;
  logic [7:0]   far_expected = 8'd0;
  logic [7:0]   train_req_credit = 8'd24;
  logic [7:0]   train_rsp_credit = 8'd24;
  int           train_timer = 0;
  bit           far_end_up = 1'b0;
  bit           first_seq_open = 1'b0;   // the gateway has retrained, its first sequenced flit is judged
  bit           first_seq_seen = 1'b0;
  logic [7:0]   first_seq;
  bit           state_cleared = 1'b0;
  bit           counts_open = 1'b0;      // first counts after a cleared state still to judge
  real          release_judged_ns = -1.0;   // core_rst_n release whose first gateway pattern was judged
  int           train_flits_sent = 0;
  longint       last_train_cycle = 0;
  int           spoil_left = 0;
  bit           answers_judged = 1'b0;
  logic [1:0]   base_skew [16];
  bit           skew_changed = 1'b0;
  longint       mark_again_at = -1;
  longint       training_start = 0;
  bit           gateway_seen_up = 1'b0;
  bit           silent = 1'b0;
  real          pattern_edge_ns = 0.0;
  real          silent_from_ns = 0.0;

  // lost gateway flit and the credit check
  flit_t        copy_flit;
  logic [7:0]   copy_seq;
  bit           ack_lead_failed = 1'b0;
  bit           credit_lead_failed = 1'b0;
  bit           cover_failed = 1'b0;
  bit           hide_next_update = 1'b0;
  int           same_updates = 0;      // update flits in a row with the link fields of the flit before
  logic [RATE_HOLD_BIT-ACK_LSB:0] last_fields;
  real          last_flit_end = 0.0;
  bit           padding_failed = 1'b0;
  bit           last_may_be_stale = 1'b0;
  int           naks_owed = 0;

  // pattern, sequence and link-field order of the gateway
  real          pattern_beat_ns = 0.0;
  int           marker_at = -1;
  bit           seq_tracked = 1'b0;
  logic [7:0]   gateway_seq;
  bit           misframed = 1'b0;
  bit           order_failed = 1'b0;
  bit           stray_sent = 1'b0;
  real          sequenced_ns = 0.0;
  bit           idle_tracked = 1'b0;
  logic [7:0]   idle_ack;
  logic [7:0]   idle_req;
  logic [7:0]   idle_rsp;

  // ==========================================================================
  // Small helpers
  // ==========================================================================
  function automatic int unacked();
    return int'(8'(next_seq - ack_num - 8'd1));
  endfunction

  function automatic int depth();
    return QUEUE_DEPTH + extra_credits[PORT];
  endfunction

  function automatic bit rate_hold_now();
    return buffer_data.size() > HOLD_LEVEL;
  endfunction

  function automatic flit_t with_fields(flit_t flit);
    flit[ACK_LSB +: 8]      = rx_expected - 8'd1;
    flit[REQ_CRED_LSB +: 8] = advertised_req;
    flit[RSP_CRED_LSB +: 8] = advertised_rsp;
    flit[RATE_HOLD_BIT]     = rate_hold_now();
    last_ack_sent  = flit[ACK_LSB +: 8];
    last_req_sent  = advertised_req;
    last_rsp_sent  = advertised_rsp;
    last_hold_sent = flit[RATE_HOLD_BIT];
    if (flit[RATE_HOLD_BIT]) rate_holds_sent[PORT]++;
    return flit;
  endfunction

  function automatic bit fields_changed();
    return last_ack_sent != rx_expected - 8'd1 || last_req_sent != advertised_req
        || last_rsp_sent != advertised_rsp || last_hold_sent != rate_hold_now();
  endfunction

  function automatic flit_t flipped(flit_t flit);
    int position;
    position = $urandom_range(255, 0);
    flit[position] = ~flit[position];
    return flit;
  endfunction

  // ==========================================================================
  // Transmit slot contents
  // ==========================================================================
  // A timed flit records when its last byte reaches the gateway, for the
  // acknowledge latency. Replayed and corrupted copies are not timed.
  function automatic void push_flit(flit_t flit, bit sequenced, bit timed, bit nak, logic [7:0] seq,
                                    bit lost = 1'b0, bit kept = 1'b0);
    beat_t beat;
    if (link_is_up && spoil_left > 0) begin
      spoil_left--;
      flit[CRC_LSB] = ~flit[CRC_LSB];
      timed = 1'b0;
    end
    beat                 = '0;
    beat.valid           = 1'b1;
    beat.data            = flit[127:0];
    beat.first_sequenced = sequenced;
    beat.lost            = lost;
    beat.kept            = kept;
    beat.seq             = seq;
    tx_pending.push_back(beat);
    if (beat_gap_rate[PORT] > 0 && $urandom_range(99, 0) < beat_gap_rate[PORT]) begin
      tx_pending.push_back(beat_t'('0));
    end
    beat                 = '0;
    beat.valid           = 1'b1;
    beat.data            = flit[255:128];
    beat.timed_last  = timed;
    beat.last_nak        = nak;
    beat.lost            = lost;
    beat.seq             = seq;
    tx_pending.push_back(beat);
  endfunction

  // A fill byte then a marker byte on one lane, with no other marker within
  // the skew on either side, is no marker group, so the receiver must not
  // align on it.
  function automatic void push_lone_marker(int lane);
    beat_t beat;
    beat       = '0;
    beat.valid = 1'b1;
    for (int i = 0; i < 18; i++) tx_pending.push_back(beat);
    tx_pending[8].data[8*lane +: 8] = TRAIN_FILL;
    tx_pending[9].data[8*lane +: 8] = TRAIN_MARKER;
  endfunction

  // Fill bytes three valid beats ahead of the first pattern marker on every
  // lane but one, and on that lane a marker byte one beat ahead of it with a
  // fill byte four beats ahead. No byte here follows a fill byte directly,
  // so the first marker that counts is the pattern's second.
  function automatic void push_split_marker(int lane);
    beat_t beat;
    beat       = '0;
    beat.valid = 1'b1;
    for (int i = 0; i < 8; i++) tx_pending.push_back(beat);
    for (int other = 0; other < 16; other++) begin
      if (other != lane) tx_pending[5].data[8*other +: 8] = TRAIN_FILL;
    end
    tx_pending[4].data[8*lane +: 8] = TRAIN_FILL;
    tx_pending[7].data[8*lane +: 8] = TRAIN_MARKER;
  endfunction

  // Fill bytes one valid beat ahead of the first pattern marker on every lane
  // but one, and on that lane a marker byte in their place with a fill byte
  // three beats ahead. The other lanes count the pattern's first marker and
  // that lane does not, so the window runs out and every lane aligns on the
  // pattern's second marker. A receiver that took the early marker would
  // lock at once with that lane one beat late.
  function automatic void push_early_marker(int lane);
    beat_t beat;
    beat       = '0;
    beat.valid = 1'b1;
    for (int i = 0; i < 8; i++) tx_pending.push_back(beat);
    for (int other = 0; other < 16; other++) begin
      if (other != lane) tx_pending[7].data[8*other +: 8] = TRAIN_FILL;
    end
    tx_pending[4].data[8*lane +: 8] = TRAIN_FILL;
    tx_pending[7].data[8*lane +: 8] = TRAIN_MARKER;
  endfunction

  function automatic void push_idle_slot();
    tx_pending.push_back(beat_t'('0));
    tx_pending.push_back(beat_t'('0));
  endfunction

  function automatic flit_t train_flit(bit train_ack);
    flit_t flit;
    flit = make_control(CTL_TRAIN, train_ack, own_state_lost, rx_expected);
    flit = with_fields(flit);
    // Train flits always carry the free queue entries, not the cumulative
    // counts. The far end takes them only when training clears link state.
    flit[REQ_CRED_LSB +: 8] = 8'(depth() - request_queue.size());
    flit[RSP_CRED_LSB +: 8] = 8'(depth() - response_queue.size());
    return sealed(flit);
  endfunction

  // Copies of one answer, its first send and then its replays, are spoiled
  // while lose_answer_copies lasts. A copy lost whole keeps the gateway's
  // framing and shows it no error, so only a later sequenced flit or this
  // end's replay timer brings the answer.
  function automatic flit_t answer_copy(flit_t flit, logic [7:0] seq, output bit lost, output bit kept);
    lost = 1'b0;
    kept = 1'b0;
    if (seq != answer_copy_seq) return flit;
    if (!answer_copy_held) begin
      kept            = answer_kept_due;
      answer_kept_due = 1'b0;
      return flit;
    end
    lose_answer_copies[PORT]--;
    if (lose_answer_copies[PORT] == 0) begin
      answer_copy_held = 1'b0;
      answer_kept_due  = 1'b1;
    end
    corrupted_sent[PORT]++;
    lost = lose_answer_whole[PORT];
    return lost ? flit : flipped(flit);
  endfunction

  function automatic flit_t sent_copy(flit_t flit, logic [7:0] seq, inout bit lost);
    if (copies_left[seq] == 0) return flit;
    copies_left[seq]--;
    corrupted_sent[PORT]++;
    if (lose_sent_whole[PORT]) begin
      lost = 1'b1;
      return flit;
    end
    return flipped(flit);
  endfunction

  function automatic void send_new(flit_t content, bit response);
    flit_t      flit;
    logic [7:0] seq;
    bit         corrupted;
    bit         lost;
    bit         kept;
    seq  = next_seq;
    lost = 1'b0;
    kept = 1'b0;
    flit = content;
    flit[SEQ_LSB +: 8] = next_seq;
    flit[NAK_BIT]      = 1'b0;
    flit = sealed(with_fields(flit));
    if (unacked() == 0) replay_timer = 0;
    retry[next_seq[5:0]]       = flit;
    completion_valid[next_seq] = 1'b0;
    copies_left[next_seq]      = lose_sent_copies[PORT].size() > 0 ? lose_sent_copies[PORT].pop_front() : 0;
    next_seq++;
    sent_total++;
    if (response) begin
      sent_rsp++;
    end else begin
      sent_req++;
      credited_seq.push_back(next_seq - 8'd1);
      register_request(PORT, content);
    end
    flits_sent[PORT]++;
    corrupted = corrupt_tx[PORT] > 0
                || (corrupt_tx_rate[PORT] > 0 && $urandom_range(999, 0) < corrupt_tx_rate[PORT]);
    if (corrupted) begin
      if (corrupt_tx[PORT] > 0) corrupt_tx[PORT]--;
      corrupted_sent[PORT]++;
      flit = flipped(flit);
    end
    if (response && lose_answer_copies[PORT] > 0 && !answer_copy_held) begin
      answer_copy_held = 1'b1;
      answer_pin_open  = 1'b1;
      answer_copy_seq  = seq;
      answer_copy_ns[PORT] = -1.0;
      answer_kept_ns[PORT] = -1.0;
      corrupted        = 1'b1;
      flit             = answer_copy(flit, seq, lost, kept);
    end
    if (copies_left[seq] > 0) begin
      corrupted = 1'b1;
      flit      = sent_copy(flit, seq, lost);
    end
    push_flit(flit, 1'b1, !corrupted, 1'b0, seq, lost);
  endfunction

  function automatic bit next_request_ready();
    if (send_requests.size() > 0) return 1'b1;
    if (injected[PORT].size() > 0) begin
      send_requests.push_back(injected[PORT].pop_front());
      return 1'b1;
    end
    if (generate_left[PORT] != 0) begin
      bit nonposted;
      nonposted = nonposted_every[PORT] > 0
                  && (generated % nonposted_every[PORT]) == nonposted_every[PORT] - 1;
      if (nonposted) begin
        send_requests.push_back(new_request(PORT, KIND_NONPOSTED, nonposted_die[PORT]));
      end else begin
        send_requests.push_back(new_request(PORT, KIND_POSTED, posted_die[PORT]));
      end
      generated++;
      if (generate_left[PORT] > 0) generate_left[PORT]--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Transmit order of the link protocol, one choice for each flit slot.
  function automatic void choose_slot();
    if (training) begin
      if (pattern_phase) begin
        beat_t beat;
        beat       = '0;
        beat.valid = 1'b1;
        beat.data  = pattern_beat(pattern_sent % 8 == 0);
        beat.first_pattern = pattern_sent == 0;
        tx_pending.push_back(beat);
        pattern_sent++;
        pattern_beats_sent[PORT] = pattern_sent;
        if (pattern_sent >= pattern_length[PORT] && aligned && pattern_sent % 8 == 0) begin
          pattern_phase = 1'b0;
          if (silent_handshake[PORT]) begin
            silent         = 1'b1;
            silent_from_ns = pattern_edge_ns;
          end
        end
      end else if (silent) begin
        push_idle_slot();
      end else begin
        flit_t flit;
        flit = train_flit(got_train);
        train_flits_sent++;
        if (spoil_train_flits[PORT] && train_flits_sent % 2 == 0) begin
          flit[CTL_STATE_LOST_BIT] = ~flit[CTL_STATE_LOST_BIT];
        end
        if (spoil_train_acks[PORT] && got_train) flit[CRC_LSB] = ~flit[CRC_LSB];
        push_flit(flit, 1'b0, 1'b0, 1'b0, 8'd0);
        last_train_cycle = cycle;
        if (got_train && !(spoil_train_flits[PORT] && train_flits_sent % 2 == 0)) sent_train_ack = 1'b1;
        flush_left = FLUSH_FLITS;
        try_finish();
      end
      return;
    end
    if (!link_is_up) begin
      push_idle_slot();
      return;
    end

    // Pattern beats inside a running link, starting at a flit boundary. An
    // odd count is made even with a random beat so that framing is kept.
    if (pattern_burst[PORT] > 0) begin
      logic [127:0] beats [$];
      for (int i = 0; i < pattern_burst[PORT]; i++) begin
        beats.push_back(pattern_beat(i % 8 == 0));
        if (near_pattern_lane[PORT] >= 0) beats[i][8*near_pattern_lane[PORT] +: 8] = 8'h00;
      end
      if (beats.size() % 2 == 1) beats.push_back({$urandom, $urandom, $urandom, $urandom});
      for (int i = 0; i < beats.size(); i += 2) begin
        if (!crc_good({beats[i+1], beats[i]})) burst_bad_flits[PORT]++;
      end
      foreach (beats[i]) begin
        beat_t beat;
        if (pattern_gap[PORT] == i) tx_pending.push_back(beat_t'('0));
        beat       = '0;
        beat.valid = 1'b1;
        beat.data  = beats[i];
        tx_pending.push_back(beat);
      end
      pattern_burst[PORT] = 0;
      pattern_gap[PORT]   = -1;
      flush_left = FLUSH_FLITS;
      return;
    end

    // Nothing is left unacknowledged, so the gateway's NAK starts no replay.
    if (bad_flits[PORT] > 0 && unacked() == 0) begin
      flit_t flit;
      flit = sealed(with_fields(make_control(CTL_UPDATE, 1'b0, 1'b0, 8'd0)));
      flit[CRC_LSB] = ~flit[CRC_LSB];
      bad_flits[PORT]--;
      corrupted_sent[PORT]++;
      push_flit(flit, 1'b0, 1'b0, 1'b0, 8'd0);
      flush_left = FLUSH_FLITS;
      return;
    end

    // Counts 8 ahead of the true ones under a bad CRC, which the gateway must
    // not take.
    if (bad_credit_flits[PORT] > 0 && unacked() == 0) begin
      flit_t flit;
      flit = sealed(with_fields(make_control(CTL_UPDATE, 1'b0, 1'b0, 8'd0)));
      flit[REQ_CRED_LSB +: 8] = flit[REQ_CRED_LSB +: 8] + 8'd8;
      flit[RSP_CRED_LSB +: 8] = flit[RSP_CRED_LSB +: 8] + 8'd8;
      bad_credit_flits[PORT]--;
      corrupted_sent[PORT]++;
      push_flit(flit, 1'b0, 1'b0, 1'b0, 8'd0);
      flush_left = FLUSH_FLITS;
      return;
    end

    if (owe_empty && !last_slot_empty) begin
      owe_empty       = 1'b0;
      last_slot_empty = 1'b1;
      push_idle_slot();
      return;
    end
    last_slot_empty = 1'b0;

    if (nak_pending) begin
      nak_pending = 1'b0;
      if (drop_own_nak[PORT] > 0) begin
        drop_own_nak[PORT]--;
        push_idle_slot();
      end else begin
        flit_t flit;
        flit = make_control(CTL_UPDATE, 1'b0, 1'b0, 8'd0);
        flit[NAK_BIT] = 1'b1;
        push_flit(sealed(with_fields(flit)), 1'b0, 1'b0, 1'b1, 8'd0);
        naks_sent[PORT]++;
        replay_awaited = 1'b1;
        nak_pin_time   = -1.0;
      end
      flush_left = FLUSH_FLITS;
      return;
    end

    // The acknowledge of these NAKs is the one that the gateway held before
    // the training, which lies outside its window once the exchange is
    // applied. The gateway comes up on an answer, and two NAKs follow each
    // answer, so the flit that it checks as it comes up is a NAK.
    if (stale_naks[PORT] && !far_end_up && naks_owed > 0) begin
      flit_t flit;
      flit = with_fields(make_control(CTL_UPDATE, 1'b0, 1'b0, 8'd0));
      flit[NAK_BIT]      = 1'b1;
      flit[ACK_LSB +: 8] = rx_expected - 8'd2;
      push_flit(sealed(flit), 1'b0, 1'b0, 1'b0, 8'd0);
      stale_naks_sent[PORT]++;
      naks_owed--;
      return;
    end

    // An unsolicited train flit from an end that is known to be up. The
    // gateway has had this end's other flits, so it must not answer.
    if (stray_train[PORT] > 0 && far_end_up) begin
      stray_train[PORT]--;
      stray_sent = 1'b1;
      push_flit(train_flit(1'b1), 1'b0, 1'b0, 1'b0, 8'd0);
      flush_left = FLUSH_FLITS;
      return;
    end

    if (owe_train) begin
      owe_train = 1'b0;
      naks_owed = 2;
      push_flit(train_flit(1'b1), 1'b0, 1'b0, 1'b0, 8'd0);
      last_train_cycle = cycle;
      flush_left = FLUSH_FLITS;
      return;
    end

    if (replaying) begin
      flit_t      flit;
      logic [7:0] seq;
      bit         lost;
      bit         kept;
      flit = retry[replay_ptr[5:0]];
      seq  = seq_of(flit);
      completion_valid[replay_ptr] = 1'b0;
      replay_ptr++;
      if (replay_ptr == next_seq) replaying = 1'b0;
      flit = answer_copy(flit, seq, lost, kept);
      flit = sent_copy(flit, seq, lost);
      push_flit(flit, 1'b1, 1'b0, 1'b0, seq, lost, kept);
      flush_left = FLUSH_FLITS;
      return;
    end

    if (unacked() < ACK_WINDOW) begin
      if (send_responses.size() > 0 && sent_rsp != far_rsp) begin
        send_new(send_responses.pop_front(), 1'b1);
        answers_sent[PORT]++;
        flush_left = FLUSH_FLITS;
        return;
      end
      if (sent_req != far_req && next_request_ready()) begin
        send_new(send_requests.pop_front(), 1'b0);
        flush_left = FLUSH_FLITS;
        return;
      end
      if (sent_req == far_req && next_request_ready()) credit_stalls[PORT]++;
    end

    if (fields_changed() || (flush_left > 0 && max_skew > 0)) begin
      flit_t flit;
      if (fields_changed()) begin
        flush_left = FLUSH_FLITS;
      end else begin
        flush_left--;
      end
      flit = sealed(with_fields(make_control(CTL_UPDATE, 1'b0, 1'b0, 8'd0)));
      if (hide_next_update) begin
        hide_next_update = 1'b0;
        corrupted_sent[PORT]++;
        flit[CRC_LSB] = ~flit[CRC_LSB];
      end
      push_flit(flit, 1'b0, 1'b0, 1'b0, 8'd0);
      return;
    end
    push_idle_slot();
  endfunction

  // ==========================================================================
  // Training
  // ==========================================================================
  function automatic void start_training(bit by_pattern);
    trainings[PORT]++;
    training        = 1'b1;
    handshake_run   = 0;
    link_is_up      = 1'b0;
    link_up[PORT]   = 1'b0;
    pattern_phase   = 1'b1;
    pattern_sent    = 0;
    aligned         = by_pattern;
    got_train       = 1'b0;
    got_train_ack   = 1'b0;
    sent_train_ack  = 1'b0;
    far_state_lost  = 1'b0;
    far_end_up      = 1'b0;
    gateway_seen_up = 1'b0;
    answers_judged  = 1'b0;
    silent          = 1'b0;
    training_start  = cycle;
    train_timer     = 0;
    nak_pending     = 1'b0;
    nak_sent        = 1'b0;
    replay_awaited  = 1'b0;
    owe_train       = 1'b0;
    owe_empty       = 1'b0;
    replaying       = 1'b0;
    replay_count    = 0;
    replay_timer    = 0;
    epoch_cycles    = 0;
    epoch_count     = 0;
    wait_limit_due  = 1'b0;
    for (int i = 0; i < WAIT_EPOCHS; i++) epoch_noted[i] = 1'b0;
    copy_held[PORT] = 1'b0;
    stray_sent      = 1'b0;
    tx_pending.delete();
    if (skew_changed) begin
      for (int lane = 0; lane < 16; lane++) lane_skew[PORT][lane] = base_skew[lane];
      skew_changed = 1'b0;
    end
    // The lane of a lone marker gets 1 beat of skew and the next lane 3, so
    // that its pattern markers arrive neither first nor last and a delay
    // kept from the stale marker cannot happen to be right.
    if (by_pattern && lone_marker_lane[PORT] >= 0) begin
      for (int lane = 0; lane < 16; lane++) base_skew[lane] = lane_skew[PORT][lane];
      skew_changed = 1'b1;
      lane_skew[PORT][lone_marker_lane[PORT]]            = 2'd1;
      lane_skew[PORT][(lone_marker_lane[PORT] + 1) % 16] = 2'd3;
      push_lone_marker(lone_marker_lane[PORT]);
    end
    if (by_pattern && split_marker_lane[PORT] >= 0) begin
      for (int lane = 0; lane < 16; lane++) begin
        base_skew[lane]            = lane_skew[PORT][lane];
        lane_skew[PORT][lane]      = 2'd0;
      end
      skew_changed = 1'b1;
      push_split_marker(split_marker_lane[PORT]);
      split_marker_lane[PORT] = -1;
    end
    if (by_pattern && early_marker_lane[PORT] >= 0) begin
      for (int lane = 0; lane < 16; lane++) begin
        base_skew[lane]            = lane_skew[PORT][lane];
        lane_skew[PORT][lane]      = 2'd0;
      end
      skew_changed = 1'b1;
      push_early_marker(early_marker_lane[PORT]);
      early_marker_lane[PORT] = -1;
    end
    output_up[PORT] = 1'b0;
    output_down(PORT);
  endfunction

  function automatic void try_finish();
    if (!training || pattern_phase || !got_train_ack || !sent_train_ack) return;
    training        = 1'b0;
    link_is_up      = 1'b1;
    link_up[PORT]   = 1'b1;
    last_training[PORT]  = int'(cycle - training_start);
    drop_train_acks[PORT] = 1'b0;
    if (spoil_after_up[PORT] > 0) begin
      spoil_left           = spoil_after_up[PORT];
      spoil_after_up[PORT] = 0;
      answers_judged       = 1'b1;
    end
    output_up[PORT] = 1'b1;
    mark_again_at   = cycle + MARK_DELAY;
    first_rsp_count[PORT] = -1;
    if (far_state_lost != expect_state_lost[PORT]) begin
      fail($sformatf("port %0d: gateway trained with state_lost %0d, expected %0d",
                     PORT, far_state_lost, expect_state_lost[PORT]));
    end
    expect_state_lost[PORT] = 1'b0;

    if (own_state_lost || far_state_lost) begin
      for (int i = 1; i <= unacked(); i++) begin
        request_maybe_lost(PORT, retry[6'(ack_num + 8'(i))]);
      end
      next_seq       = 8'd0;
      ack_num        = 8'd255;
      rx_expected    = 8'd0;
      last_seq_seen  = 8'd255;
      sent_req       = 8'd0;
      sent_rsp       = 8'd0;
      far_req        = train_req_credit;
      far_rsp        = train_rsp_credit;
      advertised_req = 8'(restart_count(depth(), request_queue.size()));
      advertised_rsp = 8'(restart_count(depth(), response_queue.size()));
      last_ack_sent  = 8'd255;
      credited_seq.delete();
      for (int i = 0; i < 256; i++) copies_left[i] = 0;
      own_state_lost = 1'b0;
      state_cleared  = 1'b1;
      counts_open    = 1'b1;
      state_clears[PORT]++;
      requester_cleared(PORT);
    end else begin
      if (int'(8'(far_expected - ack_num - 8'd1)) > unacked()) begin
        fail($sformatf("port %0d: gateway expects sequence %0d, outside %0d..%0d",
                       PORT, far_expected, ack_num + 8'd1, next_seq));
      end else begin
        ack_num = far_expected - 8'd1;
      end
      state_cleared = 1'b0;
      counts_open   = 1'b0;
      // A train flit's credit fields count only when training clears link state.
      if (unacked() > 0) begin
        replaying  = 1'b1;
        replay_ptr = ack_num + 8'd1;
      end
      replay_timer = 0;
    end
    if (first_seq_open && first_seq_seen) judge_first_seq();
  endfunction

  // After a training the gateway sends rx_expected first: 0 after a cleared
  // state, else the start of its replay. Flits that arrive while this end is
  // still in its handshake are dropped but still judged.
  function automatic void judge_first_seq();
    first_seq_open = 1'b0;
    if (first_seq != rx_expected) begin
      fail($sformatf("port %0d: first flit after a %s link state has seq %0d, expected %0d",
                     PORT, state_cleared ? "cleared" : "kept", first_seq, rx_expected));
    end
  endfunction

  // ==========================================================================
  // Receive
  // ==========================================================================
  // The gateway's first counts after a cleared state start from its free
  // queue entries, which only grow until this end's new flits are popped.
  function automatic void judge_first_counts(flit_t flit);
    if (!counts_open) return;
    counts_open = 1'b0;
    first_req_count[PORT] = int'(flit[REQ_CRED_LSB +: 8]);
    if (!restart_count_ok(int'(flit[REQ_CRED_LSB +: 8]), int'(train_req_credit), QUEUE_DEPTH, int'(sent_req))
        || !restart_count_ok(int'(flit[RSP_CRED_LSB +: 8]), int'(train_rsp_credit), QUEUE_DEPTH, int'(sent_rsp))) begin
      fail($sformatf("port %0d: first counts after a cleared state %0d and %0d, last train flit %0d and %0d, flits sent %0d and %0d",
                     PORT, flit[REQ_CRED_LSB +: 8], flit[RSP_CRED_LSB +: 8], train_req_credit, train_rsp_credit,
                     sent_req, sent_rsp));
    end
  endfunction

  function automatic void take_credit(logic [7:0] count, ref logic [7:0] far_count);
    int advance;
    advance = int'(8'(count - far_count));
    if (advance >= 1 && advance <= CREDIT_WINDOW) far_count = count;
  endfunction

  function automatic void take_fields(flit_t flit, real beat1_time);
    int advance;
    advance = int'(8'(ack_of(flit) - ack_num));
    if (advance >= 1 && advance <= unacked()) begin
      if (completion_valid[ack_of(flit)]) begin
        real latency;
        latency = (beat1_time - completion_time[ack_of(flit)]) / period_ns;
        if (latency < ack_latency_min[PORT]) ack_latency_min[PORT] = latency;
      end
      ack_num      = ack_of(flit);
      replay_timer = 0;
      replay_count = 0;
      if (replaying && int'(8'(replay_ptr - ack_num - 8'd1)) > unacked()) replay_ptr = ack_num + 8'd1;
      if (replaying && replay_ptr == next_seq) replaying = 1'b0;
    end
    advance = int'(8'(flit[REQ_CRED_LSB +: 8] - far_req));
    if (advance >= 1 && advance <= CREDIT_WINDOW) begin
      for (int i = 0; i < advance && credited_seq.size() > 0; i++) begin
        logic [7:0] seq;
        seq = credited_seq.pop_front();
        if (completion_valid[seq]) begin
          credit_return_sum[PORT] += (beat1_time - completion_time[seq]) / period_ns;
          credit_returns[PORT]++;
        end
      end
    end
    take_credit(flit[REQ_CRED_LSB +: 8], far_req);
    take_credit(flit[RSP_CRED_LSB +: 8], far_rsp);
    take_rate_hold(flit);

    // The gateway's queues hold 24 flits of each class, so its counts can
    // never run more than 24 ahead of what was sent into them.
    if (!cover_failed && (int'(8'(far_req - sent_req)) > QUEUE_DEPTH || int'(8'(far_rsp - sent_rsp)) > QUEUE_DEPTH)) begin
      fail($sformatf("port %0d: credit taken beyond the gateway's queues, request %0d and response %0d ahead of the flits sent",
                     PORT, int'(8'(far_req - sent_req)), int'(8'(far_rsp - sent_rsp))));
      cover_failed = 1'b1;
    end
  endfunction

  function automatic void check_leads(flit_t flit);
    int ack_lead;
    int req_lead;
    int rsp_lead;
    ack_lead = int'(8'(ack_of(flit) - ack_of(copy_flit)));
    req_lead = int'(8'(flit[REQ_CRED_LSB +: 8] - copy_flit[REQ_CRED_LSB +: 8]));
    rsp_lead = int'(8'(flit[RSP_CRED_LSB +: 8] - copy_flit[RSP_CRED_LSB +: 8]));
    if (ack_lead > ack_lead_max[PORT]) ack_lead_max[PORT] = ack_lead;
    if (req_lead > req_lead_max[PORT]) req_lead_max[PORT] = req_lead;
    if (rsp_lead > rsp_lead_max[PORT]) rsp_lead_max[PORT] = rsp_lead;
    if (!ack_lead_failed && ack_lead > ACK_LEAD_LIMIT) begin
      fail($sformatf("port %0d: while seq %0d is lost the gateway sent an acknowledge %0d ahead of the copy's",
                     PORT, copy_seq, ack_lead));
      ack_lead_failed = 1'b1;
    end
    if (!credit_lead_failed && (req_lead > CREDIT_LEAD_LIMIT || rsp_lead > CREDIT_LEAD_LIMIT)) begin
      fail($sformatf("port %0d: while seq %0d is lost the gateway sent request and response counts %0d and %0d ahead of the copy's",
                     PORT, copy_seq, req_lead, rsp_lead));
      credit_lead_failed = 1'b1;
    end
  endfunction

  // The acknowledge and credits of a train flit never pass the windows.
  function automatic void take_rate_hold(flit_t flit);
    if (flit[RATE_HOLD_BIT]) begin
      owe_empty = 1'b1;
      rate_holds_seen[PORT]++;
    end
  endfunction

  function automatic void start_replay(bit by_timer);
    if (unacked() == 0) return;
    replay_count++;
    replays_started[PORT]++;
    if (by_timer) timer_replays[PORT]++;
    if (replay_count >= REPLAY_LIMIT) begin
      start_training(1'b0);
      return;
    end
    replaying    = 1'b1;
    replay_ptr   = ack_num + 8'd1;
    replay_timer = 0;
  endfunction

  function automatic void check_format(flit_t flit);
    if (flit[239:234] != '0 || flit[23:22] != '0) begin
      fail($sformatf("port %0d: reserved bits set in %h", PORT, flit));
    end
    if (kind_of(flit) == KIND_CONTROL) begin
      if (flit[21:2] != '0 || seq_of(flit) != '0) begin
        fail($sformatf("port %0d: control flit with header or seq set: %h", PORT, flit));
      end
      if (flit[CTL_TYPE_LSB +: 2] == CTL_TRAIN) begin
        if (flit[199:36] != '0 || flit[NAK_BIT]) begin
          fail($sformatf("port %0d: train flit with stray bits: %h", PORT, flit));
        end
      end else if (flit[CTL_TYPE_LSB +: 2] == CTL_UPDATE) begin
        if (flit[199:26] != '0) begin
          fail($sformatf("port %0d: update flit with stray bits: %h", PORT, flit));
        end
      end else begin
        fail($sformatf("port %0d: control flit of unknown type %0d", PORT, flit[CTL_TYPE_LSB +: 2]));
      end
    end else if (flit[NAK_BIT]) begin
      fail($sformatf("port %0d: NAK bit in a sequenced flit (seq %0d)", PORT, seq_of(flit)));
    end
  endfunction

  function automatic void accept(flit_t flit, real beat0_time);
    rx_expected++;
    nak_sent = 1'b0;
    flits_received[PORT]++;
    last_accept_ns[PORT] = beat0_time;
    if (retrain_on_accept[PORT]) begin
      retrain_on_accept[PORT] = 1'b0;
      start_training(1'b0);
    end
    if (hide_ack_update[PORT]) begin
      hide_ack_update[PORT] = 1'b0;
      hide_next_update      = 1'b1;
      corrupt_rx[PORT]      = 1;
    end
    if (copy_held[PORT] && seq_of(flit) == copy_seq) begin
      copy_held[PORT] = 1'b0;
      if (lose_next_copies[PORT] > 0) begin
        lose_copies[PORT]      = lose_next_copies[PORT];
        lose_next_copies[PORT] = 0;
      end
    end
    if (measuring) begin
      if (rx_count[PORT] == 0) rx_first[PORT] = beat0_time;
      rx_last[PORT] = beat0_time;
      rx_count[PORT]++;
    end
    if (kind_of(flit) == KIND_RESPONSE) begin
      if (response_queue.size() >= depth()) begin
        fail($sformatf("port %0d: response credit overrun at seq %0d", PORT, seq_of(flit)));
      end
      response_queue.push_back(flit);
      check_answer(PORT, flit);
    end else begin
      if (request_queue.size() >= depth()) begin
        fail($sformatf("port %0d: request credit overrun at seq %0d", PORT, seq_of(flit)));
      end
      request_queue.push_back(flit);
      if (request_queue.size() > request_depth_peak[PORT]) request_depth_peak[PORT] = request_queue.size();
      check_forward(PORT, flit);
    end
  endfunction

  // Sequence numbers only step by one or go back for a replay. This is
  // judged on the flit as it arrives, before any loss that this model makes.
  function automatic void check_order(flit_t flit);
    if (misframed || !crc_good(flit) || order_failed || !is_sequenced(flit)) return;
    if (seq_tracked && int'(8'(seq_of(flit) - gateway_seq)) >= 2 && int'(8'(seq_of(flit) - gateway_seq)) < 128) begin
      fail($sformatf("port %0d: gateway sequence went from %0d to %0d", PORT, gateway_seq, seq_of(flit)));
      order_failed = 1'b1;
    end
    seq_tracked = 1'b1;
    gateway_seq = seq_of(flit);
  endfunction

  function automatic void handle_flit(flit_t flit, real beat0_time, real beat1_time);
    logic [7:0] seq;
    check_order(flit);
    if (is_sequenced(flit)) begin
      sequenced_ns = beat0_time;
      idle_tracked = 1'b0;
    end
    if (link_is_up && crc_good(flit)) begin
      if (is_sequenced(flit) && seq_of(flit) == rx_expected && lose_copies[PORT] > 0
          && (copy_held[PORT] ? seq_of(flit) == copy_seq
                              : (lose_group[PORT] < 0 || int'(seq_of(flit) >> 4) % 8 == lose_group[PORT])
                                && (lose_count_half[PORT] < 0
                                    || (seq_of(flit) % 16 == 0 && int'(flit[REQ_CRED_LSB + 7]) == lose_count_half[PORT])))) begin
        if (!copy_held[PORT]) begin
          copy_held[PORT] = 1'b1;
          copy_flit       = flit;
          copy_seq        = seq_of(flit);
          ack_lead_failed    = 1'b0;
          credit_lead_failed = 1'b0;
        end
        lose_copies[PORT]--;
        copies_lost[PORT]++;
        if (lose_copies_whole[PORT]) return;
        flit = flipped(flit);
      end else if (corrupt_updates[PORT] && kind_of(flit) == KIND_CONTROL && flit[CTL_TYPE_LSB +: 2] == CTL_UPDATE) begin
        updates_lost[PORT]++;
        flit = flipped(flit);
      end
    end
    if (link_is_up && is_sequenced(flit)
        && (corrupt_rx[PORT] > 0
            || (corrupt_rx_rate[PORT] > 0 && $urandom_range(999, 0) < corrupt_rx_rate[PORT])
            || (corrupt_rx_each[PORT] && !nak_sent && !replay_awaited && seq_of(flit) == rx_expected))) begin
      if (corrupt_rx[PORT] > 0) corrupt_rx[PORT]--;
      flit = flipped(flit);
    end
    if (!crc_good(flit)) begin
      crc_errors_seen[PORT]++;
      if (!first_seq_seen) first_seq_open = 1'b0;
      replay_awaited = 1'b0;
      // The lost flit's own padding follows, so the repeat count starts again.
      last_may_be_stale = 1'b1;
      if (link_is_up && !nak_sent) begin
        nak_pending  = 1'b1;
        nak_sent     = 1'b1;
        nak_expected = rx_expected;
      end
      return;
    end
    check_format(flit);

    // Two padding flits follow a flit. More update flits in a row that
    // repeat its link fields are neither padding nor a change. A train
    // flit's counts are not cumulative and a sequenced flit may be a stale
    // copy, so the update after either of them may be a change.
    begin
      bit is_update;
      bit repeat_fields;
      is_update     = kind_of(flit) == KIND_CONTROL && flit[CTL_TYPE_LSB +: 2] == CTL_UPDATE;
      repeat_fields = is_update && !last_may_be_stale && flit[RATE_HOLD_BIT:ACK_LSB] == last_fields
                      && beat0_time - last_flit_end < real'(QUIET_REPEAT) * period_ns;
      same_updates  = repeat_fields ? same_updates + 1 : 0;
      if (link_is_up && far_end_up && same_updates > FLUSH_FLITS && !padding_failed) begin
        fail($sformatf("port %0d: gateway sent %0d update flits in a row with unchanged link fields", PORT, same_updates + 1));
        padding_failed = 1'b1;
      end
      last_fields    = flit[RATE_HOLD_BIT:ACK_LSB];
      last_flit_end  = beat1_time;
      last_may_be_stale = !(kind_of(flit) == KIND_CONTROL && flit[CTL_TYPE_LSB +: 2] == CTL_UPDATE);

      // Long after the last sequenced flit nothing is unacknowledged, so no
      // count is held back and the counts of update flits never go back.
      if (is_update && link_is_up && beat0_time - sequenced_ns > real'(IDLE_JUDGE) * period_ns) begin
        if (idle_tracked && (int'(8'(ack_of(flit) - idle_ack)) >= 128 || int'(8'(flit[REQ_CRED_LSB +: 8] - idle_req)) >= 128
                             || int'(8'(flit[RSP_CRED_LSB +: 8] - idle_rsp)) >= 128)) begin
          fail($sformatf("port %0d: idle gateway's update went back from ack %0d, counts %0d and %0d to ack %0d, counts %0d and %0d",
                         PORT, idle_ack, idle_req, idle_rsp, ack_of(flit), flit[REQ_CRED_LSB +: 8], flit[RSP_CRED_LSB +: 8]));
        end
        idle_tracked = 1'b1;
        idle_ack     = ack_of(flit);
        idle_req     = flit[REQ_CRED_LSB +: 8];
        idle_rsp     = flit[RSP_CRED_LSB +: 8];
      end
    end

    // Train flits carry free entries, and older flits older counts.
    if (copy_held[PORT] && link_is_up
        && !(kind_of(flit) == KIND_CONTROL && flit[CTL_TYPE_LSB +: 2] == CTL_TRAIN)
        && !(is_sequenced(flit) && int'(8'(seq_of(flit) - copy_seq)) >= 128)) begin
      check_leads(flit);
    end

    if (kind_of(flit) == KIND_CONTROL) begin
      if (flit[CTL_TYPE_LSB +: 2] == CTL_TRAIN) begin
        if (training && silent) return;
        if (training && drop_train_acks[PORT] && flit[CTL_TRAIN_ACK_BIT] && !gateway_seen_up) return;
        if (training) begin
          if (!got_train) train_rsp_first[PORT] = int'(flit[RSP_CRED_LSB +: 8]);
          train_rsp_last[PORT] = int'(flit[RSP_CRED_LSB +: 8]);
          got_train        = 1'b1;
          got_train_ack    = got_train_ack | flit[CTL_TRAIN_ACK_BIT];
          far_state_lost   = flit[CTL_STATE_LOST_BIT];
          far_expected     = flit[CTL_EXPECT_LSB +: 8];
          train_req_credit = flit[REQ_CRED_LSB +: 8];
          train_rsp_credit = flit[RSP_CRED_LSB +: 8];
          try_finish();
        end else if (link_is_up) begin
          // Answering every train flit would make two ends that are both up
          // answer each other without end. Once any other flit has come from
          // the far end it is known to be up, and its train flits are answers.
          if (!far_end_up) owe_train = 1'b1;
          if (stray_sent) begin
            fail($sformatf("port %0d: gateway answered a train flit after this end's other flits had reached it", PORT));
            stray_sent = 1'b0;
          end
          if (answers_judged && cycle - last_train_cycle > ANSWER_LIMIT) begin
            fail($sformatf("port %0d: gateway sent a train flit %0d cycles after the last one it could answer",
                           PORT, cycle - last_train_cycle));
            answers_judged = 1'b0;
          end
          take_rate_hold(flit);
        end
      end else if (training) begin
        gateway_seen_up = 1'b1;
      end else if (link_is_up) begin
        far_end_up = 1'b1;
        if (first_rsp_count[PORT] < 0) first_rsp_count[PORT] = int'(flit[RSP_CRED_LSB +: 8]);
        judge_first_counts(flit);
        if (flit[NAK_BIT] && drop_gateway_nak[PORT] > 0) begin
          drop_gateway_nak[PORT]--;
          return;
        end
        take_fields(flit, beat1_time);
        if (flit[NAK_BIT]) begin
          naks_received[PORT]++;
          if (ack_of(flit) == ack_num) start_replay(1'b0);
        end
      end
      return;
    end

    if (training) gateway_seen_up = 1'b1;
    if (first_seq_open && !first_seq_seen) begin
      first_seq_seen = 1'b1;
      first_seq      = seq_of(flit);
      if (!training) judge_first_seq();
    end
    if (!link_is_up) return;
    far_end_up = 1'b1;
    if (first_rsp_count[PORT] < 0) first_rsp_count[PORT] = int'(flit[RSP_CRED_LSB +: 8]);
    judge_first_counts(flit);
    seq = seq_of(flit);
    if (int'(8'(seq - last_ack_sent)) < 128 && int'(8'(seq - last_ack_sent)) > unacked_peak[PORT]) begin
      unacked_peak[PORT] = int'(8'(seq - last_ack_sent));
      if (unacked_peak[PORT] > ACK_WINDOW) begin
        fail($sformatf("port %0d: gateway sent seq %0d with %0d flits unacknowledged", PORT, seq, unacked_peak[PORT]));
      end
    end
    take_fields(flit, beat1_time);
    if (int'(8'(seq - last_seq_seen)) != 1) gateway_replays[PORT]++;
    last_seq_seen = seq;
    if (seq == rx_expected) begin
      if (replay_awaited && seq == nak_expected && nak_pin_time >= 0.0) begin
        real latency;
        latency = (beat0_time - nak_pin_time) / period_ns;
        if (latency > replay_latency_max[PORT]) replay_latency_max[PORT] = latency;
        replay_samples[PORT]++;
      end
      replay_awaited = 1'b0;
      accept(flit, beat0_time);
    end else if (int'(8'(seq - rx_expected)) < 128) begin
      if (int'(8'(seq - rx_expected)) + 1 > window_max[PORT]) window_max[PORT] = int'(8'(seq - rx_expected)) + 1;
      if (!nak_sent) begin
        nak_pending  = 1'b1;
        nak_sent     = 1'b1;
        nak_expected = rx_expected;
      end
    end
  endfunction

  function automatic void handle_beat(logic [127:0] beat, real when);
    if (is_pattern_beat(beat)) begin
      // The gateway sends its pattern one beat a cycle, so a gap starts a
      // new run. Within a run every eighth beat is the marker.
      bit run_start;
      run_start = pattern_run == 0 || when - pattern_beat_ns > 1.5 * period_ns;
      if (run_start) marker_at = -1;

      // The gateway is silent for many cycles after core_rst_n, so its
      // first pattern after the reset always opens a run here.
      if (run_start && when > core_release_ns && release_judged_ns != core_release_ns) begin
        release_judged_ns = core_release_ns;
        if (!is_marker_beat(beat)) fail($sformatf("port %0d: first gateway pattern after core_rst_n starts with a fill beat", PORT));
      end

      if (is_marker_beat(beat)) begin
        if (marker_at >= 0 && pattern_run - marker_at != 8) begin
          fail($sformatf("port %0d: gateway pattern markers %0d beats apart", PORT, pattern_run - marker_at));
        end
        marker_at = pattern_run;
      end
      pattern_beat_ns = when;
      if (pattern_run == 0) begin
        seq_tracked    = 1'b0;
        idle_tracked   = 1'b0;
        misframed      = 1'b0;
        if (silent) begin
          gateway_attempt[PORT] = (when - silent_from_ns) / period_ns;
          silent_handshake[PORT] = 1'b0;
          start_training(1'b1);
        end
        pattern_edge_ns = when;
        pattern_seen_ns[PORT] = when;
        first_seq_open  = 1'b1;
        first_seq_seen  = 1'b0;
      end
      pattern_run++;
      framed     = 1'b1;
      beat_phase = 1'b0;
      if (training && is_marker_beat(beat)) aligned = 1'b1;
      if (link_is_up && pattern_run >= 8) start_training(1'b1);

      // The far end has restarted its attempt from the pattern phase.
      if (training && !pattern_phase && !silent) begin
        handshake_run++;
        if (handshake_run >= RESTART_RUN) begin
          handshake_restarts[PORT]++;
          start_training(1'b1);
        end
      end
      return;
    end
    pattern_run   = 0;
    handshake_run = 0;
    if (!framed) return;
    if (!beat_phase) begin
      first_beat      = beat;
      first_beat_time = when;
      beat_phase      = 1'b1;
      return;
    end
    beat_phase = 1'b0;
    handle_flit({beat, first_beat}, first_beat_time, when);
  endfunction

  // ==========================================================================
  // Queue pops and the responder
  // ==========================================================================
  function automatic void serve_queues();
    if (sink_ready[PORT] && (cycle * sink_rate[PORT]) / 100 != ((cycle - 1) * sink_rate[PORT]) / 100) begin
      if (request_queue.size() > 0) begin
        flit_t request;
        request = request_queue.pop_front();
        advertised_req++;
        if (kind_of(request) == KIND_NONPOSTED && answering[PORT]) begin
          longint due;
          due = cycle + answer_delay[PORT];
          if (source_of(request) == hold_source[PORT] && serial_of(request) == hold_serial[PORT]) begin
            due = cycle + hold_cycles[PORT];
            hold_source[PORT] = -1;
            hold_tag[PORT]    = tag_of(request);
            hold_release_ns[PORT] = $realtime + real'(hold_cycles[PORT]) * period_ns;
          end
          answer_flit.push_back(make_answer(request));
          answer_due.push_back(due);
        end
      end
      if (response_queue.size() > 0
          && (cycle * response_sink_rate[PORT]) / 100 != ((cycle - 1) * response_sink_rate[PORT]) / 100) begin
        void'(response_queue.pop_front());
        advertised_rsp++;
      end
    end
    while (stale_responses[PORT].size() > 0) send_responses.push_back(stale_responses[PORT].pop_front());
    for (int i = 0; i < answer_due.size(); i++) begin
      if (answer_due[i] <= cycle && !hold_answers[PORT]) begin
        send_responses.push_back(answer_flit[i]);
        if (duplicate_answers[PORT] > 0) begin
          duplicate_answers[PORT]--;
          send_responses.push_back(altered_answer(answer_flit[i]));
        end
        answer_flit.delete(i);
        answer_due.delete(i);
        i--;
      end
    end
  endfunction

  // ==========================================================================
  // Capture from the gateway's transmit pins
  // ==========================================================================
  initial begin
    for (int i = 0; i < CHANNEL; i++) channel_valid[i] = 1'b0;
    for (int i = 0; i < RX_STAGES; i++) rx_stage_valid[i] = 1'b0;
    for (int i = 0; i < TX_STAGES; i++) tx_stage[i] = '0;
    for (int i = 0; i < CHANNEL; i++) pin_stage[i] = '0;
    for (int i = 0; i < 3; i++) skew_history[i] = '0;
    for (int i = 0; i < 256; i++) completion_valid[i] = 1'b0;
    for (int i = 0; i < 256; i++) copies_left[i] = 0;
    for (int i = 0; i < WAIT_EPOCHS; i++) epoch_noted[i] = 1'b0;
    tx_data  = '0;
    tx_valid = 1'b0;
  end

  always @(negedge sample_clk) begin
    logic [127:0] beat;
    logic         valid;
    real          when;
    beat  = channel_data[CHANNEL-1];
    valid = channel_valid[CHANNEL-1];
    when  = channel_time[CHANNEL-1];
    for (int i = CHANNEL - 1; i > 0; i--) begin
      channel_data[i]  = channel_data[i-1];
      channel_valid[i] = channel_valid[i-1];
      channel_time[i]  = channel_time[i-1];
    end
    // A far die whose clock stands receives nothing, as its PHY is down.
    still_samples = cycle == sampled_cycle ? still_samples + 1 : 0;
    sampled_cycle = cycle;
    channel_data[0]  = rx_data;
    channel_valid[0] = judging && rx_valid === 1'b1 && still_samples < 2;
    channel_time[0]  = $realtime - period_ns / 2.0;

    if (!link_is_up || !far_end_up) begin
      rx_quiet[PORT] = 0;
    end else if (valid) begin
      if (rx_quiet[PORT] > idle_gap_max[PORT]) idle_gap_max[PORT] = rx_quiet[PORT];
      rx_quiet[PORT] = 0;
    end else begin
      rx_quiet[PORT]++;
    end

    if (valid) begin
      if (drop_rx_beat[PORT] > 0) begin
        drop_rx_beat[PORT]--;
        misframed = 1'b1;
      end else begin
        buffer_data.push_back(beat);
        buffer_time.push_back(when);
      end
      if (extra_rx_beat[PORT] > 0) begin
        extra_rx_beat[PORT]--;
        misframed = 1'b1;
        buffer_data.push_back({$urandom, $urandom, $urandom, $urandom});
        buffer_time.push_back(when);
      end
      if (buffer_data.size() > buffer_max[PORT]) buffer_max[PORT] = buffer_data.size();
      if (buffer_data.size() > BUFFER_BEATS) begin
        fail($sformatf("port %0d: far-die elastic buffer overflow, rate_hold not honoured", PORT));
        buffer_data.delete();
        buffer_time.delete();
      end
    end
  end

  // ==========================================================================
  // Far-die cycle
  // ==========================================================================
  always @(negedge clk) begin
    beat_t        beat;
    logic [127:0] skewed;
    cycle++;
    for (int lane = 0; lane < 16; lane++) begin
      if (int'(lane_skew[PORT][lane]) > max_skew) max_skew = int'(lane_skew[PORT][lane]);
    end

    // training control
    if (cycle == 1) start_training(1'b0);
    if (wait_limit_due) begin
      wait_trainings[PORT]++;
      start_training(1'b0);
    end
    if (lose_state[PORT]) begin
      lose_state[PORT] = 1'b0;
      own_state_lost   = 1'b1;
      start_training(1'b0);
    end
    if (retrain[PORT]) begin
      retrain[PORT] = 1'b0;
      start_training(1'b0);
    end
    if (abandon[PORT]) begin
      abandon[PORT] = 1'b0;
      for (int i = 1; i <= unacked(); i++) begin
        request_maybe_lost(PORT, retry[6'(ack_num + 8'(i))]);
      end
      generate_left[PORT] = 0;
      injected[PORT].delete();
      send_requests.delete();
      send_responses.delete();
      answer_flit.delete();
      answer_due.delete();
      ack_num = next_seq - 8'd1;
    end
    if (training && !silent) begin
      train_timer++;
      if (train_timer >= TRAIN_LIMIT) start_training(1'b0);
    end
    if (mark_again_at == cycle) output_down(PORT);

    // receive stages
    if (rx_stage_valid[RX_STAGES-1]) handle_beat(rx_stage_data[RX_STAGES-1], rx_stage_time[RX_STAGES-1]);
    for (int i = RX_STAGES - 1; i > 0; i--) begin
      rx_stage_data[i]  = rx_stage_data[i-1];
      rx_stage_valid[i] = rx_stage_valid[i-1];
      rx_stage_time[i]  = rx_stage_time[i-1];
    end
    rx_stage_valid[0] = buffer_data.size() > 0;
    if (rx_stage_valid[0]) begin
      rx_stage_data[0] = buffer_data.pop_front();
      rx_stage_time[0] = buffer_time.pop_front();
    end

    serve_queues();

    // replay timer
    if (link_is_up && unacked() > 0) begin
      replay_timer++;
      if (replay_timer >= REPLAY_TIMER) start_replay(1'b1);
    end

    // Wait limit. Sequence numbers can wrap within eight epochs, so each
    // epoch end keeps the count of flits sent by then. A flit noted eight
    // epoch ends earlier still waits while fewer flits are done than that
    // count, and the training then starts in the next cycle.
    if (link_is_up) begin
      epoch_cycles++;
      if (epoch_cycles == EPOCH_CYCLES) begin
        int slot;
        epoch_cycles = 0;
        slot         = epoch_count % WAIT_EPOCHS;
        epoch_count++;
        if (epoch_noted[slot] && sent_total - longint'(unacked()) < epoch_mark[slot]) wait_limit_due = 1'b1;
        epoch_noted[slot] = unacked() > 0;
        epoch_mark[slot]  = sent_total;
      end
    end

    // transmit
    if (tx_pending.size() == 0) choose_slot();
    if (extra_tx_beat[PORT] > 0 && tx_pending[0].valid) begin
      extra_tx_beat[PORT]--;
      beat       = '0;
      beat.valid = 1'b1;
      beat.data  = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      beat = tx_pending.pop_front();
      if (drop_tx_beat[PORT] > 0 && beat.valid) begin
        drop_tx_beat[PORT]--;
        beat = '0;
      end
    end

    // transmit stages, lane skew and channel
    for (int i = TX_STAGES - 1; i > 0; i--) tx_stage[i] = tx_stage[i-1];
    tx_stage[0] = beat;
    beat = tx_stage[TX_STAGES-1];
    if (beat.valid && !beat.lost) begin
      skewed = beat.data;
      for (int lane = 0; lane < 16; lane++) begin
        if (lane_skew[PORT][lane] != 2'd0) skewed[8*lane +: 8] = skew_history[lane_skew[PORT][lane] - 1][8*lane +: 8];
      end
      skew_history[2] = skew_history[1];
      skew_history[1] = skew_history[0];
      skew_history[0] = beat.data;
      if (beat.timed_last || beat.last_nak) begin
        completion_at[skew_index + max_skew] = beat;
      end
      beat.data = skewed;
      beat.timed_last = 1'b0;
      beat.last_nak       = 1'b0;
      if (completion_at.exists(skew_index)) begin
        beat.timed_last = completion_at[skew_index].timed_last;
        beat.last_nak       = completion_at[skew_index].last_nak;
        beat.seq            = completion_at[skew_index].seq;
        completion_at.delete(skew_index);
      end
      skew_index++;
    end
    for (int i = CHANNEL - 1; i > 0; i--) pin_stage[i] = pin_stage[i-1];
    pin_stage[0] = beat;

    beat     = pin_stage[CHANNEL-1];
    tx_data  = beat.valid && !beat.lost ? beat.data : '0;
    tx_valid = beat.valid && !beat.lost;
    if (beat.valid) begin
      real pin_time;
      pin_time = $realtime + period_ns / 2.0;
      if (beat.first_sequenced && measuring && !beat.lost) begin
        if (tx_count[PORT] == 0) tx_first[PORT] = pin_time;
        tx_last[PORT] = pin_time;
        tx_count[PORT]++;
      end
      if (beat.timed_last) begin
        completion_time[beat.seq]  = pin_time;
        completion_valid[beat.seq] = 1'b1;
      end
      if (beat.last_nak) nak_pin_time = pin_time;
      if (beat.first_pattern) pattern_start_ns[PORT] = pin_time;
      if (beat.first_sequenced && answer_pin_open && beat.seq == answer_copy_seq) begin
        answer_copy_ns[PORT] = pin_time;
        answer_pin_open      = 1'b0;
      end
      if (beat.kept) answer_kept_ns[PORT] = pin_time;
    end

    unacked_count[PORT]   = unacked();
    credit_left_req[PORT] = int'(8'(far_req - sent_req));
    credit_left_rsp[PORT] = int'(8'(far_rsp - sent_rsp));
    gateway_req_count[PORT] = int'(far_req);
    answers_waiting[PORT] = answer_due.size();
    tx_backlog[PORT]    = send_requests.size() + send_responses.size() + answer_due.size()
                          + injected[PORT].size() + (generate_left[PORT] != 0 ? 1 : 0) + unacked();
  end

endmodule
