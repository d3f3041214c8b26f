// ============================================================================
// tgw_reorder_table.sv : in-order response ring with quarantine
// ============================================================================
module tgw_reorder_table
  import tgw_pkg::*;
#(
  parameter  int ENTRIES    = 32,
  localparam int INDEX_BITS = (ENTRIES > 32) ? 6 : (ENTRIES > 16) ? 5 : 4,
  localparam int GEN_BITS   = 8 - INDEX_BITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- allocation
  input  logic                  non_posted_grant,
  output logic                  entry_free_q,
  input  logic                  alloc_valid_q,
  input  logic [1:0]            alloc_source_q,
  input  logic [2:0]            alloc_port_q,
  input  logic                  alloc_done_q,
  input  logic [1:0]            alloc_status_q,
  input  logic [3:0]            ing_cleared,
  input  logic [3:0][15:0]      ing_header,
  output logic                  tag_valid_q,
  output logic [1:0]            tag_source_q,
  output logic [7:0]            tag_value_q,

  // ---------------------------------------------------------------- response check
  input  logic                  check_valid_q,
  input  logic [2:0]            check_port_q,
  input  logic [7:0]            check_tag_q,
  output logic                  write_match,
  output logic [INDEX_BITS-1:0] write_index,

  // ---------------------------------------------------------------- retire
  output logic                  retire_valid_q,
  output logic [1:0]            retire_port_q,
  input  logic                  retire_grant,
  output logic                  read_enable_q,
  output logic [6:0]            read_address_q,
  input  logic [127:0]          read_data,
  output logic [127:0]          retire_data,
  output logic                  retire_data_valid_q,
  output logic                  retire_data_last_q,

  // ---------------------------------------------------------------- ports and registers
  input  logic [3:0]            link_up_q,
  input  logic [3:0]            state_lost,
  input  logic [4:0][4:0]       out_grant_q,
  input  logic [3:0][8:0]       egr_done,
  input  logic                  local_done,
  input  logic [3:0]            die_id,
  input  logic [3:0]            timeout,
  output logic                  stale_q,
  output logic                  timeout_q,
  output logic                  discard_q,
  output logic [7:0]            occupied_q,
  output logic [7:0]            quarantined_q,
  output logic [4:0]            reset_hold_q
);

  // ---------------------------------------------------------------- entries
  // An entry between head and tail waits for its response, is done, or is a
  // hole left where the tail skipped a quarantined index. Quarantine is kept
  // apart from that state, because it outlives the entry's place in the ring.
  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_WAIT,
    ENTRY_DONE,
    ENTRY_HOLE
  } entry_state_t;

  entry_state_t              state_q       [ENTRIES];
  logic [ENTRIES-1:0]        quarantine_q;
  logic [ENTRIES-1:0]        cleared_q;
  logic [ENTRIES-1:0]        header_valid_q;
  logic [1:0]                status_q      [ENTRIES];
  logic [4:0]                age_q         [ENTRIES];
  logic [GEN_BITS-1:0]       generation_q  [ENTRIES];
  logic [1:0]                source_q      [ENTRIES];
  logic [2:0]                out_port_q    [ENTRIES];
  logic [8:0]                position_q    [ENTRIES];
  logic [ENTRIES-1:0]        departed_q;
  logic [ENTRIES-1:0][15:0]  header;

  logic [INDEX_BITS-1:0]     tail_q;
  logic [INDEX_BITS-1:0]     head_q;

  // ---------------------------------------------------------------- allocation at the tail
  // The arbiter's grant of cycle t is allocated in t+1 at the tail, so the
  // free flag for t+1 looks one entry further when t granted.
  logic                  tail_skip;
  logic [INDEX_BITS-1:0] tail_next;
  logic [INDEX_BITS-1:0] tail_after;
  logic [GEN_BITS-1:0]   alloc_generation;

  always_comb begin
    tail_skip        = !alloc_valid_q && state_q[tail_q] == ENTRY_FREE && quarantine_q[tail_q];
    tail_next        = tail_q + INDEX_BITS'(alloc_valid_q || tail_skip);
    tail_after       = tail_next + 1'b1;
    alloc_generation = generation_q[tail_q] + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q       <= '0;
      entry_free_q <= 1'b0;
      tag_valid_q  <= 1'b0;
    end else begin
      tail_q <= tail_next;
      if (non_posted_grant) begin
        entry_free_q <= state_q[tail_after] == ENTRY_FREE && !quarantine_q[tail_after];
      end else begin
        entry_free_q <= state_q[tail_next] == ENTRY_FREE && !quarantine_q[tail_next];
      end
      tag_valid_q <= alloc_valid_q;
    end
  end

  logic [INDEX_BITS-1:0] header_index_q;

  always_ff @(posedge clk) begin
    tag_source_q   <= alloc_source_q;
    tag_value_q    <= {alloc_generation, tail_q};
    header_index_q <= tail_q;
  end

  // A header holds the request's flit bits 17:2 (tag, src_die, dest_die).
  // Beat 0 of the request is on ing_data in the cycle after allocation.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_header
    tgw_gated_register #(
      .WIDTH (16)
    ) u_header (
      .clk     (clk),
      .enable  (tag_valid_q && header_index_q == INDEX_BITS'(e)),
      .scan_en (scan_en),
      .d       (ing_header[tag_source_q]),
      .q       (header[e])
    );
  end

  // ---------------------------------------------------------------- response check
  logic [INDEX_BITS-1:0] check_index;
  logic [GEN_BITS-1:0]   check_generation;
  logic                  check_hit;
  logic                  late_match;

  always_comb begin
    check_index      = check_tag_q[INDEX_BITS-1:0];
    check_generation = check_tag_q[7:INDEX_BITS];
    check_hit        = check_valid_q
                       && generation_q[check_index] == check_generation
                       && out_port_q[check_index] == check_port_q;
    write_match      = check_hit && state_q[check_index] == ENTRY_WAIT;
    late_match       = check_hit && quarantine_q[check_index];
    write_index      = check_index;
  end

  // ---------------------------------------------------------------- departure
  // An entry records how many flits its output had been sent when its
  // request was granted. The request has left the gateway once the output
  // reports as many flits done: acknowledged by the far die or dropped by a
  // training, or taken on m_axis. Nine bits hold both the flits on their
  // way and those done since the entry's last visit.
  // The partitions' counts are registered here, since they cross the die
  // from the partitions' pins.
  logic [4:0][8:0] sent_q;
  logic [8:0]      local_done_q;
  logic [3:0][8:0] egr_done_q;
  logic [7:0][8:0] sent_count;
  logic [7:0][8:0] done_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q        <= '0;
      local_done_q  <= '0;
      egr_done_q    <= '0;
    end else begin
      for (int o = 0; o < 5; o++) begin
        sent_q[o] <= sent_q[o] + 9'(|out_grant_q[o]);
      end
      local_done_q  <= local_done_q + 9'(local_done);
      egr_done_q    <= egr_done;
    end
  end

  // Port numbers above 4 belong to entries that complete at their grant.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      sent_count[o] = (o < 5) ? sent_q[o % 5] : '0;
      done_count[o] = (o < 4) ? egr_done_q[o % 4] : local_done_q;
    end
  end

  // ---------------------------------------------------------------- timer
  // Entries are visited one a cycle, each once in every 256 cycles, so one
  // comparator serves the whole table and at most one entry times out a cycle.
  // A quarantine and the hold after reset both end at the 23rd tick of link
  // up, so that they outlast the responder limit and the longest wait of an
  // answer on its link, which the far die's transmitter bounds by training
  // (Ennadai-TGW die-to-die test gateway, sections 4.3 and 8.7).
  localparam logic [4:0] BOUND_TICKS = 5'd23;

  logic [7:0]            timer_q;
  logic                  tick;
  logic                  visit;
  logic [INDEX_BITS-1:0] visit_index;
  logic                  visit_wait;
  logic [4:0]            visit_age;
  logic [2:0]            visit_port;
  logic [8:0]            visit_lead;
  logic                  visit_departed;
  logic                  visit_counts;
  logic                  expired;
  logic                  timed_out;

  always_comb begin
    tick           = timer_q == 8'hFF;
    visit          = timer_q[7:INDEX_BITS] == '0;
    visit_index    = timer_q[INDEX_BITS-1:0];
    visit_wait     = visit && state_q[visit_index] == ENTRY_WAIT;
    visit_age      = age_q[visit_index];
    visit_port     = out_port_q[visit_index];
    visit_lead     = done_count[visit_port] - position_q[visit_index];
    visit_departed = departed_q[visit_index] || !visit_lead[8];
    visit_counts   = visit_departed;
    expired        = visit_wait && timeout != '0 && visit_age >= 5'(timeout);
    timed_out      = expired && !(write_match && check_index == visit_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= '0;
    end else begin
      timer_q <= timer_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------- retire at the head
  // After the head moves, the registered view of the head is one cycle old,
  // so nothing is offered in that cycle.
  logic                  head_ready;
  logic                  head_deliver;
  logic                  hole_q;
  logic                  advance;
  logic                  release_valid_q;
  logic [INDEX_BITS-1:0] release_index_q;
  logic [17:0]           head_info_q;

  // A response is discarded while its requester's link is down, and also
  // once that link has cleared its state since the grant.
  always_comb begin
    head_ready   = state_q[head_q] == ENTRY_DONE && header_valid_q[head_q];
    head_deliver = link_up_q[source_q[head_q]] && !cleared_q[head_q];
    advance      = retire_grant || discard_q || hole_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q          <= '0;
      retire_valid_q  <= 1'b0;
      discard_q       <= 1'b0;
      hole_q          <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      head_q          <= head_q + INDEX_BITS'(advance);
      retire_valid_q  <= !advance && head_ready && head_deliver;
      discard_q       <= !advance && head_ready && !head_deliver;
      hole_q          <= !advance && state_q[head_q] == ENTRY_HOLE;
      release_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    release_index_q <= head_q;
    retire_port_q   <= source_q[head_q];
    head_info_q     <= {status_q[head_q], header[head_q]};
  end

  // ---------------------------------------------------------------- entry updates
  // A quarantined entry's age counts its visits once its request has left
  // the gateway, while its output's link is up, and restarts whenever that
  // link is down. The local link counts as up.
  logic [ENTRIES-1:0] link_down;
  logic [ENTRIES-1:0] requester_lost;
  logic [ENTRIES-1:0] bound_reached;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      link_down[e]      = !out_port_q[e][2] && !link_up_q[out_port_q[e][1:0]];
      requester_lost[e] = state_lost[source_q[e]] && (state_q[e] == ENTRY_WAIT || state_q[e] == ENTRY_DONE);
      bound_reached[e]  = quarantine_q[e] && visit && visit_index == INDEX_BITS'(e) && !link_down[e]
                          && visit_counts && visit_age == BOUND_TICKS - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state_q[e]      <= ENTRY_FREE;
        generation_q[e] <= '0;
      end
      quarantine_q   <= '0;
      header_valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_valid_q && release_index_q == INDEX_BITS'(e)) begin
          state_q[e] <= ENTRY_FREE;
        end else if (alloc_valid_q && tail_q == INDEX_BITS'(e)) begin
          state_q[e]        <= alloc_done_q ? ENTRY_DONE : ENTRY_WAIT;
          generation_q[e]   <= alloc_generation;
          header_valid_q[e] <= 1'b0;
        end else if (state_q[e] == ENTRY_WAIT) begin
          if (write_match && check_index == INDEX_BITS'(e)) begin
            state_q[e] <= ENTRY_DONE;
          end else if ((timed_out && visit_index == INDEX_BITS'(e)) || link_down[e]) begin
            state_q[e]      <= ENTRY_DONE;
            quarantine_q[e] <= 1'b1;
          end
        end else if (tail_skip && tail_q == INDEX_BITS'(e)) begin
          state_q[e] <= ENTRY_HOLE;
        end

        if (tag_valid_q && header_index_q == INDEX_BITS'(e)) begin
          header_valid_q[e] <= 1'b1;
        end

        if ((late_match && check_index == INDEX_BITS'(e)) || bound_reached[e]) begin
          quarantine_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid_q && tail_q == INDEX_BITS'(e)) begin
        status_q[e]   <= alloc_done_q ? alloc_status_q : STATUS_OK[1:0];
        age_q[e]      <= '0;
        source_q[e]   <= alloc_source_q;
        out_port_q[e] <= alloc_port_q;
        position_q[e] <= sent_count[alloc_port_q] + 1'b1;
      end else if (state_q[e] == ENTRY_WAIT) begin
        if (write_match && check_index == INDEX_BITS'(e)) begin
          status_q[e] <= STATUS_OK[1:0];
        end else if (timed_out && visit_index == INDEX_BITS'(e)) begin
          status_q[e] <= STATUS_TIMEOUT[1:0];
          age_q[e]    <= '0;
        end else if (link_down[e]) begin
          status_q[e] <= STATUS_LINK_DOWN[1:0];
          age_q[e]    <= '0;
        end else if (visit_wait && !expired && visit_index == INDEX_BITS'(e) && visit_age != '1) begin
          age_q[e] <= visit_age + 1'b1;
        end
      end else if (quarantine_q[e]) begin
        if (link_down[e]) begin
          age_q[e] <= '0;
        end else if (visit && visit_index == INDEX_BITS'(e) && visit_counts) begin
          age_q[e] <= visit_age + 1'b1;
        end
      end

      if (alloc_valid_q && tail_q == INDEX_BITS'(e)) begin
        departed_q[e] <= alloc_done_q;
      end else if (visit && visit_index == INDEX_BITS'(e) && (state_q[e] == ENTRY_WAIT || quarantine_q[e])) begin
        departed_q[e] <= visit_departed;
      end

      if (alloc_valid_q && tail_q == INDEX_BITS'(e)) begin
        cleared_q[e] <= state_lost[alloc_source_q] || ing_cleared[alloc_source_q];
      end else if (requester_lost[e]) begin
        cleared_q[e] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- hold after reset
  // Tags restart at core_rst_n while far dies may still answer requests from
  // before it, so no non-posted request goes to an output until its link has
  // been up for BOUND_TICKS ticks in a row, or to the local controller
  // until BOUND_TICKS ticks after the reset. Responses in between find no
  // entry.
  logic [4:0]      output_up;
  logic [4:0][4:0] hold_ticks_q;

  always_comb begin
    output_up = {1'b1, link_up_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ticks_q <= '0;
      reset_hold_q <= '1;
    end else begin
      for (int o = 0; o < 5; o++) begin
        if (!output_up[o]) begin
          hold_ticks_q[o] <= '0;
        end else if (tick && reset_hold_q[o]) begin
          hold_ticks_q[o] <= hold_ticks_q[o] + 1'b1;
          if (hold_ticks_q[o] == BOUND_TICKS - 1'b1) begin
            reset_hold_q[o] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q   <= 1'b0;
      timeout_q <= 1'b0;
    end else begin
      stale_q   <= check_valid_q && !write_match;
      timeout_q <= timed_out;
    end
  end

  // ---------------------------------------------------------------- retire read
  // Timing from a retire grant in cycle t: beat 0 is read in t+1 and merged
  // in t+2, beat 1 in t+2 and t+3, so the flit reaches crossbar source 4 in
  // t+3, as a partition's flit reaches its capture stage.
  logic [17:0]           retire_info_q;
  logic                  read_beat0;
  logic                  merge_beat0_q;
  logic                  merge_beat1_q;
  logic                  beat1_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q       <= 1'b0;
      merge_beat0_q       <= 1'b0;
      merge_beat1_q       <= 1'b0;
      retire_data_valid_q <= 1'b0;
      retire_data_last_q  <= 1'b0;
    end else begin
      read_enable_q       <= retire_grant || read_beat0;
      merge_beat0_q       <= read_beat0;
      merge_beat1_q       <= read_enable_q && read_address_q[0];
      retire_data_valid_q <= merge_beat0_q || merge_beat1_q;
      retire_data_last_q  <= merge_beat1_q;
    end
  end

  // The beat-0 address and the head's status load in every cycle but the
  // one that reads beat 0, so the late retire grant selects none of them: in
  // the grant's cycle they take the head, in the next they hold it, and the
  // beat-1 address follows. The read enable alone waits for the grant.
  assign read_beat0 = read_enable_q && !read_address_q[0];

  always_ff @(posedge clk) begin
    if (!read_beat0) begin
      retire_info_q  <= head_info_q;
      read_address_q <= 7'({head_q, 1'b0});
    end else begin
      read_address_q[0] <= 1'b1;
    end
    if (merge_beat0_q) begin
      beat1_error_q <= retire_info_q[17:16] != STATUS_OK[1:0];
    end
  end

  // ---------------------------------------------------------------- response merge
  // Responses that the gateway made itself carry die_id as src_die and a zero
  // payload. Beat 1 carries flit bits 199:128 with the link fields zero.
  logic [1:0]   retire_status;
  logic         retire_error;
  logic [127:0] merged;

  always_comb begin
    retire_status = retire_info_q[17:16];
    retire_error  = retire_status != STATUS_OK[1:0];
    if (merge_beat0_q) begin
      merged                          = retire_error ? '0 : read_data;
      merged[KIND_LSB +: 2]           = KIND_RESPONSE;
      merged[DEST_LSB +: 4]           = retire_info_q[7:4];
      merged[SRC_LSB +: 4]            = retire_error ? die_id : retire_info_q[3:0];
      merged[TAG_LSB +: 8]            = retire_info_q[15:8];
      if (retire_error) begin
        merged[STATUS_LSB +: 4] = {2'b00, retire_status};
      end
    end else begin
      merged = '0;
      if (!beat1_error_q) begin
        merged[CONTENT_BITS-BEAT_BITS-1:0] = read_data[CONTENT_BITS-BEAT_BITS-1:0];
      end
    end
  end

  tgw_gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_retire_data (
    .clk     (clk),
    .enable  (merge_beat0_q || merge_beat1_q),
    .scan_en (scan_en),
    .d       (merged),
    .q       (retire_data)
  );

  // ---------------------------------------------------------------- occupancy for REORDER_STATUS
  // Counted in two registered steps of eight entries each, since the count
  // is read only through the slow register port.
  localparam int GROUPS = ENTRIES / 8;

  logic [GROUPS-1:0][3:0] occupied_part;
  logic [GROUPS-1:0][3:0] quarantined_part;
  logic [GROUPS-1:0][3:0] occupied_part_q;
  logic [GROUPS-1:0][3:0] quarantined_part_q;
  logic [7:0]             occupied_sum;
  logic [7:0]             quarantined_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      occupied_part[g]    = '0;
      quarantined_part[g] = '0;
      for (int k = 0; k < 8; k++) begin
        occupied_part[g]    = occupied_part[g]
                              + 4'(state_q[8 * g + k] == ENTRY_WAIT || state_q[8 * g + k] == ENTRY_DONE);
        quarantined_part[g] = quarantined_part[g] + 4'(quarantine_q[8 * g + k]);
      end
    end
    occupied_sum    = '0;
    quarantined_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      occupied_sum    = occupied_sum + 8'(occupied_part_q[g]);
      quarantined_sum = quarantined_sum + 8'(quarantined_part_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_part_q    <= '0;
      quarantined_part_q <= '0;
      occupied_q         <= '0;
      quarantined_q      <= '0;
    end else begin
      occupied_part_q    <= occupied_part;
      quarantined_part_q <= quarantined_part;
      occupied_q         <= occupied_sum;
      quarantined_q      <= quarantined_sum;
    end
  end

  // ---------------------------------------------------------------- checks
  // Checks wait for a first reset, since registers start at random values in
  // random-start and gate-level simulation.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) alloc_valid_q |-> state_q[tail_q] == ENTRY_FREE && !quarantine_q[tail_q]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) retire_grant |-> retire_valid_q);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(retire_grant && (discard_q || hole_q)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(quarantine_q[check_index] && write_match));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) alloc_valid_q && !alloc_done_q |-> !reset_hold_q[alloc_port_q]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) retire_grant |-> !cleared_q[head_q]);

endmodule
