// ============================================================================
// tgw_arbiter.sv : one-cycle grant loop for crossbar and stitch port
// ============================================================================
module tgw_arbiter
  import tgw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // ---------------------------------------------------------------- partition heads
  input  logic [3:0][5:0] req_head,
  input  logic [3:0]      rsp_valid,
  output logic [3:0]      req_grant,
  output logic [3:0]      rsp_grant,

  // ---------------------------------------------------------------- partition credits and status
  input  logic [3:0]      link_up,
  input  logic [3:0]      state_lost,
  input  logic [3:0][7:0] fc_req_credit,
  input  logic [3:0][7:0] fc_rsp_credit,
  input  logic [3:0]      egr_credit,
  input  logic            local_credit,
  output logic [3:0]      link_up_q,

  // ---------------------------------------------------------------- reorder table
  input  logic            entry_free,
  input  logic [4:0]      reset_hold,
  input  logic            retire_valid,
  input  logic [1:0]      retire_port,
  output logic            retire_grant,
  output logic            alloc_valid_q,
  output logic [1:0]      alloc_source_q,
  output logic [2:0]      alloc_port_q,
  output logic            alloc_done_q,
  output logic [1:0]      alloc_status_q,

  // ---------------------------------------------------------------- local input stage
  input  logic            s_axis_full,

  // ---------------------------------------------------------------- grant records
  output logic [4:0][4:0] out_grant_q,
  output logic [4:0]      stitch_grant_q,
  output logic [3:0]      unroutable_q,
  output logic [3:0]      link_drop_q
);

  // Sources 0 to 3 are the partitions and source 4 the retire path. Outputs
  // 0 to 3 are the partitions and output 4 the local link.
  localparam int SOURCES     = 5;
  localparam int OUTPUTS     = 5;
  localparam int LOCAL_FLITS = 3;       // m_axis skid buffer

  // ---------------------------------------------------------------- registered grants
  // Grants are registered raw, and the counts and flags they change are
  // updated from these registers in the next cycle. A grant reserves its
  // source and its output for that cycle anyway.
  logic [3:0]         source_busy_q;
  logic [3:0]         request_granted_q;
  logic               stitch_busy_q;
  logic [OUTPUTS-1:0] output_busy_q;
  logic [3:0]         request_sent;
  logic [3:0]         response_sent;
  logic               retire_granted;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      request_sent[o]  = |out_grant_q[o][3:0];
      response_sent[o] = out_grant_q[o][4];
    end
    retire_granted = |response_sent;
  end

  // ---------------------------------------------------------------- loop registers
  logic [OUTPUTS-1:0] take_request_q;
  logic [3:0]         take_response_q;
  logic [3:0][7:0]    sent_request_q;
  logic [3:0][7:0]    sent_response_q;
  logic [3:0][2:0]    egress_count_q;
  logic [1:0]         local_count_q;

  // A non-posted request may be granted only at non_posted_output_q, or,
  // if it needs no output, only from non_posted_source_q. At most one bit
  // of the two is set, and the output's own round robin picks one source.
  logic [OUTPUTS-1:0] non_posted_output_q;
  logic [3:0]         non_posted_source_q;

  logic [SOURCES-1:0][SOURCES-1:0] ahead;
  logic [SOURCES-1:0][SOURCES-1:0] stitch_ahead;

  // ---------------------------------------------------------------- open masks
  // Only registers feed these, so they settle while the heads cross the die.
  // The reorder table's free flag looks no further than the tail, so a
  // non-posted grant is never made in the cycle after another one.
  logic                    non_posted_allowed;
  logic [OUTPUTS-1:0]      open_request;
  logic [OUTPUTS-1:0]      non_posted_turn;
  logic [3:0]              source_open;
  logic [3:0][OUTPUTS-1:0] source_request_open;
  logic [3:0]              complete_open;

  always_comb begin
    non_posted_allowed = entry_free && !alloc_valid_q;
    open_request       = take_request_q & ~output_busy_q;
    non_posted_turn    = non_posted_output_q & {OUTPUTS{non_posted_allowed}};
    for (int s = 0; s < 4; s++) begin
      source_open[s]         = !source_busy_q[s];
      source_request_open[s] = open_request & {OUTPUTS{source_open[s]}};
      complete_open[s]       = source_open[s] && non_posted_source_q[s] && non_posted_allowed;
    end
  end

  // ---------------------------------------------------------------- head decode
  logic [3:0]                      request_valid;
  logic [3:0]                      unroutable;
  logic [3:0]                      posted;
  logic [3:0][2:0]                 port;
  logic [3:0]                      offer;
  logic [3:0]                      link_down;
  logic [3:0]                      no_output;
  logic [3:0][OUTPUTS-1:0]         target;
  logic [SOURCES-1:0][OUTPUTS-1:0] candidate;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_valid[s] = req_head[s][5];
      unroutable[s]    = req_head[s][4];
      posted[s]        = req_head[s][3];
      port[s]          = req_head[s][2:0];
      offer[s]         = request_valid[s] && !rsp_valid[s];
      link_down[s]     = !port[s][2] && !link_up_q[port[s][1:0]];
      no_output[s]     = unroutable[s] || link_down[s];
      for (int o = 0; o < OUTPUTS; o++) begin
        target[s][o]    = offer[s] && !unroutable[s] && port[s] == 3'(o);
        candidate[s][o] = target[s][o] && source_request_open[s][o] && (posted[s] || non_posted_turn[o]);
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      candidate[4][o] = (o < 4) && retire_valid && retire_port == 2'(o)
                        && take_response_q[o % 4] && !output_busy_q[o];
    end
  end

  // ---------------------------------------------------------------- output grants
  logic [SOURCES-1:0][OUTPUTS-1:0] win;
  logic [OUTPUTS-1:0]              output_grant;
  logic [3:0]                      complete;
  logic [3:0]                      non_posted_win;
  logic                            non_posted_grant;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int s = 0; s < SOURCES; s++) begin
        win[s][o] = candidate[s][o];
        for (int j = 0; j < SOURCES; j++) begin
          if (j != s && candidate[j][o] && ahead[j][s]) begin
            win[s][o] = 1'b0;
          end
        end
      end
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      output_grant[o] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        output_grant[o] = output_grant[o] || win[s][o];
      end
    end

    // Posted requests with no output are dropped at once, many in a cycle.
    for (int s = 0; s < 4; s++) begin
      complete[s]       = offer[s] && no_output[s] && (posted[s] ? source_open[s] : complete_open[s]);
      req_grant[s]      = |win[s] || complete[s];
      non_posted_win[s] = req_grant[s] && !posted[s];
    end
    retire_grant     = |win[4];
    non_posted_grant = |non_posted_win;
  end

  tgw_grant_order #(
    .N (SOURCES)
  ) u_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .granted ({retire_granted, request_granted_q}),
    .ahead   (ahead)
  );

  // ---------------------------------------------------------------- non-posted choice
  // Made for the next cycle by the common round robin order among the
  // non-posted heads of the last cycle, so the head pins see only a flop
  // here. A source granted in either of the last two cycles may show a
  // head that has already gone, so it is left out. The reset hold enters
  // only here, because the grant path from the heads is the critical path.
  logic [3:0][5:0] head_q;
  logic [3:0]      response_q;
  logic [3:0]      settled_q;
  logic [3:0]      head_no_output;
  logic [3:0]      non_posted_ready;
  logic [3:0]      non_posted_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q     <= '0;
      response_q <= '0;
      settled_q  <= '0;
    end else begin
      head_q     <= req_head;
      response_q <= rsp_valid;
      settled_q  <= source_open;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_no_output[s]   = head_q[s][4] || (!head_q[s][2] && !link_up_q[head_q[s][1:0]]);
      non_posted_ready[s] = head_q[s][5] && !head_q[s][3] && !response_q[s] && settled_q[s] && source_open[s]
                            && (head_no_output[s] || (take_request_q[head_q[s][2:0]] && !reset_hold[head_q[s][2:0]]));
    end
    for (int s = 0; s < 4; s++) begin
      non_posted_first[s] = non_posted_ready[s];
      for (int j = 0; j < 4; j++) begin
        if (j != s && non_posted_ready[j] && ahead[j][s]) begin
          non_posted_first[s] = 1'b0;
        end
      end
    end
  end

  // A head with an output has port 0 to 4, since the partition flags any
  // other route as unroutable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      non_posted_output_q <= '0;
      non_posted_source_q <= '0;
    end else if (|non_posted_ready) begin
      non_posted_output_q <= '0;
      for (int s = 0; s < 4; s++) begin
        if (non_posted_first[s] && !head_no_output[s]) begin
          non_posted_output_q[head_q[s][2:0]] <= 1'b1;
        end
      end
      non_posted_source_q <= non_posted_first & head_no_output;
    end
  end

  // ---------------------------------------------------------------- stitch port grant
  logic [SOURCES-1:0] stitch_request;
  logic [SOURCES-1:0] stitch_win;

  always_comb begin
    stitch_request[3:0] = rsp_valid & ~source_busy_q & {4{!stitch_busy_q}};
    stitch_request[4]   = s_axis_full && !stitch_busy_q;
    for (int s = 0; s < SOURCES; s++) begin
      stitch_win[s] = stitch_request[s];
      for (int j = 0; j < SOURCES; j++) begin
        if (j != s && stitch_request[j] && stitch_ahead[j][s]) begin
          stitch_win[s] = 1'b0;
        end
      end
    end
    rsp_grant = stitch_win[3:0];
  end

  tgw_grant_order #(
    .N (SOURCES)
  ) u_stitch_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .granted (stitch_grant_q),
    .ahead   (stitch_ahead)
  );

  // ---------------------------------------------------------------- credits and flags
  // The counts hold every grant up to the one before last. A flag is set
  // for the next cycle from the counts after the last grant and the credits
  // arriving now. A state_lost pulse restarts the far die's counts, so the
  // flags skip that cycle rather than compare a cleared count with an old one.
  logic [3:0][7:0] sent_request_next;
  logic [3:0][7:0] sent_response_next;
  logic [3:0][2:0] egress_left;
  logic [3:0]      egress_open;
  logic [1:0]      local_left;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      sent_request_next[o]  = sent_request_q[o] + 8'(request_sent[o]);
      sent_response_next[o] = sent_response_q[o] + 8'(response_sent[o]);
      egress_left[o]        = egress_count_q[o] - 3'(output_busy_q[o]);
      egress_open[o]        = egress_left[o] != '0 || egr_credit[o];
    end
    local_left = local_count_q - 2'(output_busy_q[4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q       <= '0;
      take_request_q  <= '0;
      take_response_q <= '0;
      sent_request_q  <= '0;
      sent_response_q <= '0;
      egress_count_q  <= {4{3'(EGRESS_DEPTH)}};
      local_count_q   <= 2'(LOCAL_FLITS);
    end else begin
      link_up_q <= link_up;
      for (int o = 0; o < 4; o++) begin
        take_request_q[o]  <= link_up[o] && !state_lost[o] && egress_open[o]
                              && fc_req_credit[o] != sent_request_next[o];
        take_response_q[o] <= link_up[o] && !state_lost[o] && egress_open[o]
                              && fc_rsp_credit[o] != sent_response_next[o];
        if (state_lost[o]) begin
          sent_request_q[o]  <= '0;
          sent_response_q[o] <= '0;
        end else begin
          sent_request_q[o]  <= sent_request_next[o];
          sent_response_q[o] <= sent_response_next[o];
        end
        egress_count_q[o] <= egress_left[o] + 3'(egr_credit[o]);
      end
      take_request_q[4] <= local_left != '0 || local_credit;
      local_count_q     <= local_left + 2'(local_credit);
    end
  end

  // ---------------------------------------------------------------- grant records
  // Only the allocating source is taken from the grant itself. A grant at
  // non_posted_output_q goes to that port, and a grant from
  // non_posted_source_q completes at once, so the rest comes from registers.
  logic [1:0] non_posted_index;
  logic [1:0] complete_index;
  logic [2:0] output_index;

  always_comb begin
    non_posted_index = '0;
    complete_index   = '0;
    for (int s = 0; s < 4; s++) begin
      if (non_posted_win[s]) begin
        non_posted_index = 2'(s);
      end
      if (non_posted_source_q[s]) begin
        complete_index = 2'(s);
      end
    end
    output_index = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (non_posted_output_q[o]) begin
        output_index = 3'(o);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_busy_q     <= '0;
      request_granted_q <= '0;
      stitch_busy_q     <= 1'b0;
      output_busy_q     <= '0;
      out_grant_q       <= '0;
      stitch_grant_q    <= '0;
      alloc_valid_q     <= 1'b0;
      unroutable_q      <= '0;
      link_drop_q       <= '0;
    end else begin
      source_busy_q     <= req_grant | rsp_grant;
      request_granted_q <= req_grant;
      stitch_busy_q     <= |stitch_win;
      output_busy_q     <= output_grant;
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int s = 0; s < SOURCES; s++) begin
          out_grant_q[o][s] <= win[s][o];
        end
      end
      stitch_grant_q <= stitch_win;
      alloc_valid_q  <= non_posted_grant;
      unroutable_q   <= complete & unroutable;
      link_drop_q    <= complete & posted & ~unroutable;
    end
  end

  always_ff @(posedge clk) begin
    alloc_source_q <= non_posted_index;
    alloc_port_q   <= |non_posted_output_q ? output_index : port[complete_index];
    alloc_done_q   <= |non_posted_source_q;
    alloc_status_q <= unroutable[complete_index] ? STATUS_UNROUTABLE[1:0] : STATUS_LINK_DOWN[1:0];
  end

  // ---------------------------------------------------------------- checks
  // Checks wait for a first reset, since registers start at random values in
  // random-start and gate-level simulation.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) ((req_grant | rsp_grant) & source_busy_q) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(retire_grant && retire_granted));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(non_posted_win));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) non_posted_grant |-> entry_free && !alloc_valid_q);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0({non_posted_output_q, non_posted_source_q}));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (non_posted_output_q & reset_hold) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(stitch_win));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) local_count_q <= 2'(LOCAL_FLITS));

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output_check
    logic [SOURCES-1:0] granted_here;

    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign granted_here[s] = win[s][o];
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(granted_here));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) output_grant[o] |=> !output_grant[o]);
  end

  for (genvar o = 0; o < 4; o++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) egress_count_q[o] <= 3'(EGRESS_DEPTH));
  end

endmodule
