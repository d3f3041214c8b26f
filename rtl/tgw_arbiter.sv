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
  input  logic            retire_valid,
  input  logic [1:0]      retire_port,
  output logic            retire_grant,
  output logic            non_posted_grant,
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
  localparam int LOCAL_FLITS = 2;       // m_axis skid buffer

  // ---------------------------------------------------------------- loop registers
  // Everything below is settled a cycle ahead, so this cycle's heads see
  // only flops. A flag is computed as if no grant were made this cycle,
  // because a grant also reserves the output for the next cycle. A credit
  // arriving this cycle counts at once, to keep the local link's two-flit
  // credit loop at six cycles.
  logic [3:0]           source_busy_q;
  logic                 stitch_busy_q;
  logic [OUTPUTS-1:0]   take_request_q;
  logic [3:0]           take_response_q;
  logic [3:0][7:0]      sent_request_q;
  logic [3:0][7:0]      sent_response_q;
  logic [3:0][2:0]      egress_count_q;
  logic [1:0]           local_count_q;

  logic [SOURCES-1:0][SOURCES-1:0] ahead;
  logic [SOURCES-1:0][SOURCES-1:0] stitch_ahead;

  // ---------------------------------------------------------------- head decode
  logic [3:0]                      request_valid;
  logic [3:0]                      unroutable;
  logic [3:0]                      posted;
  logic [3:0][2:0]                 port;
  logic [3:0]                      offer;
  logic [3:0]                      open;
  logic [3:0]                      link_down;
  logic [3:0]                      no_output;
  logic [SOURCES-1:0][OUTPUTS-1:0] target;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_valid[s] = req_head[s][5];
      unroutable[s]    = req_head[s][4];
      posted[s]        = req_head[s][3];
      port[s]          = req_head[s][2:0];
      offer[s]         = request_valid[s] && !rsp_valid[s] && !source_busy_q[s];
      for (int o = 0; o < OUTPUTS; o++) begin
        target[s][o] = (port[s] == 3'(o));
      end
      open[s]      = |(target[s] & take_request_q);
      link_down[s] = !port[s][2] && !link_up_q[port[s][1:0]];
      no_output[s] = unroutable[s] || link_down[s];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      target[4][o] = (o < 4) && (retire_port == 2'(o));
    end
  end

  // ---------------------------------------------------------------- non-posted choice
  // The choice is made among requests that pass every check of their own
  // output, so a request held up by a far die never stalls the others.
  logic [3:0] non_posted_ready;
  logic [3:0] non_posted_blocked;
  logic [3:0] non_posted_win;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      non_posted_ready[s] = offer[s] && !posted[s] && entry_free && (no_output[s] || open[s]);
    end
    for (int s = 0; s < 4; s++) begin
      non_posted_blocked[s] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != s) begin
          non_posted_blocked[s] = non_posted_blocked[s] || (non_posted_ready[j] && ahead[j][s]);
        end
      end
      non_posted_win[s] = non_posted_ready[s] && !non_posted_blocked[s];
    end
  end

  // ---------------------------------------------------------------- output grants
  logic [SOURCES-1:0] candidate;
  logic [SOURCES-1:0] blocked;
  logic [SOURCES-1:0] win;
  logic [OUTPUTS-1:0] output_grant;
  logic [3:0]         request_to;
  logic [3:0]         response_to;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = offer[s] && !unroutable[s] && open[s] && (posted[s] || non_posted_win[s]);
    end
    candidate[4] = retire_valid && |(target[4][3:0] & take_response_q);

    for (int s = 0; s < SOURCES; s++) begin
      blocked[s] = 1'b0;
      for (int j = 0; j < SOURCES; j++) begin
        if (j != s) begin
          blocked[s] = blocked[s] || (candidate[j] && |(target[j] & target[s]) && ahead[j][s]);
        end
      end
      win[s] = candidate[s] && !blocked[s];
    end

    for (int s = 0; s < 4; s++) begin
      req_grant[s] = win[s] || (offer[s] && no_output[s] && (posted[s] || non_posted_win[s]));
    end
    retire_grant     = win[4];
    non_posted_grant = |(non_posted_win & (no_output | win[3:0]));

    for (int o = 0; o < OUTPUTS; o++) begin
      output_grant[o] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        output_grant[o] = output_grant[o] || (win[s] && target[s][o]);
      end
    end
    for (int o = 0; o < 4; o++) begin
      request_to[o] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        request_to[o] = request_to[o] || (win[s] && target[s][o]);
      end
      response_to[o] = win[4] && target[4][o];
    end
  end

  tgw_grant_order #(
    .N (SOURCES)
  ) u_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .granted ({retire_grant, req_grant}),
    .ahead   (ahead)
  );

  // ---------------------------------------------------------------- stitch port grant
  logic [SOURCES-1:0] stitch_request;
  logic [SOURCES-1:0] stitch_blocked;
  logic [SOURCES-1:0] stitch_win;

  always_comb begin
    stitch_request[3:0] = rsp_valid & ~source_busy_q & {4{!stitch_busy_q}};
    stitch_request[4]   = s_axis_full && !stitch_busy_q;
    for (int s = 0; s < SOURCES; s++) begin
      stitch_blocked[s] = 1'b0;
      for (int j = 0; j < SOURCES; j++) begin
        if (j != s) begin
          stitch_blocked[s] = stitch_blocked[s] || (stitch_request[j] && stitch_ahead[j][s]);
        end
      end
      stitch_win[s] = stitch_request[s] && !stitch_blocked[s];
    end
    rsp_grant = stitch_win[3:0];
  end

  tgw_grant_order #(
    .N (SOURCES)
  ) u_stitch_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .granted (stitch_win),
    .ahead   (stitch_ahead)
  );

  // ---------------------------------------------------------------- reservations and credits
  logic [3:0] egress_open;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      egress_open[o] = egress_count_q[o] != '0 || egr_credit[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_busy_q   <= '0;
      stitch_busy_q   <= 1'b0;
      link_up_q       <= '0;
      take_request_q  <= '0;
      take_response_q <= '0;
      sent_request_q  <= '0;
      sent_response_q <= '0;
      egress_count_q  <= {4{3'(EGRESS_DEPTH)}};
      local_count_q   <= 2'(LOCAL_FLITS);
    end else begin
      source_busy_q <= req_grant | rsp_grant;
      stitch_busy_q <= |stitch_win;
      link_up_q     <= link_up;

      // A state_lost pulse restarts the far die's counts, so the flags
      // skip that cycle rather than compare a cleared count with an old one.
      for (int o = 0; o < 4; o++) begin
        take_request_q[o]  <= !output_grant[o] && link_up[o] && !state_lost[o]
                              && fc_req_credit[o] != sent_request_q[o] && egress_open[o];
        take_response_q[o] <= !output_grant[o] && link_up[o] && !state_lost[o]
                              && fc_rsp_credit[o] != sent_response_q[o] && egress_open[o];
        if (state_lost[o]) begin
          sent_request_q[o]  <= '0;
          sent_response_q[o] <= '0;
        end else begin
          sent_request_q[o]  <= sent_request_q[o] + 8'(request_to[o]);
          sent_response_q[o] <= sent_response_q[o] + 8'(response_to[o]);
        end
        egress_count_q[o] <= egress_count_q[o] - 3'(output_grant[o]) + 3'(egr_credit[o]);
      end
      take_request_q[4] <= !output_grant[4] && (local_count_q != '0 || local_credit);
      local_count_q     <= local_count_q - 2'(output_grant[4]) + 2'(local_credit);
    end
  end

  // ---------------------------------------------------------------- grant records
  logic [1:0] non_posted_source;

  always_comb begin
    non_posted_source = '0;
    for (int s = 0; s < 4; s++) begin
      if (non_posted_win[s]) begin
        non_posted_source = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_grant_q    <= '0;
      stitch_grant_q <= '0;
      alloc_valid_q  <= 1'b0;
      unroutable_q   <= '0;
      link_drop_q    <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int s = 0; s < SOURCES; s++) begin
          out_grant_q[o][s] <= win[s] && target[s][o];
        end
      end
      stitch_grant_q <= stitch_win;
      alloc_valid_q  <= non_posted_grant;
      unroutable_q   <= req_grant & unroutable;
      link_drop_q    <= req_grant & posted & ~unroutable & link_down;
    end
  end

  always_ff @(posedge clk) begin
    alloc_source_q <= non_posted_source;
    alloc_port_q   <= port[non_posted_source];
    alloc_done_q   <= no_output[non_posted_source];
    alloc_status_q <= unroutable[non_posted_source] ? STATUS_UNROUTABLE[1:0] : STATUS_LINK_DOWN[1:0];
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n) ((req_grant | rsp_grant) & source_busy_q) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(retire_grant && $past(retire_grant)));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(non_posted_win));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(stitch_win));
  assert property (@(posedge clk) disable iff (!rst_n) local_count_q <= 2'(LOCAL_FLITS));

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output_check
    logic [SOURCES-1:0] granted_here;

    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign granted_here[s] = win[s] && target[s][o];
    end

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(granted_here));
    assert property (@(posedge clk) disable iff (!rst_n) output_grant[o] |=> !output_grant[o]);
  end

  for (genvar o = 0; o < 4; o++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n) egress_count_q[o] <= 3'(EGRESS_DEPTH));
  end

endmodule
