// ============================================================================
// tgw_grant_order.sv : least recently granted order of requesters
// ============================================================================
module tgw_grant_order #(
  parameter int N = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [N-1:0]        granted,
  output logic [N-1:0][N-1:0] ahead
);

  // One flop for each pair i < j, set while i goes ahead of j. A requester
  // granted in a cycle drops behind every requester that was not.
  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * N - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] order_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_q <= '1;
    end else begin
      for (int i = 0; i < N; i++) begin
        for (int j = i + 1; j < N; j++) begin
          if (granted[i] != granted[j]) begin
            order_q[pair(i, j)] <= granted[j];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          ahead[i][j] = order_q[pair(i, j)];
        end else if (i > j) begin
          ahead[i][j] = !order_q[pair(j, i)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
