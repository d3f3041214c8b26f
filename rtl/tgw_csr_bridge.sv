// ============================================================================
// tgw_csr_bridge.sv : four-phase register port into core_clk
// ============================================================================
module tgw_csr_bridge (
  // ---------------------------------------------------------------- register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [9:0]  csr_word,
  input  logic [7:0]  csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack,

  // ---------------------------------------------------------------- register file, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [7:0]  access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_q;
  logic        request_seen;
  logic        ack_q;
  logic        ack_seen;
  logic        start;
  logic        finish;
  logic [31:0] rdata_q;

  // ---------------------------------------------------------------- reg_clk side
  // The request is held in reg_clk flops and read by core_clk only while the
  // synchronized request level is high, and the read data the other way
  // round. After reg_rst_n, a new request waits for the core's ack to fall.
  // The two reg_clk cycles of reset release cover a core ack that rose from
  // the abandoned request, since core_clk sees that request fall in a few
  // nanoseconds.
  tgw_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_q),
    .sync_out (ack_seen)
  );

  always_comb begin
    start  = csr_req && !request_q && !csr_ack && !ack_seen;
    finish = request_q && ack_seen;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      csr_ack   <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (finish) begin
        csr_ack <= 1'b1;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= csr_write;
      access_word  <= csr_word;
      access_wdata <= csr_wdata;
    end
    if (finish) begin
      csr_rdata <= rdata_q;
    end
  end

  // ---------------------------------------------------------------- core_clk side
  // The access is made in the first cycle that the request is seen. During
  // core_rst_n the synchronizer holds the request low, so the access waits.
  tgw_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  assign access = request_seen && !ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      rdata_q <= access_write ? '0 : access_rdata;
    end
  end

endmodule
