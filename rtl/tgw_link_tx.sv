// ============================================================================
// tgw_link_tx.sv : transmit order, link fields, CRC and replay
// ============================================================================
module tgw_link_tx
  import tgw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // ---------------------------------------------------------------- link state
  input  logic         link_pattern,
  input  logic         link_handshake,
  input  logic         link_up,
  input  logic         exchange_clear,
  input  logic         train_ack,
  input  logic         state_lost,
  input  logic         train_owed,
  output logic         pattern_sent,
  output logic         train_sent,
  output logic         replay_stall,
  output logic         replay_event,

  // ---------------------------------------------------------------- receiver
  input  logic [7:0]   ack_seq,
  input  logic [7:0]   acked_seq,
  input  logic         ack_advance,
  input  logic [7:0]   acked_flits,
  input  logic         replay_request,
  input  logic         nak_request,
  input  logic         rate_hold_seen,
  input  logic         rate_hold,
  output logic [7:0]   next_seq,

  // ---------------------------------------------------------------- ingress queue
  input  logic         pop_req,
  input  logic         pop_rsp,
  input  logic [4:0]   req_count,
  input  logic [4:0]   rsp_count,

  // ---------------------------------------------------------------- egress FIFO
  input  logic         flit_valid,
  input  logic [199:0] flit_data,
  output logic         flit_pop,

  // ---------------------------------------------------------------- retry buffer
  output logic         retry_wr_en,
  output logic [6:0]   retry_wr_addr,
  output logic [127:0] retry_wr_data,
  output logic         retry_rd_en,
  output logic [6:0]   retry_rd_addr,
  input  logic [127:0] retry_rd_data,

  // ---------------------------------------------------------------- RDI transmit
  output logic [127:0] rdi_tx_data,
  output logic         rdi_tx_valid
);

  localparam int LANES        = BEAT_BITS / 8;
  localparam int HIGH_BITS    = CONTENT_BITS - BEAT_BITS;
  localparam int CHECKED_BITS = CRC_LSB - BEAT_BITS;

  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_PATTERN,
    SLOT_EMPTY,
    SLOT_NAK,
    SLOT_TRAIN,
    SLOT_REPLAY,
    SLOT_NEW,
    SLOT_UPDATE
  } slot_t;

  // ---------------------------------------------------------------- slot pipeline
  // The next slot is chosen in the cycle before its beat 0 is composed, which
  // is the cycle of the previous slot's beat 1. A replayed beat is read from
  // the retry buffer in the cycle before it goes to the output register.
  slot_t      beat0_slot;
  slot_t      beat1_slot;
  slot_t      next_slot;
  logic       decide;
  logic [7:0] slot_seq;

  assign decide = beat0_slot == SLOT_NONE || beat0_slot == SLOT_PATTERN;

  // ---------------------------------------------------------------- replay start
  logic       replaying;
  logic [7:0] replay_ptr;
  logic [2:0] replay_count;
  logic [7:0] replay_timer;
  logic       unacked_zero;
  logic       window_full;
  logic       replay_trigger;
  logic       replay_start;
  logic       replay_ready;
  logic [7:0] replay_seq;

  assign replay_trigger = link_up && (replay_request || (replay_timer == 8'hFF && !ack_advance));
  logic       age_over;
  assign replay_stall   = (replay_trigger && replay_count == 3'd7 && !ack_advance) || age_over;
  assign replay_start   = replay_trigger && !replay_stall;
  assign replay_event   = replay_start;
  assign replay_seq     = replay_start ? acked_seq + 8'd1 : replay_ptr;
  assign replay_ready   = replay_start || replaying;

  // ---------------------------------------------------------------- transmit order
  logic        nak_pending;
  logic        train_pending;
  logic        empty_owed;
  logic        empty_last;
  logic        empty_due;
  logic        update_due;
  logic        rate_hold_sample;
  logic [7:0]  adv_req;
  logic [7:0]  adv_rsp;
  logic [7:0]  last_ack;
  logic [7:0]  last_req;
  logic [7:0]  last_rsp;
  logic        last_rate_hold;

  logic        replay_fresh;
  logic        replay_first;
  logic [1:0]  pad_count;
  logic        pad_due;
  logic [7:0]  quiet_cycles;
  logic        keepalive_due;
  logic [7:0]  held_ack;
  logic [7:0]  held_req;
  logic [7:0]  held_rsp;

  assign empty_due     = empty_owed && !empty_last;
  assign replay_first  = replay_start || replay_fresh;
  assign pad_due       = pad_count != 2'd0;
  assign keepalive_due = quiet_cycles == 8'hFF;
  assign update_due    = held_ack != last_ack || held_req != last_req || held_rsp != last_rsp || rate_hold_sample != last_rate_hold;

  always_comb begin
    if (link_pattern) begin
      next_slot = SLOT_PATTERN;
    end else if (link_handshake) begin
      next_slot = SLOT_TRAIN;
    end else if (!link_up) begin
      next_slot = SLOT_NONE;
    end else if (replay_first) begin
      next_slot = SLOT_REPLAY;
    end else if (nak_pending) begin
      next_slot = SLOT_NAK;
    end else if (empty_due) begin
      next_slot = SLOT_EMPTY;
    end else if (train_pending) begin
      next_slot = SLOT_TRAIN;
    end else if (replay_ready) begin
      next_slot = SLOT_REPLAY;
    end else if (flit_valid && !window_full) begin
      next_slot = SLOT_NEW;
    end else if (update_due || pad_due || keepalive_due) begin
      next_slot = SLOT_UPDATE;
    end else begin
      next_slot = SLOT_NONE;
    end
  end

  logic take_empty;
  logic take_nak;
  logic take_train;
  logic take_replay;
  logic take_new;
  logic take_flit;

  assign take_empty  = decide && next_slot == SLOT_EMPTY;
  assign take_nak    = decide && next_slot == SLOT_NAK;
  assign take_train  = decide && next_slot == SLOT_TRAIN;
  assign take_replay = decide && next_slot == SLOT_REPLAY;
  assign take_new    = decide && next_slot == SLOT_NEW;
  assign take_flit   = decide && (next_slot == SLOT_NAK || next_slot == SLOT_TRAIN || next_slot == SLOT_REPLAY
                                  || next_slot == SLOT_NEW || next_slot == SLOT_UPDATE);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat0_slot <= SLOT_NONE;
      beat1_slot <= SLOT_NONE;
    end else begin
      beat0_slot <= decide ? next_slot : SLOT_NONE;
      beat1_slot <= beat0_slot == SLOT_PATTERN ? SLOT_NONE : beat0_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decide) begin
      slot_seq <= next_slot == SLOT_REPLAY ? replay_seq : next_seq;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nak_pending   <= 1'b0;
      train_pending <= 1'b0;
      empty_owed    <= 1'b0;
      empty_last    <= 1'b0;
      replay_fresh  <= 1'b0;
      pad_count     <= 2'd0;
    end else begin
      nak_pending   <= link_up && (nak_request || (nak_pending && !take_nak));
      train_pending <= link_up && (train_owed || (train_pending && !take_train));
      empty_owed    <= link_up && (rate_hold_seen || (empty_owed && !take_empty));
      replay_fresh  <= link_up && ((replay_start && !take_replay) || (replay_fresh && !take_replay));
      if (!link_up) begin
        pad_count <= 2'd0;
      end else if (take_flit && next_slot == SLOT_UPDATE && !update_due && pad_due) begin
        pad_count <= pad_count - 2'd1;
      end else if (take_flit) begin
        pad_count <= 2'd2;
      end
      if (take_empty) begin
        empty_last <= 1'b1;
      end else if (take_flit) begin
        empty_last <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- keepalive
  // An up end that has sent nothing for 256 cycles sends an update flit, with
  // its two padding flits, because a lost update that carried the last
  // credits would otherwise never be repeated.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_up || take_flit) begin
      quiet_cycles <= 8'd0;
    end else if (!keepalive_due) begin
      quiet_cycles <= quiet_cycles + 8'd1;
    end
  end

  // ---------------------------------------------------------------- sequence numbers
  logic [7:0] unacked_count;

  assign unacked_count = next_seq - acked_seq - 8'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || exchange_clear) begin
      next_seq <= 8'd0;
    end else if (take_new) begin
      next_seq <= next_seq + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || exchange_clear) begin
      unacked_zero <= 1'b1;
      window_full  <= 1'b0;
    end else begin
      unacked_zero <= unacked_count == 8'd0;
      window_full  <= unacked_count[7:6] != 2'b00;
    end
  end

  // ---------------------------------------------------------------- replay
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_up) begin
      replaying  <= 1'b0;
      replay_ptr <= 8'd0;
    end else if (take_replay) begin
      replaying  <= replay_seq + 8'd1 != next_seq;
      replay_ptr <= replay_seq + 8'd1;
    end else if (replay_start) begin
      replaying  <= 1'b1;
      replay_ptr <= acked_seq + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_up) begin
      replay_count <= 3'd0;
    end else if (replay_start) begin
      replay_count <= ack_advance ? 3'd1 : replay_count + 3'd1;
    end else if (ack_advance) begin
      replay_count <= 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_up || unacked_zero || ack_advance || replay_trigger) begin
      replay_timer <= 8'd0;
    end else begin
      replay_timer <= replay_timer + 8'd1;
    end
  end

  // ---------------------------------------------------------------- flit age
  // The link up time is cut into epochs of 256 cycles. At each epoch's end
  // the transmitter notes how many flits are unacknowledged: aged_left[k]
  // counts those noted k+1 epoch ends ago that are still unacknowledged before
  // this cycle's acknowledge, which took acked_flits more. A flit that is
  // still unacknowledged at the eighth epoch end after the one that noted it
  // starts training, so no flit waits more than 9 x 256 = 2,304 cycles from
  // its first send while the link stays up, whatever its replays and the
  // acknowledges of the flits ahead of it do (section 4.3). The training
  // starts in the cycle after that epoch end.
  logic [7:0]      epoch_timer;
  logic [7:0][6:0] aged_left;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_up) begin
      epoch_timer <= 8'd0;
      aged_left   <= '0;
      age_over    <= 1'b0;
    end else begin
      epoch_timer <= epoch_timer + 8'd1;
      age_over    <= epoch_timer == 8'hFF && 8'(aged_left[7]) > acked_flits;
      for (int k = 0; k < 8; k++) begin
        if (epoch_timer == 8'hFF && k == 0) begin
          aged_left[k] <= 7'(unacked_count);
        end else if (epoch_timer == 8'hFF) begin
          aged_left[k] <= 8'(aged_left[k-1]) <= acked_flits ? 7'd0 : aged_left[k-1] - 7'(acked_flits);
        end else begin
          aged_left[k] <= 8'(aged_left[k]) <= acked_flits ? 7'd0 : aged_left[k] - 7'(acked_flits);
        end
      end
    end
  end

  // ---------------------------------------------------------------- credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      adv_req <= 8'(QUEUE_DEPTH);
      adv_rsp <= 8'(QUEUE_DEPTH);
    end else if (exchange_clear) begin
      adv_req <= 8'(QUEUE_DEPTH) - 8'(req_count);
      adv_rsp <= 8'(QUEUE_DEPTH) - 8'(rsp_count);
    end else begin
      adv_req <= adv_req + 8'(pop_req);
      adv_rsp <= adv_rsp + 8'(pop_rsp);
    end
  end

  // ---------------------------------------------------------------- link field bounds
  // A replay can carry the fields of the oldest unacknowledged flit long
  // after they were sent. Every acknowledge sent therefore stays within 191
  // and every credit count within 231 of that copy, so that the far end can
  // never take the replayed copy for an advance.
  //
  // The copy is not kept for every flit. Each group of 16 sequence numbers
  // keeps the fields of its first flit, or of the first flit sent after the
  // window was empty, which is never later than the oldest copy in the group.
  // Eight groups cover the window and the 15 flits before it. The
  // reference and the unacknowledged flag are a cycle late, which can only
  // pick an older reference.
  localparam logic [7:0] ACK_LEAD    = 8'(256 - RETRY_FLITS - 1);
  localparam logic [7:0] CREDIT_LEAD = 8'(256 - QUEUE_DEPTH - 1);

  logic [7:0][23:0] checkpoint;
  logic             checkpoint_write;
  logic [2:0]       oldest_group;
  logic [7:0]       reference_ack;
  logic [7:0]       reference_req;
  logic [7:0]       reference_rsp;

  assign checkpoint_write = take_new && (next_seq[3:0] == 4'd0 || unacked_zero);
  assign oldest_group     = 3'((acked_seq + 8'd1) >> 4);

  for (genvar g = 0; g < 8; g++) begin : g_checkpoint
    logic checkpoint_clk;

    tgw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (checkpoint_write && next_seq[6:4] == 3'(g)),
      .scan_en   (scan_en),
      .gated_clk (checkpoint_clk)
    );

    always_ff @(posedge checkpoint_clk) begin
      checkpoint[g] <= {held_ack, held_req, held_rsp};
    end
  end

  always_ff @(posedge core_clk) begin
    {reference_ack, reference_req, reference_rsp} <= checkpoint[oldest_group];
  end

  always_comb begin
    held_ack = ack_seq;
    held_req = adv_req;
    held_rsp = adv_rsp;
    if (!unacked_zero) begin
      if (ack_seq - reference_ack > ACK_LEAD) begin
        held_ack = reference_ack + ACK_LEAD;
      end
      if (adv_req - reference_req > CREDIT_LEAD) begin
        held_req = reference_req + CREDIT_LEAD;
      end
      if (adv_rsp - reference_rsp > CREDIT_LEAD) begin
        held_rsp = reference_rsp + CREDIT_LEAD;
      end
    end
  end

  // The link fields are fixed when the slot is chosen. Train flits advertise
  // the free ingress entries, which a training that clears link state takes.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rate_hold_sample <= 1'b0;
      last_ack         <= 8'd0;
      last_req         <= 8'd0;
      last_rsp         <= 8'd0;
      last_rate_hold   <= 1'b0;
    end else begin
      rate_hold_sample <= rate_hold;
      if (take_flit && next_slot != SLOT_REPLAY) begin
        last_ack       <= held_ack;
        last_req       <= next_slot == SLOT_TRAIN ? 8'(QUEUE_DEPTH) - 8'(req_count) : held_req;
        last_rsp       <= next_slot == SLOT_TRAIN ? 8'(QUEUE_DEPTH) - 8'(rsp_count) : held_rsp;
        last_rate_hold <= rate_hold_sample;
      end
    end
  end

  // ---------------------------------------------------------------- beat 0
  logic [BEAT_BITS-1:0] control_beat0;
  logic [BEAT_BITS-1:0] beat0_content;
  logic [BEAT_BITS-1:0] pattern_data;
  logic [2:0]           pattern_index;
  logic [15:0]          crc_beat0;
  logic [15:0]          crc_beat0_next;
  logic [HIGH_BITS-1:0] high_content;

  always_comb begin
    control_beat0                  = '0;
    control_beat0[KIND_LSB +: 2]   = KIND_CONTROL;
    if (beat0_slot == SLOT_TRAIN) begin
      control_beat0[CTL_TYPE_LSB +: 2]   = CTL_TRAIN;
      control_beat0[CTL_TRAIN_ACK_BIT]   = train_ack;
      control_beat0[CTL_STATE_LOST_BIT]  = state_lost;
      control_beat0[CTL_EXPECT_LSB +: 8] = last_ack + 8'd1;
    end
  end

  assign beat0_content = beat0_slot == SLOT_NEW ? flit_data[BEAT_BITS-1:0] : control_beat0;
  assign pattern_data  = {LANES{pattern_index == 3'd0 ? TRAIN_MARKER : TRAIN_FILL}};

  tgw_crc16 #(.DATA_BITS(BEAT_BITS)) u_crc_beat0 (
    .crc_in  (16'hFFFF),
    .data    (beat0_content),
    .crc_out (crc_beat0_next)
  );

  // Beat 1 always follows beat 0 in the next cycle, so these need no enable.
  always_ff @(posedge core_clk) begin
    crc_beat0    <= crc_beat0_next;
    high_content <= flit_data[CONTENT_BITS-1:BEAT_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pattern_index <= 3'd0;
    end else if (beat0_slot == SLOT_PATTERN) begin
      pattern_index <= pattern_index + 3'd1;
    end
  end

  assign flit_pop     = beat0_slot == SLOT_NEW;
  assign pattern_sent = beat0_slot == SLOT_PATTERN;
  assign train_sent   = beat0_slot == SLOT_TRAIN;

  // ---------------------------------------------------------------- beat 1
  logic [CHECKED_BITS-1:0] beat1_fields;
  logic [15:0]             crc_flit;

  always_comb begin
    beat1_fields = '0;
    if (beat1_slot == SLOT_NEW) begin
      beat1_fields[HIGH_BITS-1:0]             = high_content;
      beat1_fields[SEQ_LSB-BEAT_BITS +: 8]    = slot_seq;
    end
    beat1_fields[ACK_LSB-BEAT_BITS +: 8]      = last_ack;
    beat1_fields[NAK_BIT-BEAT_BITS]           = beat1_slot == SLOT_NAK;
    beat1_fields[REQ_CRED_LSB-BEAT_BITS +: 8] = last_req;
    beat1_fields[RSP_CRED_LSB-BEAT_BITS +: 8] = last_rsp;
    beat1_fields[RATE_HOLD_BIT-BEAT_BITS]     = last_rate_hold;
  end

  tgw_crc16 #(.DATA_BITS(CHECKED_BITS)) u_crc_beat1 (
    .crc_in  (crc_beat0),
    .data    (beat1_fields),
    .crc_out (crc_flit)
  );

  // ---------------------------------------------------------------- output register
  // The retry buffer's read data meets the composed beat in the last mux
  // before the output register, with no register between.
  logic                 beat0_flit;
  logic                 beat1_flit;
  logic                 replay_beat;
  logic [BEAT_BITS-1:0] send_beat;
  logic                 send_valid;

  assign beat0_flit  = beat0_slot == SLOT_NAK || beat0_slot == SLOT_TRAIN || beat0_slot == SLOT_NEW || beat0_slot == SLOT_UPDATE;
  assign beat1_flit  = beat1_slot == SLOT_NAK || beat1_slot == SLOT_TRAIN || beat1_slot == SLOT_NEW || beat1_slot == SLOT_UPDATE;
  assign replay_beat = beat0_slot == SLOT_REPLAY || beat1_slot == SLOT_REPLAY;
  assign send_valid  = beat0_flit || beat1_flit || replay_beat || beat0_slot == SLOT_PATTERN;

  always_comb begin
    if (beat0_flit) begin
      send_beat = beat0_content;
    end else if (beat1_flit) begin
      send_beat = {crc_flit, beat1_fields};
    end else begin
      send_beat = pattern_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rdi_tx_valid <= 1'b0;
    end else begin
      rdi_tx_valid <= send_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rdi_tx_data <= replay_beat ? retry_rd_data : send_beat;
  end

  // ---------------------------------------------------------------- retry buffer
  // New beats are written in the cycle they enter the output register, so a
  // replay read always finds them written at least one edge earlier.
  assign retry_wr_en   = beat0_slot == SLOT_NEW || beat1_slot == SLOT_NEW;
  assign retry_wr_addr = {slot_seq[5:0], beat1_slot == SLOT_NEW};
  assign retry_wr_data = send_beat;
  assign retry_rd_en   = take_replay || beat0_slot == SLOT_REPLAY;
  assign retry_rd_addr = beat0_slot == SLOT_REPLAY ? {slot_seq[5:0], 1'b1} : {replay_seq[5:0], 1'b0};

  // ---------------------------------------------------------------- checks
  // Cycle 1 of the replay path is the cycle that sees the request from
  // tgw_link_rx. Without an owed empty slot, NAK or train flit ahead of it,
  // the replayed beat 0 is in the output register by cycle 4.
  logic replay_preempted;
  logic replay_at_pins;

  assign replay_preempted = empty_due || nak_pending || train_pending;
  assign replay_at_pins   = beat1_slot == SLOT_REPLAY;

  // Checks wait for a first reset, since registers start at random values in
  // random-start and gate-level simulation.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on || !link_up)
    $past(replay_start && !replay_preempted, 3) && $past(!replay_preempted, 2)
    |-> replay_at_pins || $past(replay_at_pins) || $past(replay_at_pins, 2));

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    retry_wr_en && retry_rd_en |-> retry_wr_addr != retry_rd_addr);

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    unacked_count <= 8'(RETRY_FLITS));

endmodule
