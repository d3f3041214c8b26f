// ============================================================================
// tgw_crossbar.sv : five-source flit crossbar with registered outputs
// ============================================================================
module tgw_crossbar
  import tgw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ---------------------------------------------------------------- partition sources
  input  logic [3:0][127:0] ing_data,
  input  logic [3:0]        ing_valid,
  input  logic [3:0]        ing_last,

  // ---------------------------------------------------------------- retire source
  input  logic [127:0]      retire_data,
  input  logic              retire_valid,
  input  logic              retire_last,

  // ---------------------------------------------------------------- gateway tag of a non-posted request
  input  logic              tag_valid,
  input  logic [1:0]        tag_source,
  input  logic [7:0]        tag_value,

  // ---------------------------------------------------------------- grants, [output][source]
  input  logic [4:0][4:0]   out_grant_q,

  // ---------------------------------------------------------------- outputs to the partitions
  output logic [3:0][127:0] out_data,
  output logic [3:0]        out_valid,
  output logic [3:0]        out_last,

  // ---------------------------------------------------------------- output to the local link
  output logic [127:0]      local_data,
  output logic              local_valid,
  output logic              local_last
);

  // Timing from a grant decided in cycle t: beat 0 leaves the partition in
  // t+2, sits in the capture stage above it in t+3 and in the output stage
  // (or the local skid buffer) in t+4. The retire path presents beat 0 in t+3
  // as well, so every source reaches an output with the same latency.

  // ---------------------------------------------------------------- capture above each partition
  logic [4:0][127:0] source_data;
  logic [4:0]        source_valid;
  logic [4:0]        source_last;
  logic [3:0]        capture_valid_q;
  logic [3:0]        capture_last_q;

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [127:0] capture_d;

    // The tag is replaced in beat 0, which is on ing_data in the cycle that
    // tag_valid names this source.
    always_comb begin
      capture_d = ing_data[s];
      if (tag_valid && tag_source == 2'(s)) begin
        capture_d[TAG_LSB +: 8] = tag_value;
      end
    end

    tgw_gated_register #(
      .WIDTH (BEAT_BITS)
    ) u_capture (
      .clk     (clk),
      .enable  (ing_valid[s]),
      .scan_en (scan_en),
      .d       (capture_d),
      .q       (source_data[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= '0;
      capture_last_q  <= '0;
    end else begin
      capture_valid_q <= ing_valid;
      capture_last_q  <= ing_last;
    end
  end

  assign source_data[4]    = retire_data;
  assign source_valid      = {retire_valid, capture_valid_q};
  assign source_last       = {retire_last, capture_last_q};

  // ---------------------------------------------------------------- select pipeline
  logic [4:0][4:0] select1_q;
  logic [4:0][4:0] select2_q;
  logic [4:0][4:0] select3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select1_q <= '0;
      select2_q <= '0;
      select3_q <= '0;
    end else begin
      select1_q <= out_grant_q;
      select2_q <= select1_q;
      select3_q <= select2_q;
    end
  end

  // ---------------------------------------------------------------- output selection
  // Beat 0 of a grant three cycles old and beat 1 of one four cycles old
  // never share an output, since grants to one output are two cycles apart.
  logic [4:0][4:0]   select;
  logic [4:0][127:0] select_data;

  always_comb begin
    for (int o = 0; o < 5; o++) begin
      select[o]      = select2_q[o] | select3_q[o];
      select_data[o] = '0;
      for (int s = 0; s < 5; s++) begin
        select_data[o] = select_data[o] | (source_data[s] & {BEAT_BITS{select[o][s]}});
      end
    end
  end

  // The local link's skid buffer is the registered stage of output 4, which
  // keeps its credit loop short.
  assign local_data  = select_data[4];
  assign local_valid = |(select[4] & source_valid);
  assign local_last  = |(select[4] & source_last);

  // ---------------------------------------------------------------- output stage next to each partition
  for (genvar o = 0; o < 4; o++) begin : g_output

    tgw_gated_register #(
      .WIDTH (BEAT_BITS)
    ) u_out (
      .clk     (clk),
      .enable  (|select[o]),
      .scan_en (scan_en),
      .d       (select_data[o]),
      .q       (out_data[o])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
        out_last[o]  <= 1'b0;
      end else begin
        out_valid[o] <= |(select[o] & source_valid);
        out_last[o]  <= |(select[o] & source_last);
      end
    end

  end

  // ---------------------------------------------------------------- checks
  // Checks wait for a first reset, since registers start at random values in
  // random-start and gate-level simulation.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  for (genvar o = 0; o < 5; o++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(select[o]));
  end

endmodule
