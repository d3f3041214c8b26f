// ============================================================================
// tgw_elastic_buffer.sv : 8-beat receive clock crossing FIFO
// ============================================================================
module tgw_elastic_buffer (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [127:0] wr_data,
  input  logic         wr_valid,
  output logic         wr_rst_n,
  output logic [127:0] rd_data,
  output logic         rd_valid,
  output logic         overflow,
  output logic         above_half,
  output logic         in_reset
);

  localparam int DEPTH      = 8;
  localparam int ADDR_BITS  = 3;
  localparam int HALF_DEPTH = DEPTH / 2;
  localparam int SYNC_BEATS = 2;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    for (int bit_index = ADDR_BITS; bit_index >= 0; bit_index--) begin
      to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // ---------------------------------------------------------------- resets
  // Each reset reaches both sides through a synchronizer in that side's clock,
  // and either one holds both pointers. core_rst_n is already synchronous to
  // core_clk and is used there directly.
  logic rx_reset_write_n;
  logic core_reset_write_n;
  logic rx_reset_read_n;
  logic write_rst_n;
  logic read_rst_n;

  tgw_reset_sync u_rx_reset_write (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_write_n)
  );

  tgw_reset_sync u_core_reset_write (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_write_n)
  );

  tgw_reset_sync u_rx_reset_read (
    .clk       (core_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_read_n)
  );

  assign write_rst_n = rx_reset_write_n && core_reset_write_n;
  assign read_rst_n  = core_rst_n && rx_reset_read_n;
  assign wr_rst_n    = write_rst_n;

  // The write-side flops that core_clk samples also take write_clear_n as an
  // asynchronous clear, because a reset asserted with rx_clk stopped must
  // still reach them. In test mode core_rst_n comes from a scan flop, so only
  // the rx_rst_n pin clears them then and core_rst_n acts synchronously.
  logic write_clear_n;

  assign write_clear_n = rx_reset_write_n && (core_reset_write_n || test_mode);

  // ---------------------------------------------------------------- reset handshake
  // The write side takes beats only once it has seen the read side leave
  // reset, and the read side reports in_reset until that has come back.
  logic read_running;
  logic read_running_stage1;
  logic write_open;
  logic write_open_seen;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end
  end

  // Read-running synchronizer, rx_clk
  always_ff @(posedge rx_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      read_running_stage1 <= 1'b0;
      write_open          <= 1'b0;
    end else if (!write_rst_n) begin
      read_running_stage1 <= 1'b0;
      write_open          <= 1'b0;
    end else begin
      read_running_stage1 <= read_running;
      write_open          <= read_running_stage1;
    end
  end

  tgw_sync u_write_open_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (write_open),
    .sync_out (write_open_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= !write_open_seen;
    end
  end

  // ---------------------------------------------------------------- pointers
  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_gray;

  // ---------------------------------------------------------------- write side, rx_clk
  logic [ADDR_BITS:0] read_gray_at_write;
  logic               full;
  logic               write_beat;
  logic               overflow_toggle;
  logic [127:0]       slot [DEPTH];

  tgw_sync #(.WIDTH(ADDR_BITS + 1)) u_read_pointer_sync (
    .clk      (rx_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_at_write)
  );

  assign full       = write_gray == {~read_gray_at_write[ADDR_BITS -: 2], read_gray_at_write[ADDR_BITS-2:0]};
  assign write_beat = wr_valid && write_open && !full;

  always_ff @(posedge rx_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_beat) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_beat) begin
      slot[write_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge rx_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      overflow_toggle <= 1'b0;
    end else if (!write_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (wr_valid && write_open && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // ---------------------------------------------------------------- read side, core_clk
  logic [ADDR_BITS:0] write_gray_at_read;
  logic [ADDR_BITS:0] fill;
  logic               empty;

  tgw_sync #(.WIDTH(ADDR_BITS + 1)) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_at_read)
  );

  assign empty = read_gray == write_gray_at_read;
  assign fill  = to_binary(write_gray_at_read) - read_binary;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!empty) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  // The slot is loaded only when the synchronized pointer shows it written.
  always_ff @(posedge core_clk) begin
    if (!empty) begin
      rd_data <= slot[read_binary[ADDR_BITS-1:0]];
    end
  end

  // At one beat a cycle about SYNC_BEATS written beats are still on their way
  // through the pointer synchronizer, so they are counted as held. Without
  // them above_half would rise with the write side already seeing full.
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      rd_valid   <= 1'b0;
      above_half <= 1'b0;
    end else begin
      rd_valid   <= !empty;
      above_half <= fill > (ADDR_BITS + 1)'(HALF_DEPTH - SYNC_BEATS);
    end
  end

  // ---------------------------------------------------------------- overflow to core_clk
  logic overflow_toggle_seen;
  logic overflow_toggle_last;

  tgw_sync u_overflow_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      overflow_toggle_last <= 1'b0;
      overflow             <= 1'b0;
    end else begin
      overflow_toggle_last <= overflow_toggle_seen;
      overflow             <= overflow_toggle_seen != overflow_toggle_last;
    end
  end

endmodule
