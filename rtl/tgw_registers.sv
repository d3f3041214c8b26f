// ============================================================================
// tgw_registers.sv : register file, route table and counters
// ============================================================================
module tgw_registers
  import tgw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ---------------------------------------------------------------- access from the bridge
  input  logic         access,
  input  logic         access_write,
  input  logic [9:0]   access_word,
  input  logic [7:0]   access_wdata,
  output logic [31:0]  access_rdata,

  // ---------------------------------------------------------------- configuration
  output logic [3:0]   die_id,
  output logic [3:0]   timeout,
  output logic [3:0]   link_enable,
  output logic [3:0]   retrain,
  output logic [63:0]  route,

  // ---------------------------------------------------------------- status
  input  logic [3:0]   link_up,
  input  logic [7:0]   reorder_occupied,
  input  logic [7:0]   reorder_quarantined,

  // ---------------------------------------------------------------- events
  input  logic [3:0]   unroutable_event,
  input  logic [4:0]   link_drop_event,
  input  logic         stale_event,
  input  logic         timeout_event,
  input  logic [3:0]   crc_error,
  input  logic [3:0]   replay,
  input  logic [3:0]   retrain_event,
  input  logic [3:0]   eb_overflow
);

  // ---------------------------------------------------------------- word addresses
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CONTROL        = 10'h001;
  localparam logic [9:0] WORD_LINK_ENABLE    = 10'h002;
  localparam logic [9:0] WORD_RETRAIN        = 10'h003;
  localparam logic [9:0] WORD_LINK_STATUS    = 10'h004;
  localparam logic [9:0] WORD_REORDER_STATUS = 10'h005;
  localparam logic [5:0] ROUTE_PAGE          = 6'h01;    // 0x040 to 0x07C
  localparam logic [7:0] COUNTER_PAGE        = 8'h08;    // 0x080 to 0x08C
  localparam logic [4:0] PORT_PAGE           = 5'h02;    // 0x100 + 0x20 N

  localparam logic [31:0] ID_VALUE = 32'h5447_5701;

  // Counters 0 to 3 are UNROUTABLE, STALE_RESPONSES, TIMEOUTS and
  // LINK_DOWN_DROPS. Port N's four follow at 4 + 4 N in address order.
  localparam int COUNTERS = 20;

  logic write;
  logic route_word;
  logic counter_word;
  logic port_word;

  always_comb begin
    write        = access && access_write;
    route_word   = access_word[9:4] == ROUTE_PAGE;
    counter_word = access_word[9:2] == COUNTER_PAGE;
    port_word    = access_word[9:5] == PORT_PAGE && !access_word[2];
  end

  // ---------------------------------------------------------------- configuration registers
  logic [15:0][3:0] route_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      die_id      <= 4'h0;
      timeout     <= 4'hF;
      link_enable <= 4'hF;
      retrain     <= '0;
      route_q     <= '0;
    end else begin
      if (write && access_word == WORD_CONTROL) begin
        die_id  <= access_wdata[3:0];
        timeout <= access_wdata[7:4];
      end
      if (write && access_word == WORD_LINK_ENABLE) begin
        link_enable <= access_wdata[3:0];
      end
      retrain <= (write && access_word == WORD_RETRAIN) ? access_wdata[3:0] : 4'h0;
      if (write && route_word) begin
        route_q[access_word[3:0]] <= access_wdata[3:0];
      end
    end
  end

  assign route = route_q;

  // ---------------------------------------------------------------- counters
  logic [3:0][3:0]             port_event_q;
  logic [COUNTERS-1:0][2:0]    increment;
  logic [COUNTERS-1:0]         clear;
  logic [COUNTERS-1:0][15:0]   counter_q;
  logic [4:0]                  counter_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_event_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        port_event_q[n] <= {eb_overflow[n], retrain_event[n], replay[n], crc_error[n]};
      end
    end
  end

  always_comb begin
    increment    = '0;
    increment[0] = 3'(unroutable_event[0]) + 3'(unroutable_event[1])
                 + 3'(unroutable_event[2]) + 3'(unroutable_event[3]);
    increment[1] = 3'(stale_event);
    increment[2] = 3'(timeout_event);
    increment[3] = 3'(link_drop_event[0]) + 3'(link_drop_event[1]) + 3'(link_drop_event[2])
                 + 3'(link_drop_event[3]) + 3'(link_drop_event[4]);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        increment[4 + 4 * n + k] = 3'(port_event_q[n][k]);
      end
    end

    if (counter_word) begin
      counter_index = 5'(access_word[1:0]);
    end else begin
      counter_index = 5'd4 + 5'({access_word[4:3], access_word[1:0]});
    end
    clear = '0;
    if (write && (counter_word || port_word)) begin
      clear[counter_index] = 1'b1;
    end
  end

  // A clearing write wins over an event in the same cycle.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter_q[c]} + 17'(increment[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear[c]) begin
        counter_q[c] <= '0;
      end else begin
        counter_q[c] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------- read data
  always_comb begin
    access_rdata = '0;
    if (access_word == WORD_ID) begin
      access_rdata = ID_VALUE;
    end else if (access_word == WORD_CONTROL) begin
      access_rdata[7:0] = {timeout, die_id};
    end else if (access_word == WORD_LINK_ENABLE) begin
      access_rdata[3:0] = link_enable;
    end else if (access_word == WORD_LINK_STATUS) begin
      access_rdata[3:0] = link_up;
    end else if (access_word == WORD_REORDER_STATUS) begin
      access_rdata[15:0] = {reorder_quarantined, reorder_occupied};
    end else if (route_word) begin
      access_rdata[3:0] = route_q[access_word[3:0]];
    end else if (counter_word || port_word) begin
      access_rdata[15:0] = counter_q[counter_index];
    end
  end

endmodule
