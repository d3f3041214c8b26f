// ============================================================================
// tgw_stitch_buffer.sv : response store, one flit per reorder entry
// ============================================================================
module tgw_stitch_buffer
  import tgw_pkg::*;
#(
  parameter  int ENTRIES    = 32,
  localparam int INDEX_BITS = (ENTRIES > 32) ? 6 : (ENTRIES > 16) ? 5 : 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- granted responses
  input  logic [4:0]            stitch_grant_q,
  input  logic [3:0][7:0]       rsp_tag,
  input  logic [3:0][127:0]     ing_data,
  input  logic [127:0]          s_axis_beat0,
  input  logic [127:0]          s_axis_beat1,

  // ---------------------------------------------------------------- tag check in the reorder table
  output logic                  check_valid_q,
  output logic [2:0]            check_port_q,
  output logic [7:0]            check_tag_q,
  input  logic                  write_match,
  input  logic [INDEX_BITS-1:0] write_index,

  // ---------------------------------------------------------------- retire read
  input  logic                  read_enable,
  input  logic [6:0]            read_address,
  output logic [127:0]          read_data
);

  // Timing from a grant decided in cycle t: the head's tag is still shown in
  // t+1 and is registered for the check in t+2. Beat 0 is on ing_data in t+2
  // and is written in t+3, beat 1 in t+4.

  // ---------------------------------------------------------------- tag for the check
  logic [2:0] grant_port;
  logic [7:0] grant_tag;

  always_comb begin
    grant_port = '0;
    grant_tag  = '0;
    for (int s = 0; s < 4; s++) begin
      if (stitch_grant_q[s]) begin
        grant_port = 3'(s);
        grant_tag  = rsp_tag[s];
      end
    end
    if (stitch_grant_q[4]) begin
      grant_port = 3'(LOCAL_PORT);
      grant_tag  = s_axis_beat0[TAG_LSB +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= |stitch_grant_q;
    end
  end

  always_ff @(posedge clk) begin
    check_port_q <= grant_port;
    check_tag_q  <= grant_tag;
  end

  // ---------------------------------------------------------------- write data
  logic [4:0]   beat0_select_q;
  logic [4:0]   beat1_select_q;
  logic [127:0] write_d;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_select_q <= '0;
      beat1_select_q <= '0;
    end else begin
      beat0_select_q <= stitch_grant_q;
      beat1_select_q <= beat0_select_q;
    end
  end

  always_comb begin
    write_d = (s_axis_beat0 & {BEAT_BITS{beat0_select_q[4]}})
            | (s_axis_beat1 & {BEAT_BITS{beat1_select_q[4]}});
    for (int s = 0; s < 4; s++) begin
      write_d = write_d | (ing_data[s] & {BEAT_BITS{beat0_select_q[s] || beat1_select_q[s]}});
    end
  end

  tgw_gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_write_data (
    .clk     (clk),
    .enable  (|{beat0_select_q, beat1_select_q}),
    .scan_en (scan_en),
    .d       (write_d),
    .q       (write_data)
  );

  // ---------------------------------------------------------------- write control
  logic                  write_beat0_q;
  logic                  write_beat1_q;
  logic                  sram_write_q;
  logic [INDEX_BITS-1:0] write_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat0_q <= 1'b0;
      write_beat1_q <= 1'b0;
      sram_write_q  <= 1'b0;
    end else begin
      write_beat0_q <= write_match;
      write_beat1_q <= write_beat0_q;
      sram_write_q  <= write_match || write_beat0_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_match) begin
      write_index_q <= write_index;
    end
  end

  // ---------------------------------------------------------------- SRAMs
  logic [6:0] write_address;

  assign write_address = 7'({write_index_q, write_beat1_q});

  tgw_sram_128x64 u_sram0 (
    .clk     (clk),
    .wr_en   (sram_write_q),
    .wr_addr (write_address),
    .wr_data (write_data[63:0]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[63:0])
  );

  tgw_sram_128x64 u_sram1 (
    .clk     (clk),
    .wr_en   (sram_write_q),
    .wr_addr (write_address),
    .wr_data (write_data[127:64]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[127:64])
  );

  // ---------------------------------------------------------------- checks
  // Checks wait for a first reset, since registers start at random values in
  // random-start and gate-level simulation.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) sram_write_q == (write_beat0_q || write_beat1_q));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) write_match |-> check_valid_q);

endmodule
