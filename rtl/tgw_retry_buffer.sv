// ============================================================================
// tgw_retry_buffer.sv : replay store for the last 64 sent flits
// ============================================================================
module tgw_retry_buffer (
  input  logic         core_clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  // ---------------------------------------------------------------- beat bits 63:0
  tgw_sram_128x64 u_sram0 (
    .clk     (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:0])
  );

  // ---------------------------------------------------------------- beat bits 127:64
  tgw_sram_128x64 u_sram1 (
    .clk     (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[127:64]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[127:64])
  );

endmodule
