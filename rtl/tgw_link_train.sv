// ============================================================================
// tgw_link_train.sv : link training, state exchange and retrain
// ============================================================================
module tgw_link_train (
  input  logic core_clk,
  input  logic core_rst_n,

  // ---------------------------------------------------------------- control
  input  logic cfg_link_enable,
  input  logic cfg_retrain,

  // ---------------------------------------------------------------- receive path
  input  logic eb_in_reset,
  input  logic eb_overflow,
  input  logic locked,
  input  logic train_valid,
  input  logic train_ack_in,
  input  logic train_state_lost_in,
  input  logic far_expected_ok,
  input  logic far_link_flit,
  input  logic pattern_run,
  input  logic pattern_long_run,

  // ---------------------------------------------------------------- transmit path
  input  logic pattern_sent,
  input  logic train_sent,
  input  logic replay_stall,

  // ---------------------------------------------------------------- link state
  output logic link_pattern,
  output logic link_handshake,
  output logic link_up,
  output logic receiving,
  output logic hunt,
  output logic train_ack,
  output logic state_lost,
  output logic train_owed,
  output logic exchange_clear,
  output logic exchange_keep,
  output logic train_start
);

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_PATTERN,
    LINK_HANDSHAKE,
    LINK_UP
  } link_state_t;

  localparam int TIMEOUT_CYCLES  = 2048;
  localparam int PATTERN_BEATS   = 64;
  localparam int HUNT_DELAY      = 4;

  // ---------------------------------------------------------------- control registers
  logic enable;
  logic retrain;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable  <= 1'b0;
      retrain <= 1'b0;
    end else begin
      enable  <= cfg_link_enable;
      retrain <= cfg_retrain;
    end
  end

  // ---------------------------------------------------------------- attempt state
  link_state_t link_state;
  link_state_t link_state_next;
  logic [10:0] attempt_cycles;
  logic [6:0]  pattern_beats;
  logic        sent_ack;
  logic        got_ack;
  logic        far_state_lost;
  logic        far_training;
  logic        training;
  logic        handshake_done;
  logic        clear_state;
  logic        keep_refused;
  logic        hold_down;
  logic        restart;

  assign link_pattern   = link_state == LINK_PATTERN;
  assign link_handshake = link_state == LINK_HANDSHAKE;
  assign receiving      = link_state == LINK_HANDSHAKE || link_state == LINK_UP;
  assign training       = link_pattern || link_handshake;
  assign handshake_done = link_handshake && got_ack && sent_ack;
  assign clear_state    = state_lost || far_state_lost;

  // A keep whose far expected number lies outside the retry window means the
  // two ends disagree about link state. Training restarts with state_lost set,
  // so the next attempt clears both ends.
  assign keep_refused = handshake_done && !clear_state && !far_expected_ok;

  // A far end that restarts sends its pattern until it aligns, which it
  // cannot do on train flits. A long run of pattern in the handshake is
  // therefore its restart, and waiting for the timer could keep the two
  // attempts apart for good.
  assign hold_down   = !enable || eb_in_reset;
  assign restart     = retrain || eb_overflow || replay_stall
                     || (link_state == LINK_UP && pattern_run)
                     || (link_handshake && pattern_long_run)
                     || (training && attempt_cycles == 11'(TIMEOUT_CYCLES - 1))
                     || keep_refused;
  assign train_start = !hold_down && (link_state == LINK_DOWN || restart);

  always_comb begin
    link_state_next = link_state;
    if (hold_down) begin
      link_state_next = LINK_DOWN;
    end else if (train_start) begin
      link_state_next = LINK_PATTERN;
    end else if (link_pattern && pattern_beats == 7'(PATTERN_BEATS) && locked) begin
      link_state_next = LINK_HANDSHAKE;
    end else if (handshake_done) begin
      link_state_next = LINK_UP;
    end
  end

  // link_up follows the state by one cycle, so the exchange has been applied
  // in both link units before either sees the link up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_state     <= LINK_DOWN;
      link_up        <= 1'b0;
      exchange_clear <= 1'b0;
      exchange_keep  <= 1'b0;
      train_owed     <= 1'b0;
    end else begin
      link_state     <= link_state_next;
      link_up        <= link_state == LINK_UP && link_state_next == LINK_UP;
      exchange_clear <= link_handshake && link_state_next == LINK_UP && clear_state;
      exchange_keep  <= link_handshake && link_state_next == LINK_UP && !clear_state;
      train_owed     <= link_up && far_training && train_valid;
    end
  end

  // Only a far end in training gets an answer. An up end sends train flits
  // only as answers, so answering those too would start an endless exchange.
  // The first good flit of another kind shows that the far end is up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !link_up) begin
      far_training <= 1'b1;
    end else if (far_link_flit) begin
      far_training <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- attempt counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || train_start || !training) begin
      attempt_cycles <= 11'd0;
    end else begin
      attempt_cycles <= attempt_cycles + 11'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || train_start) begin
      pattern_beats <= 7'd0;
    end else if (pattern_sent && pattern_beats != 7'(PATTERN_BEATS)) begin
      pattern_beats <= pattern_beats + 7'd1;
    end
  end

  // ---------------------------------------------------------------- handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || train_start) begin
      train_ack      <= 1'b0;
      got_ack        <= 1'b0;
      sent_ack       <= 1'b0;
      far_state_lost <= 1'b0;
    end else if (link_handshake) begin
      if (train_valid) begin
        train_ack <= 1'b1;
      end
      if (train_valid && train_ack_in) begin
        got_ack <= 1'b1;
      end
      if (train_valid && train_state_lost_in) begin
        far_state_lost <= 1'b1;
      end
      if (train_sent && train_ack) begin
        sent_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || keep_refused) begin
      state_lost <= 1'b1;
    end else if (exchange_clear) begin
      state_lost <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- deskew hunt
  // hunt stays low for the first pattern beats of every attempt, so the
  // deskew sees a rise through its synchronizer and aligns afresh.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hunt <= 1'b0;
    end else begin
      hunt <= (link_pattern && pattern_beats >= 7'(HUNT_DELAY)) || link_handshake;
    end
  end

  // ---------------------------------------------------------------- checks
  // Checks wait for a first reset, since registers start at random values in
  // random-start and gate-level simulation.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) checks_on <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
    link_handshake && pattern_long_run && !hold_down |=> link_pattern && pattern_beats == 7'd0);

endmodule
