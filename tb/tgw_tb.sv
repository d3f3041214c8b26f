// ============================================================================
// tgw_tb.sv : self-checking top-level testbench of tgw_top
// ============================================================================
`timescale 1ns/1ps
module tgw_tb;
  import tgw_pkg::*;
  import tgw_ref_pkg::*;
  import tgw_tb_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam real FIGURE_LIMIT       = 2.0;     // cycles per flit, every port direction
  localparam real SPACING_TOLERANCE  = 1.0e-6;  // rounding of times in ns against the period
  localparam int  MIXED_EVERY        = 16;      // one non-posted request in this many flits
  localparam real MIXED_MARGIN       = 0.01;    // cycles per flit over the expected spacing
  localparam int  GRANT_TO_PINS      = 8;       // round-trip share ahead of the pins
  localparam real NP_BOUND_SHARE     = 0.8;     // least share of the non-posted bound reached
  localparam int  REPLAY_ALLOWANCE   = 5;       // NAK decode to first replayed beat
  localparam int  CSR_LIMIT          = 400;     // reg_clk cycles for one access
  localparam int  LINK_LIMIT         = 9000;    // core cycles for a training
  localparam int  DRAIN_LIMIT        = 12000;
  localparam real WATCHDOG_NS        = 200000.0;  // resets waits out two holds after core_rst_n on the 10 ns scan_clk
  localparam real SCAN_PERIOD_NS     = 10.0;
  localparam int  SYNC_STAGES        = 2;       // reset synchronizer, bypassed by test_mode
  localparam int  TRAIN_TIMEOUT      = 2048;    // cycles of one training attempt
  localparam int  TIMEOUT_SLACK      = 4;       // restart decision and pattern start, either side
  localparam int  BURST_BEATS        = 7;       // pattern beats in a running link, one short of a retrain
  localparam int  DEEP_CREDITS       = 48;      // extra far-die queue entries, so the window binds first
  localparam int  COUNTER_TARGET     = 1100;    // past bit 10 of a counter
  localparam real STITCH_SHARE_LOW   = 0.2;     // each of four ports streaming stale responses
  localparam real STITCH_SHARE_HIGH  = 0.3;
  localparam int  STALE_PER_PORT     = 300;
  localparam int  STALE_LOCAL        = 120;
  localparam int  PPM_LIMIT          = 40000;   // cycles for a pair of faster far dies
  localparam int  S_AXIS_FLITS       = 100;
  localparam int  S_AXIS_WAIT_LIMIT  = 12;      // four flits ahead of s_axis, and the stage's own four cycles
  localparam int  KEEPALIVE_LIMIT    = 264;     // 256 idle cycles, slot alignment and output registers
  localparam int  STALE_OFFER        = 260;     // flits offered while one gateway flit is lost
  localparam int  STITCH_LOAD        = 150;     // stale responses from each other source
  localparam int  DISCARD_ROUNDS     = 6;
  localparam int  SATURATE_PER_PORT  = 16400;   // four ports' share of 65,536 events
  localparam int  REPLAY_RUN         = 8;       // losses of one flit that end in a training
  localparam int  STOP_LIMIT         = 5;       // core cycles from rx_rst_n to the gateway's last beat
  localparam int  HELD_CYCLES        = 200;     // rx_rst_n released with the far die's clock stopped
  localparam int  LEAD_OFFER         = 360;     // far-die requests offered while a gateway flit is lost
  localparam int  CREDIT_LEAD        = 256 - QUEUE_DEPTH - 1;
  localparam int  ACK_LEAD           = 256 - ACK_WINDOW - 1;
  localparam int  FLUSH_ROUNDS       = 3;
  localparam int  HALF_COUNT         = 128;     // request count step into the other half of its range
  localparam int  TRAIN_START        = 12;      // core_rst_n release to the first pattern beat at the pins
  localparam int  TICK_BOUND         = 6144;    // 23 timer ticks of link up end the reset hold or a quarantine, one more for the far end
  localparam int  ANSWER_LIMIT       = 3000;    // latest answer of a responder, cycles after the request's arrival
  localparam int  OVERFLOW_BURSTS    = 6;       // fast-pattern bursts tried for an odd overflow count

  localparam logic [11:0] ID_ADDR             = 12'h000;
  localparam logic [11:0] CONTROL_ADDR        = 12'h004;
  localparam logic [11:0] LINK_ENABLE_ADDR    = 12'h008;
  localparam logic [11:0] RETRAIN_ADDR        = 12'h00C;
  localparam logic [11:0] LINK_STATUS_ADDR    = 12'h010;
  localparam logic [11:0] REORDER_STATUS_ADDR = 12'h014;
  localparam logic [11:0] ROUTE_ADDR          = 12'h040;
  localparam logic [11:0] UNROUTABLE_ADDR     = 12'h080;
  localparam logic [11:0] STALE_ADDR          = 12'h084;
  localparam logic [11:0] TIMEOUTS_ADDR       = 12'h088;
  localparam logic [11:0] LINK_DOWN_ADDR      = 12'h08C;
  localparam logic [11:0] CRC_ERRORS_ADDR     = 12'h100;
  localparam logic [11:0] REPLAYS_ADDR        = 12'h104;
  localparam logic [11:0] RETRAINS_ADDR       = 12'h108;
  localparam logic [11:0] EB_OVERFLOWS_ADDR   = 12'h10C;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_source = 1'b0;
  logic reg_source = 1'b0;
  logic rx_source [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic scan_source = 1'b0;
  real  rx_period [4];
  real  rx_phase [4];
  bit   clocks_on = 1'b0;
  bit   rx_clock_held [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // In shift mode every model follows scan_clk, which must then clock the
  // whole gateway. The functional clock pins keep running, and the clock
  // muxes must ignore them.
  bit   shift_mode = 1'b0;
  logic test_mode = 1'b0;
  logic core_clk;
  logic reg_clk;
  logic rx_clk [4];

  assign core_clk = shift_mode ? scan_source : core_source;
  assign reg_clk  = shift_mode ? scan_source : reg_source;

  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rx_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Edges are placed at absolute times so that rounding to the time
  // precision never accumulates and a 200 ppm offset stays exact.
  initial begin
    real edge_time;
    wait (clocks_on);
    edge_time = period_ns / 2.0;
    forever begin
      #(edge_time - $realtime);
      core_source = ~core_source;
      edge_time += period_ns / 2.0;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    assign rx_clk[port] = shift_mode ? scan_source : rx_source[port];

    initial begin
      real edge_time;
      wait (clocks_on);
      edge_time = rx_phase[port];
      forever begin
        #(edge_time - $realtime);
        if (!rx_clock_held[port]) rx_source[port] = ~rx_source[port];
        edge_time += rx_period[port] / 2.0;
      end
    end
  end

  initial begin
    wait (clocks_on);
    forever #5.0 reg_source = ~reg_source;
  end

  // scan_clk runs in functional mode too, where every mux must ignore it.
  initial begin
    wait (clocks_on);
    forever #(SCAN_PERIOD_NS / 2.0) scan_source = ~scan_source;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [127:0] far_data [4];
  logic         far_valid [4];
  logic [127:0] rdi_data [4];
  logic         rdi_valid [4];
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         csr_ack;
  logic [19:0]  scan_out;

  tgw_top dut (
    .core_clk      (core_source),
    .reg_clk       (reg_source),
    .scan_clk      (scan_source),
    .rx_clk0       (rx_source[0]),
    .rx_clk1       (rx_source[1]),
    .rx_clk2       (rx_source[2]),
    .rx_clk3       (rx_source[3]),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .rdi0_rx_data  (far_data[0]),
    .rdi0_rx_valid (far_valid[0]),
    .rdi0_tx_data  (rdi_data[0]),
    .rdi0_tx_valid (rdi_valid[0]),
    .rdi1_rx_data  (far_data[1]),
    .rdi1_rx_valid (far_valid[1]),
    .rdi1_tx_data  (rdi_data[1]),
    .rdi1_tx_valid (rdi_valid[1]),
    .rdi2_rx_data  (far_data[2]),
    .rdi2_rx_valid (far_valid[2]),
    .rdi2_tx_data  (rdi_data[2]),
    .rdi2_tx_valid (rdi_valid[2]),
    .rdi3_rx_data  (far_data[3]),
    .rdi3_rx_valid (far_valid[3]),
    .rdi3_tx_data  (rdi_data[3]),
    .rdi3_tx_valid (rdi_valid[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .csr_ack       (csr_ack)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  for (genvar port = 0; port < 4; port++) begin : g_far
    tgw_far_die #(.PORT(port)) u_far (
      .clk        (rx_clk[port]),
      .sample_clk (core_clk),
      .tx_data    (far_data[port]),
      .tx_valid   (far_valid[port]),
      .rx_data    (rdi_data[port]),
      .rx_valid   (rdi_valid[port])
    );
  end

  tgw_local_ctrl u_local (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .m_tdata  (m_axis_tdata),
    .m_tvalid (m_axis_tvalid),
    .m_tlast  (m_axis_tlast),
    .m_tready (m_axis_tready),
    .s_tdata  (s_axis_tdata),
    .s_tvalid (s_axis_tvalid),
    .s_tlast  (s_axis_tlast),
    .s_tready (s_axis_tready)
  );

  // ==========================================================================
  // Port checks during reset
  // ==========================================================================
  // The synchronizers need two edges, so outputs are judged from the fourth
  // cycle of a reset on.
  int core_reset_cycles = 0;
  int reg_reset_cycles = 0;

  always @(negedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (judging && core_reset_cycles >= 4) begin
      for (int port = 0; port < 4; port++) begin
        if (rdi_valid[port] !== 1'b0) fail($sformatf("rdi%0d_tx_valid is %b during core_rst_n", port, rdi_valid[port]));
      end
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b during core_rst_n", m_axis_tvalid));
      if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b during core_rst_n", s_axis_tready));
    end
    if (judging && core_rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(rdi_valid[port])) fail($sformatf("rdi%0d_tx_valid is unknown", port));
      end
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) fail("m_axis_tvalid or s_axis_tready is unknown");
    end
  end

  always @(negedge reg_clk) begin
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    if (judging && reg_reset_cycles >= 3 && csr_ack !== 1'b0) fail($sformatf("csr_ack is %b during reg_rst_n", csr_ack));
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit now = 1'b0);
    int waited;
    if (!now) @(negedge reg_clk);
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < CSR_LIMIT);
    value = csr_rdata;
    if (csr_ack !== 1'b1) fail($sformatf("register access to 0x%03h got no csr_ack", address));
    if (write && csr_ack === 1'b1 && csr_rdata !== 32'd0) fail($sformatf("csr_rdata %h on a write", csr_rdata));
    csr_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < CSR_LIMIT);
    if (csr_ack !== 1'b0) fail($sformatf("csr_ack stays high after access to 0x%03h", address));
  endtask

  task automatic csr_write_value(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read_value(logic [11:0] address, output logic [31:0] value);
    csr_access(1'b0, address, 32'd0, value);
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    csr_read_value(address, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic counter_expect(logic [11:0] address, int low, int high, string name);
    logic [31:0] value;
    csr_read_value(address, value);
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  function automatic logic [11:0] port_register(logic [11:0] base, int port);
    return base + 12'(32 * port);
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================
  string    test;
  string    next_tests [$];               // tests that follow in the same run
  event     test_changed;
  real      watchdog_ns = WATCHDOG_NS;
  int       retrains_before [4];
  int       trainings_before [4];

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_links(string what);
    int waited;
    waited = 0;
    while (!(link_up[0] && link_up[1] && link_up[2] && link_up[3]) && waited < LINK_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited >= LINK_LIMIT) begin
      fail($sformatf("%s: links up %b%b%b%b after %0d cycles", what, link_up[3], link_up[2], link_up[1], link_up[0], waited));
    end
  endtask

  task automatic wait_training(int port, string what);
    int waited;
    waited = 0;
    while ((trainings[port] == trainings_before[port] || !link_up[port]) && waited < LINK_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited >= LINK_LIMIT) fail($sformatf("%s: port %0d did not retrain", what, port));
    trainings_before[port] = trainings[port];
  endtask

  // A training that needs a second attempt has waited out the timeout, so
  // one attempt shorter than the timeout shows that nothing was stuck.
  task automatic wait_one_training(int port, string what);
    int earlier;
    earlier = trainings_before[port];
    wait_training(port, what);
    if (trainings[port] != earlier + 1 || last_training[port] >= TRAIN_TIMEOUT) begin
      fail($sformatf("%s: port %0d took %0d trainings, the last one %0d cycles",
                     what, port, trainings[port] - earlier, last_training[port]));
    end
  endtask

  // Either route is allowed while a route write is in flight. Under traffic
  // the window opens 40 cycles early, because a request reaches the route
  // lookup about 25 cycles after the far die decides to send it.
  task automatic write_route(int die, logic [3:0] entry, bit busy = 1'b0);
    route_alternative = route;
    route_alternative[die] = entry;
    route_changing = 1'b1;
    if (busy) cycles(40);
    csr_write_value(ROUTE_ADDR + 12'(4 * die), {28'd0, entry});
    route[die] = entry;
    route_changing = 1'b0;
  endtask

  task automatic configure(logic [3:0] timeout_ticks);
    csr_write_value(CONTROL_ADDR, {24'd0, timeout_ticks, LOCAL_DIE});
    die_id = LOCAL_DIE;
    for (int die = 0; die < 16; die++) begin
      if (standard_route(die) != route[die]) write_route(die, standard_route(die));
    end
  endtask

  // Routes of the case runs: dies 1 to 4 on ports 0 to 3, dies 0 and 5 on
  // the local controller, every other die invalid
  localparam logic [3:0] CASE_PORT_DIE [4]  = '{4'd1, 4'd2, 4'd3, 4'd4};
  localparam logic [3:0] CASE_LOCAL_DIE [2] = '{4'd0, 4'd5};

  task automatic write_case_routes();
    for (int port = 0; port < 4; port++) write_route(CASE_PORT_DIE[port], {1'b1, 3'(port)});
    foreach (CASE_LOCAL_DIE[i]) write_route(CASE_LOCAL_DIE[i], 4'b1100);
  endtask

  // First gateway beat after the start-up reset
  task automatic time_first_pattern(int port);
    int waited;
    waited = 0;
    while (rdi_valid[port] !== 1'b1 && waited < LINK_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited < TRAIN_START) begin
      fail($sformatf("start-up: port %0d sent its first pattern beat %0d cycles after the reset, expected %0d or later",
                     port, waited, TRAIN_START));
    end
  endtask

  // Runs that start inside the hold after core_rst_n
  localparam string HOLD_START_NAMES [1] = '{"nak_during_hold"};

  task automatic start_up();
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 16; lane++) lane_skew[port][lane] = 2'($urandom_range(3, 0));
      trainings_before[port] = 0;
    end
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    clocks_on = 1'b1;

    cycles(12);
    judging = 1'b1;
    cycles(30);
    repeat (4) @(negedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    core_release_ns = $realtime;
    for (int port = 0; port < 4; port++) rx_rst_n[port] = 1'b1;
    for (int port = 0; port < 4; port++) begin
      fork
        automatic int link = port;
        time_first_pattern(link);
      join_none
    end

    wait_links("start-up");
    for (int port = 0; port < 4; port++) begin
      logic [31:0] value;
      trainings_before[port] = trainings[port];
      csr_read_value(port_register(RETRAINS_ADDR, port), value);
      retrains_before[port] = int'(value);
    end

    // no non-posted grant before the hold after core_rst_n has ended
    if (!(test inside {HOLD_START_NAMES})) cycles(TICK_BOUND);
  endtask

  task automatic ring_traffic(int every, logic [3:0] nonposted_target [4]);
    for (int port = 0; port < 4; port++) begin
      configure_traffic(port, -1, every, PORT_DIE[(port + 1) % 4], nonposted_target[port]);
    end
  endtask

  function automatic void stop_traffic();
    for (int port = 0; port < 4; port++) generate_left[port] = 0;
  endfunction

  task automatic drain(bit [3:0] ports = 4'hF);
    int waited;
    int backlog;
    waited = 0;
    stop_traffic();
    do begin
      cycles(1);
      waited++;
      backlog = u_local.backlog() + pending_count();
      for (int port = 0; port < 4; port++) begin
        if (ports[port]) backlog += tx_backlog[port];
      end
    end while (backlog > 0 && waited < DRAIN_LIMIT);
    if (backlog > 0) begin
      fail($sformatf("traffic did not drain: %0d expected flits, far backlog %0d %0d %0d %0d, local %0d",
                     pending_count(), tx_backlog[0], tx_backlog[1], tx_backlog[2], tx_backlog[3], u_local.backlog()));
    end
    cycles(100);
  endtask

  function automatic real largest_spacing(string label);
    real largest;
    largest = 0.0;
    for (int port = 0; port < 4; port++) begin
      real inward;
      real outward;
      inward  = spacing(tx_first[port], tx_last[port], tx_count[port]);
      outward = spacing(rx_first[port], rx_last[port], rx_count[port]);
      $display("%s port %0d: %0d flits in at %.4f cycles each, %0d flits out at %.4f cycles each",
               label, port, tx_count[port], inward, rx_count[port], outward);
      if (inward > largest)  largest = inward;
      if (outward > largest) largest = outward;
    end
    return largest;
  endfunction

  task automatic measure(int warm, int window);
    cycles(warm);
    reset_spacing();
    measuring = 1'b1;
    cycles(window);
    measuring = 1'b0;
  endtask

  task automatic check_quiet_counters(bit [3:0] crc_free = 4'hF);
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");
    for (int port = 0; port < 4; port++) begin
      if (crc_free[port]) begin
        counter_expect(port_register(CRC_ERRORS_ADDR, port), 0, 0, $sformatf("CRC_ERRORS[%0d]", port));
        counter_expect(port_register(REPLAYS_ADDR, port), 0, 0, $sformatf("REPLAYS[%0d]", port));
      end
      counter_expect(port_register(RETRAINS_ADDR, port), retrains_before[port], retrains_before[port],
                     $sformatf("RETRAINS[%0d]", port));
      counter_expect(port_register(EB_OVERFLOWS_ADDR, port), 0, 0, $sformatf("EB_OVERFLOWS[%0d]", port));
      if (trainings[port] != trainings_before[port]) fail($sformatf("port %0d retrained", port));
    end
  endtask

  function automatic void print_summary();
    for (int port = 0; port < 4; port++) begin
      $display("port %0d: sent %0d received %0d, trainings %0d (wait limit %0d), NAKs sent %0d received %0d, replays %0d (timer %0d), gateway replays %0d, CRC errors seen %0d, rate_hold sent %0d seen %0d, buffer peak %0d, credit stalls %0d, acknowledge after %.1f cycles, request credit back after %.1f cycles",
               port, flits_sent[port], flits_received[port], trainings[port], wait_trainings[port], naks_sent[port], naks_received[port],
               replays_started[port], timer_replays[port], gateway_replays[port], crc_errors_seen[port],
               rate_holds_sent[port], rate_holds_seen[port], buffer_max[port], credit_stalls[port], ack_latency_min[port],
               credit_return_sum[port] / real'(credit_returns[port] > 0 ? credit_returns[port] : 1));
    end
    $display("local: %0d requests, %0d answers; delivered %0d %0d %0d %0d %0d; statuses ok %0d unroutable %0d link down %0d timeout %0d; optional flits dropped %0d",
             local_requests, local_answers, delivered_count[0], delivered_count[1], delivered_count[2],
             delivered_count[3], delivered_count[4], status_count[0], status_count[1], status_count[2],
             status_count[3], dropped_count);
  endfunction

  task automatic finish_run();
    if (next_tests.size() > 0) begin
      test        = next_tests.pop_front();
      watchdog_ns = $realtime + WATCHDOG_NS;
      $display("test %s follows at %.0f ns", test, $realtime);
      -> test_changed;
      return;
    end
    final_check();
    print_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Helpers of the tests
  // ==========================================================================
  function automatic int inject(int port, logic [1:0] kind, logic [3:0] die);
    flit_t flit;
    flit = new_request(port, kind, die);
    injected[port].push_back(flit);
    return serial_of(flit);
  endfunction

  task automatic wait_registered(int port, int serial);
    int waited;
    waited = 0;
    while (!requests[port].exists(serial) && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) fail($sformatf("request %0d.%0d was never sent", port, serial));
  endtask

  task automatic wait_answers(int limit, string what);
    int waited;
    int open;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      open = 0;
      for (int port = 0; port < 4; port++) begin
        open += answer_pending[port].size() + injected[port].size();
      end
    end while (open > 0 && waited < limit);
    if (open > 0) fail($sformatf("%s: %0d requests still without a response", what, open));
  endtask

  // A non-posted request from one far die to another, whose answer is held.
  task automatic send_held(int port, int target, int hold, output int serial);
    hold_source[target] = port;
    hold_cycles[target] = hold;
    serial = inject(port, KIND_NONPOSTED, PORT_DIE[target]);
    hold_serial[target] = serial;
    wait_registered(port, serial);
    allow_status(port, serial, STATUS_TIMEOUT_BIT, 1'b1);
  endtask

  task automatic wait_hold_released(int target);
    int waited;
    waited = 0;
    while (hold_source[target] >= 0 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    while ($realtime < hold_release_ns[target]) cycles(1);
    cycles(300);
  endtask

  function automatic int total_answers();
    return answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3];
  endfunction

  // ==========================================================================
  // workload and mixed: sustained rate of every port direction
  // ==========================================================================
  task automatic test_workload();
    logic [3:0] unused_targets [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
    real        figure;
    configure(4'hF);
    ring_traffic(0, unused_targets);
    measure(1500, 8000);
    figure = largest_spacing("workload");
    $display("FIGURE port_cycles_per_flit %.4f", figure);
    if (figure > FIGURE_LIMIT + SPACING_TOLERANCE) fail($sformatf("workload: %.4f cycles per flit, above %.1f", figure, FIGURE_LIMIT));
    drain();
    check_quiet_counters();
  endtask

  // Each non-posted request takes its response's slot from the requester's
  // backlogged ring stream, so the spacing is expected near 2 (1 + 1/every).
  task automatic test_mixed();
    logic [3:0] local_targets [4] = '{LOCAL_DIE, LOCAL_DIE, LOCAL_DIE, LOCAL_DIE};
    real        largest;
    real        expected;
    int         every;
    configure(4'hF);
    if (!$value$plusargs("np_every=%d", every)) every = MIXED_EVERY;
    ring_traffic(every, local_targets);
    measure(1500, 6000);
    largest  = largest_spacing("mixed");
    expected = 2.0 * (1.0 + 1.0 / real'(every));
    $display("mixed_cycles_per_flit %.4f, one non-posted request in %0d flits", largest, every);
    if (largest > expected + MIXED_MARGIN) fail($sformatf("mixed: %.4f cycles per flit, above %.4f", largest, expected + MIXED_MARGIN));
    drain();
    check_quiet_counters();
  endtask

  // ==========================================================================
  // np_bound: non-posted rate against its bound
  // ==========================================================================
  task automatic test_np_bound();
    int          answers_before;
    int          occupancy = 0;
    int          samples = 0;
    logic [31:0] status;
    real         window_end;
    real         achieved;
    real         trip;
    real         bound;
    configure(4'hF);
    for (int port = 0; port < 4; port++) begin
      configure_traffic(port, -1, 1, PORT_DIE[(port + 1) % 4], PORT_DIE[(port + 1) % 4]);
    end
    cycles(1500);
    answers_before   = total_answers();
    round_trip_sum   = 0.0;
    round_trip_count = 0;
    window_end       = $realtime + 5000.0 * period_ns;
    while ($realtime < window_end) begin
      csr_read_value(REORDER_STATUS_ADDR, status);
      occupancy += int'(status[7:0]);
      samples++;
    end
    achieved = real'(total_answers() - answers_before) / 5000.0;
    trip     = round_trip_count > 0 ? round_trip_sum / real'(round_trip_count) / period_ns + real'(GRANT_TO_PINS) : 1.0e9;
    bound    = real'(REORDER_ENTRIES) / trip;
    if (bound > 0.5) bound = 0.5;
    $display("np_bound: %.3f non-posted flits a cycle against a bound of %.3f (stitch 0.500, %0d entries over %.1f cycles)",
             achieved, bound, REORDER_ENTRIES, trip);
    $display("np_bound: REORDER_STATUS shows %.1f entries waiting or done on average", real'(occupancy) / real'(samples));
    if (achieved > 0.51) fail($sformatf("np_bound: %.3f flits a cycle exceeds the stitch buffer's 0.5", achieved));
    if (achieved < NP_BOUND_SHARE * bound) begin
      fail($sformatf("np_bound: %.3f flits a cycle is under %.0f%% of the bound %.3f", achieved, 100.0 * NP_BOUND_SHARE, bound));
    end
    drain();
    check_quiet_counters();
  endtask

  // ==========================================================================
  // two_to_one: two sources streaming to one output
  // ==========================================================================
  task automatic test_two_to_one();
    int  from0;
    int  from2;
    real share;
    int  sent_before [4];
    int  total;
    int  answers_before;
    int  waited;
    configure(4'hF);
    beat_gap_rate[0] = 25;
    local_gap_rate   = 30;
    configure_traffic(0, 1600, 0, PORT_DIE[1], 4'd0);
    configure_traffic(2, 1600, 0, PORT_DIE[1], 4'd0);
    configure_traffic(1, 300, 1, 4'd0, LOCAL_DIE);
    configure_traffic(3, 300, 1, 4'd0, PORT_DIE[0]);
    local_delay_min = 2;
    local_delay_max = 12;
    answer_delay[0] = 10;
    cycles(600);
    from0 = delivered_from[1][0];
    from2 = delivered_from[1][2];
    cycles(2000);
    from0 = delivered_from[1][0] - from0;
    from2 = delivered_from[1][2] - from2;
    share = real'(from0) / real'(from0 + from2 > 0 ? from0 + from2 : 1);
    $display("two_to_one: output 1 took %0d flits from port 0 and %0d from port 2 in 2000 cycles", from0, from2);
    if (share < 0.4 || share > 0.6) fail($sformatf("two_to_one: port 0 got %.2f of output 1", share));
    drain();
    check_quiet_counters();

    // s_axis alone at one flit every four cycles
    local_gap_rate = 0;
    answers_before = local_answers;
    for (int i = 0; i < S_AXIS_FLITS; i++) local_injected.push_back(stale_response(4));
    waited = 0;
    while (local_answers < answers_before + S_AXIS_FLITS && waited < 10 * S_AXIS_FLITS) begin
      cycles(1);
      waited++;
    end
    $display("two_to_one: s_axis took %0d flits in %0d cycles", local_answers - answers_before, waited);
    if (waited > 4 * S_AXIS_FLITS + 8) fail($sformatf("two_to_one: s_axis took %0d cycles for %0d flits", waited, S_AXIS_FLITS));
    local_gap_rate = 30;

    // Every port and s_axis stream responses that no entry waits for. Each
    // is granted the stitch port and then dropped, so every port's response
    // queue drains at its round-robin share.
    for (int port = 0; port < 4; port++) begin
      for (int i = 0; i < STALE_PER_PORT; i++) stale_responses[port].push_back(stale_response(port));
    end
    for (int i = 0; i < STALE_LOCAL; i++) local_injected.push_back(stale_response(4));
    local_wait_max = 0;
    cycles(200);
    for (int port = 0; port < 4; port++) sent_before[port] = answers_sent[port];
    cycles(1200);
    total = 0;
    for (int port = 0; port < 4; port++) total += answers_sent[port] - sent_before[port];
    for (int port = 0; port < 4; port++) begin
      share = real'(answers_sent[port] - sent_before[port]) / real'(total > 0 ? total : 1);
      $display("two_to_one: port %0d sent %0d stale responses in 1200 cycles, %.3f of the ports' share",
               port, answers_sent[port] - sent_before[port], share);
      if (share < STITCH_SHARE_LOW || share > STITCH_SHARE_HIGH) begin
        fail($sformatf("two_to_one: port %0d got %.3f of the stitch port", port, share));
      end
    end
    $display("two_to_one: s_axis waited up to %0d cycles for tready", local_wait_max);
    if (local_wait_max > S_AXIS_WAIT_LIMIT) fail($sformatf("two_to_one: s_axis waited %0d cycles for the stitch port", local_wait_max));
    drain();
    cycles(400);
    counter_expect(STALE_ADDR, 4 * STALE_PER_PORT + STALE_LOCAL + S_AXIS_FLITS, 4 * STALE_PER_PORT + STALE_LOCAL + S_AXIS_FLITS,
                   "STALE_RESPONSES");
  endtask

  // ==========================================================================
  // late_response: a response after its timeout, and after a generation wrap
  // ==========================================================================
  task automatic test_late_response();
    int          serial;
    int          waited;
    logic [31:0] status;
    configure(4'd2);
    configure_traffic(2, -1, 0, PORT_DIE[3], 4'd0);
    configure_traffic(3, -1, 0, PORT_DIE[0], 4'd0);

    send_held(0, 1, 1500, serial);
    wait_answers(2000, "held request");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0100, "REORDER_STATUS after the timeout");
    for (int i = 0; i < 32; i++) void'(inject(0, KIND_NONPOSTED, PORT_DIE[1]));
    wait_answers(3000, "32 requests behind the timed-out one");
    wait_hold_released(1);
    counter_expect(STALE_ADDR, 1, 1, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 1, 1, "TIMEOUTS");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS after the late response");

    // Every index is used more than eight times before the old response comes.
    send_held(0, 1, ANSWER_LIMIT, serial);
    wait_answers(2000, "second held request");
    local_ready_rate = 50;
    for (int i = 0; i < 320; i++) begin
      void'(inject(i % 4, KIND_NONPOSTED, (i % 3 == 0) ? LOCAL_DIE : PORT_DIE[(i + 1) % 4]));
    end
    wait_answers(6000, "generation wrap");
    local_ready_rate = 100;
    wait_hold_released(1);
    counter_expect(STALE_ADDR, 2, 2, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 2, 2, "TIMEOUTS");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS after the second late response");
    for (int i = 0; i < 40; i++) void'(inject(0, KIND_NONPOSTED, PORT_DIE[1]));
    wait_answers(3000, "requests after the generation wrap");

    // Far die 0 stops taking flits once 24 responses fill its queue, so
    // the retire path stalls with the entries behind them done. A late
    // response and second copies of answers then meet done entries.
    sink_ready[0]        = 1'b0;
    duplicate_answers[2] = 2;
    for (int i = 0; i < QUEUE_DEPTH; i++) void'(inject(0, KIND_NONPOSTED, PORT_DIE[2]));
    wait_answers(3000, "responses that fill far die 0's queue");
    send_held(0, 1, 1500, serial);
    local_duplicates = 1;
    for (int i = 0; i < 3; i++) void'(inject(0, KIND_NONPOSTED, LOCAL_DIE));
    waited = 0;
    do begin
      csr_read_value(REORDER_STATUS_ADDR, status);
      waited++;
    end while (status[15:8] == 8'd0 && waited < 40);
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0104, "REORDER_STATUS with the timed-out entry not retired");
    wait_hold_released(1);
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0004, "REORDER_STATUS after the late response");
    sink_ready[0] = 1'b1;
    wait_answers(2000, "responses behind the stalled retire");
    counter_expect(STALE_ADDR, 6, 6, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 3, 3, "TIMEOUTS");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS at the end");

    // A link that goes down with no entry waiting on it quarantines nothing.
    csr_write_value(RETRAIN_ADDR, 32'h6);
    wait_training(1, "RETRAIN with no entry waiting");
    wait_training(2, "RETRAIN with no entry waiting");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS after RETRAIN");

    // requests completed at their grant while port 1 trains
    retrain_with_requests("late_response");
    for (int i = 0; i < 2 * REORDER_ENTRIES; i++) void'(inject(i % 4, KIND_NONPOSTED, PORT_DIE[1 + i % 2]));
    wait_answers(3000, "requests after RETRAIN");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS after the trainings");

    drain();
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");

    // responses held in port 1's queue by a cleared training, then requests
    // held in its egress FIFO by another
    configure(4'hF);
    cleared_late_responses("late_response", 2 * REORDER_ENTRIES);
    egress_flush_rounds("late_response");
  endtask

  // ==========================================================================
  // lost_nak: replay by timer, and NAKs both ways at once
  // ==========================================================================
  // The far dies advertise deeper queues in this run, so the gateway's
  // 64-flit window, not the credits, stops it while the lost flit waits.
  task automatic test_lost_nak();
    logic [3:0] targets [4] = '{LOCAL_DIE, LOCAL_DIE, LOCAL_DIE, LOCAL_DIE};
    int         replays_before [4];
    configure(4'hF);
    ring_traffic(8, targets);
    cycles(1000);

    // gateway to every far die: one flit lost, its NAK lost too
    for (int port = 0; port < 4; port++) begin
      replays_before[port] = gateway_replays[port];
      corrupt_rx[port]     = 1;
      drop_own_nak[port]   = 1;
    end
    cycles(1000);
    for (int port = 0; port < 4; port++) begin
      $display("lost_nak: gateway to port %0d reached %0d flits ahead of the lost one, %0d unacknowledged",
               port, window_max[port], unacked_peak[port]);
      if (gateway_replays[port] == replays_before[port]) fail($sformatf("lost_nak: the gateway never replayed toward port %0d", port));
      if (window_max[port] < QUEUE_DEPTH) fail($sformatf("lost_nak: window of %0d flits toward port %0d is under one class's credits", window_max[port], port));
      if (unacked_peak[port] != ACK_WINDOW) fail($sformatf("lost_nak: gateway to port %0d stopped at %0d unacknowledged flits", port, unacked_peak[port]));
    end

    // far die 0 to gateway: one flit lost, the gateway's NAK lost
    replays_before[0]   = timer_replays[0];
    corrupt_tx[0]       = 1;
    drop_gateway_nak[0] = 1;
    cycles(1000);
    if (timer_replays[0] == replays_before[0]) fail("lost_nak: far die 0 did not replay by its timer");

    // both directions of port 3 at once
    corrupt_tx[3] = 1;
    corrupt_rx[3] = 1;
    cycles(800);
    if (naks_sent[3] == 0 || naks_received[3] == 0) fail("lost_nak: port 3 did not exchange NAKs both ways");

    drain();
    counter_expect(port_register(CRC_ERRORS_ADDR, 0), 1, 1, "CRC_ERRORS[0]");
    counter_expect(port_register(CRC_ERRORS_ADDR, 1), 0, 0, "CRC_ERRORS[1]");
    counter_expect(port_register(CRC_ERRORS_ADDR, 2), 0, 0, "CRC_ERRORS[2]");
    counter_expect(port_register(CRC_ERRORS_ADDR, 3), 1, 1, "CRC_ERRORS[3]");
    counter_expect(port_register(REPLAYS_ADDR, 0), 1, 2, "REPLAYS[0]");
    counter_expect(port_register(REPLAYS_ADDR, 1), 1, 2, "REPLAYS[1]");
    counter_expect(port_register(REPLAYS_ADDR, 2), 1, 2, "REPLAYS[2]");
    counter_expect(port_register(REPLAYS_ADDR, 3), 2, 3, "REPLAYS[3]");
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(RETRAINS_ADDR, port), retrains_before[port], retrains_before[port],
                     $sformatf("RETRAINS[%0d]", port));
      if (trainings[port] != trainings_before[port]) fail($sformatf("lost_nak: port %0d retrained", port));
    end

  endtask

  // ==========================================================================
  // resets: each reset alone in mid-traffic
  // ==========================================================================
  task automatic reg_reset_during_write();
    logic [31:0] first;
    logic [31:0] second;
    @(negedge reg_clk);
    csr_write = 1'b1;
    csr_addr  = ROUTE_ADDR + 12'd60;
    csr_wdata = 32'h0000_000B;
    csr_req   = 1'b1;
    repeat ($urandom_range(4, 1)) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    csr_req   = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_access(1'b0, ROUTE_ADDR + 12'd60, 32'd0, first, 1'b1);
    csr_read_value(ROUTE_ADDR + 12'd60, second);
    $display("resets: ROUTE15 reads %h after the abandoned write", first);
    if (first != second || (first != 32'h0 && first != 32'hB)) begin
      fail($sformatf("reg_rst_n: ROUTE15 reads %h then %h, expected 0 or B twice", first, second));
    end
    route[15] = first[3:0];
  endtask

  int release_cycles = 0;
  int fall_cycles [4] = '{-1, -1, -1, -1};
  int stop_cycles [4] = '{0, 0, 0, 0};

  // The last core_clk cycle, counted from rx_rst_n falling, in which the
  // gateway still sends a flit beat on the port. The pattern of the next
  // training may follow within the count.
  always @(negedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (fall_cycles[port] >= 0 && fall_cycles[port] < 4 * STOP_LIMIT) begin
        fall_cycles[port]++;
        if (rdi_valid[port] === 1'b1 && !is_pattern_beat(rdi_data[port])) stop_cycles[port] = fall_cycles[port];
      end
    end
  end

  // First beat of the gateway's latest pattern at each port's pins
  real gateway_pattern_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  bit  gateway_in_pattern [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(negedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (rdi_valid[port] === 1'b1 && is_pattern_beat(rdi_data[port])) begin
        if (!gateway_in_pattern[port]) gateway_pattern_ns[port] = $realtime;
        gateway_in_pattern[port] = 1'b1;
      end else if (rdi_valid[port] === 1'b1) begin
        gateway_in_pattern[port] = 1'b0;
      end
    end
  end

  // A core_rst_n pulse shorter than a cycle holds the top in reset for two
  // edges and each partition for the next two. The top's first cycle out of
  // reset must see the partitions' reset values, so a training that a
  // partition starts in its last cycle before reset never reaches RETRAINS.
  // Far die 0 retrains to make port 0 start one, and the pulse is placed on
  // the cycles around that start, as measured from a first retrain.
  task automatic short_core_resets();
    real lead;
    real since;
    real target;
    retrain[0] = 1'b1;
    since      = $realtime;
    while (pattern_start_ns[0] < since || gateway_pattern_ns[0] < pattern_start_ns[0]) cycles(1);
    lead = gateway_pattern_ns[0] - pattern_start_ns[0];
    wait_training(0, "far die 0 retraining before the short resets");
    cycles(200);

    for (int offset = 3; offset <= 5; offset++) begin
      gateway_reset();
      for (int die = 0; die < 16; die++) route[die] = 4'd0;
      for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
      retrain[0] = 1'b1;
      since      = $realtime;
      while (pattern_start_ns[0] < since) cycles(1);
      target = pattern_start_ns[0] + lead - real'(offset) * period_ns;
      while ($realtime < target - 0.25 * period_ns) cycles(1);
      core_rst_n = 1'b0;
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
      core_release_ns = $realtime;
      wait_links($sformatf("short core_rst_n %0d cycles ahead of a training", offset));
      cycles(100);
      for (int port = 0; port < 4; port++) begin
        trainings_before[port] = trainings[port];
        counter_expect(port_register(RETRAINS_ADDR, port), 1, 1,
                       $sformatf("RETRAINS[%0d] after a short core_rst_n %0d cycles ahead of a training", port, offset));
      end
    end
  endtask

  task automatic test_resets();
    logic [3:0] targets [4] = '{PORT_DIE[2], PORT_DIE[3], PORT_DIE[0], PORT_DIE[1]};
    int         link_down_statuses;
    configure(4'hF);
    ring_traffic(4, targets);
    cycles(800);

    // Every other train flit of the far dies arrives with state_lost
    // inverted and a bad CRC, which the gateway must ignore.
    for (int port = 0; port < 4; port++) spoil_train_flits[port] = 1'b1;
    for (int port = 0; port < 4; port++) begin
      cycles($urandom_range(40, 0));
      @(negedge rx_clk[port]);
      rx_rst_n[port]    = 1'b0;
      fall_cycles[port] = 0;
      stop_cycles[port] = 0;
      repeat (6) @(negedge rx_clk[port]);
      rx_rst_n[port] = 1'b1;
      wait_training(port, "rx_rst_n");
      cycles(400);
      $display("resets: port %0d sent its last beat %0d cycles after rx_rst_n fell", port, stop_cycles[port]);
      if (stop_cycles[port] > STOP_LIMIT) begin
        fail($sformatf("resets: port %0d still sent a beat %0d cycles after rx_rst_n fell", port, stop_cycles[port]));
      end
    end
    for (int port = 0; port < 4; port++) spoil_train_flits[port] = 1'b0;
    link_down_statuses = status_count[STATUS_LINK_DOWN];
    $display("resets: %0d requests completed with link down after the rx_rst_n pulses", link_down_statuses);
    if (link_down_statuses == 0) fail("resets: no waiting request completed with link down");
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(RETRAINS_ADDR, port), retrains_before[port] + 1, retrains_before[port] + 3,
                     $sformatf("RETRAINS[%0d]", port));
    end

    // rx_rst_n released while the far die's clock is stopped. The write side
    // of the elastic buffer cannot leave reset, so the link must stay down
    // and the gateway silent until the clock runs again.
    drain();
    for (int port = 0; port < 4; port++) begin
      int beats;
      @(negedge rx_clk[port]);
      rx_rst_n[port] = 1'b0;
      repeat (6) @(negedge rx_clk[port]);
      rx_clock_held[port] = 1'b1;
      cycles(20);
      rx_rst_n[port] = 1'b1;
      beats = 0;
      repeat (HELD_CYCLES) begin
        cycles(1);
        if (rdi_valid[port] === 1'b1) beats++;
      end
      if (beats > 0) fail($sformatf("resets: port %0d sent %0d beats with its receive clock stopped", port, beats));
      rx_clock_held[port] = 1'b0;
      wait_one_training(port, "receive clock started after rx_rst_n");
      cycles(100);
    end
    ring_traffic(4, targets);
    cycles(800);
    reset_after_clock_stop(targets);

    reg_reset_during_write();

    drain();
    short_core_resets();

    // core_rst_n: a register write waits through it, then the tables are rebuilt
    stop_traffic();
    cycles(40);
    gateway_reset();
    expected_unroutable = 0;
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
    local_injected.push_back(make_answer(make_request(KIND_NONPOSTED, 0, LOCAL_DIE, 8'h55, 0)));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      begin
        cycles(24);
        core_rst_n = 1'b1;
        core_release_ns = $realtime;
        release_cycles = 0;
        while (s_axis_tready !== 1'b1 && release_cycles < 20) begin
          cycles(1);
          release_cycles++;
        end
      end
    join_none
    cycles(8);
    csr_write_value(CONTROL_ADDR, {24'd0, 4'hF, LOCAL_DIE});
    configure(4'hF);
    csr_expect(CONTROL_ADDR, {24'd0, 4'hF, LOCAL_DIE}, "CONTROL written during core_rst_n");
    wait_links("core_rst_n");
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS");
    for (int port = 0; port < 4; port++) begin
      logic [31:0] value;
      trainings_before[port] = trainings[port];
      csr_read_value(port_register(RETRAINS_ADDR, port), value);
      retrains_before[port] = int'(value);
    end
    ring_traffic(4, targets);
    cycles(800);

    drain();
    counter_expect(STALE_ADDR, 1, 1000, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(EB_OVERFLOWS_ADDR, port), 0, 0, $sformatf("EB_OVERFLOWS[%0d]", port));
    end

    shift_mode_check(targets);
  endtask

  // In test mode scan_clk must clock every domain, and core_rst_n must act
  // without its synchronizer. scan_en stays 0, because the netlists' scan
  // chains would shift in place of capture.
  task automatic shift_mode_check(logic [3:0] targets [4]);
    int direct_cycles;
    gateway_reset();
    expected_unroutable = 0;
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    for (int port = 0; port < 4; port++) rx_rst_n[port] = 1'b0;
    cycles(8);
    test_mode  = 1'b1;
    shift_mode = 1'b1;
    cycles(8);

    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    direct_cycles = 0;
    while (s_axis_tready !== 1'b1 && direct_cycles < 20) begin
      cycles(1);
      direct_cycles++;
    end
    $display("resets: s_axis_tready rose %0d cycles after core_rst_n, %0d in shift mode", release_cycles, direct_cycles);
    if (direct_cycles != release_cycles - SYNC_STAGES) begin
      fail($sformatf("shift mode: s_axis_tready rose %0d scan_clk cycles after core_rst_n, expected %0d",
                     direct_cycles, release_cycles - SYNC_STAGES));
    end

    reg_rst_n = 1'b1;
    for (int port = 0; port < 4; port++) rx_rst_n[port] = 1'b1;
    configure(4'hF);
    wait_links("shift mode");
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS in shift mode");
    ring_traffic(4, targets);
    cycles(400);
    drain();
    test_mode_core_reset(targets);
  endtask

  // core_rst_n alone in test mode, with scan_clk running and every rx_rst_nN
  // high. Only the synchronous reset then clears the elastic buffers' write
  // sides. Far end and gateway share scan_clk, so no buffer may fill past
  // half and no gateway flit may carry rate_hold afterwards.
  task automatic test_mode_core_reset(logic [3:0] targets [4]);
    int seen_before [4];
    gateway_reset();
    expected_unroutable = 0;
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
    for (int port = 0; port < 4; port++) trainings_before[port] = trainings[port];
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(8);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    for (int port = 0; port < 4; port++) seen_before[port] = rate_holds_seen[port];

    configure(4'hF);
    for (int port = 0; port < 4; port++) wait_training(port, "core_rst_n in test mode");
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS after core_rst_n in test mode");
    ring_traffic(4, targets);
    cycles(400);
    drain();
    for (int port = 0; port < 4; port++) begin
      $display("resets: far die %0d saw rate_hold %0d times after core_rst_n in test mode",
               port, rate_holds_seen[port] - seen_before[port]);
      if (rate_holds_seen[port] != seen_before[port]) begin
        fail($sformatf("test mode: port %0d sent rate_hold after core_rst_n with its receive clock running", port));
      end
    end
  endtask

  // ==========================================================================
  // beat_errors: lost and added valid beats, and elastic-buffer overflows
  // ==========================================================================
  // Far die 1 trains at twice the core frequency, so its pattern overflows
  // the gateway's elastic buffer.
  task automatic fast_pattern_overflow(int fast_cycles);
    rx_period[1] = period_ns / 2.0;
    retrain[1]   = 1'b1;
    cycles(fast_cycles);
    rx_period[1] = period_ns;
    wait_training(1, "elastic-buffer overflow");
    cycles(400);
  endtask

  // Since the start-up reset EB_OVERFLOWS has counted every change of the
  // buffer's overflow toggle that core_clk saw, so an odd count leaves the
  // toggle at 1. Bursts of other lengths follow until the count is odd.
  // rx_rst_n1 must then clear the toggle with the core side, and the port
  // trains once with no overflow.
  task automatic overflow_then_rx_reset();
    logic [31:0] overflows;
    logic [31:0] retrains_then;
    int          bursts;

    csr_read_value(port_register(EB_OVERFLOWS_ADDR, 1), overflows);
    bursts = 1;
    while (!overflows[0] && bursts < OVERFLOW_BURSTS) begin
      fast_pattern_overflow(200 + 17 * bursts);
      bursts++;
      csr_read_value(port_register(EB_OVERFLOWS_ADDR, 1), overflows);
    end
    $display("beat_errors: %0d elastic-buffer overflows on port 1 after %0d bursts", overflows, bursts);
    if (!overflows[0]) fail($sformatf("beat_errors: %0d bursts left an even overflow count %0d on port 1", bursts, overflows));

    // rx_rst_n1 with the link idle and rx_clk1 stopped, so that only the
    // asynchronous clear can return the write side's toggle to 0 before the
    // core side samples it
    csr_read_value(port_register(RETRAINS_ADDR, 1), retrains_then);
    @(negedge rx_clk[1]);
    rx_clock_held[1] = 1'b1;
    cycles(8);
    rx_rst_n[1] = 1'b0;
    cycles(10);
    rx_rst_n[1] = 1'b1;
    expect_silent(4'b0010, 1000, "beat_errors: rx_rst_n1 after an odd overflow count");
    counter_expect(port_register(EB_OVERFLOWS_ADDR, 1), int'(overflows), int'(overflows),
                   "EB_OVERFLOWS[1] after rx_rst_n1 with rx_clk1 stopped");
    rx_clock_held[1] = 1'b0;
    wait_one_training(1, "rx_rst_n1 after an odd overflow count");
    cycles(200);

    counter_expect(port_register(EB_OVERFLOWS_ADDR, 1), int'(overflows), int'(overflows), "EB_OVERFLOWS[1] after rx_rst_n1");
    counter_expect(port_register(RETRAINS_ADDR, 1), int'(retrains_then) + 1, int'(retrains_then) + 1,
                   "RETRAINS[1] after rx_rst_n1");
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS after rx_rst_n1");
  endtask

  task automatic test_beat_errors();
    logic [3:0] targets [4] = '{LOCAL_DIE, LOCAL_DIE, LOCAL_DIE, LOCAL_DIE};
    configure(4'hF);
    ring_traffic(8, targets);
    cycles(600);

    // Pattern beats inside a running link, one short of a retrain, only make
    // flits with a bad CRC. Framing holds because the burst is made even.
    for (int port = 0; port < 4; port++) pattern_burst[port] = BURST_BEATS;
    cycles(400);

    // Eight beats that would be pattern beats but for one lane, each lane in
    // turn, are data and must not start a training either.
    for (int lane = 0; lane < 16; lane++) begin
      for (int port = 0; port < 4; port++) begin
        near_pattern_lane[port] = lane;
        pattern_burst[port]     = 8;
      end
      cycles(100);
    end
    for (int port = 0; port < 4; port++) near_pattern_lane[port] = -1;
    cycles(200);

    // Idle cycles carry no beat, so seven pattern beats with an idle cycle
    // ahead of them or between two of them are still one short of a retrain.
    for (int gap = 0; gap < BURST_BEATS; gap++) begin
      for (int port = 0; port < 4; port++) begin
        pattern_gap[port]   = gap;
        pattern_burst[port] = BURST_BEATS;
      end
      cycles(100);
    end
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(CRC_ERRORS_ADDR, port), burst_bad_flits[port], burst_bad_flits[port],
                     $sformatf("CRC_ERRORS[%0d] after a pattern burst", port));
      if (trainings[port] != trainings_before[port]) fail($sformatf("beat_errors: port %0d retrained on %0d pattern beats", port, BURST_BEATS));
    end

    // each far die retrains on its own while the gateway is up
    for (int port = 0; port < 4; port++) retrain[port] = 1'b1;
    for (int port = 0; port < 4; port++) wait_one_training(port, "far die retraining");
    cycles(400);

    // Each far die in turn retrains again with nothing of its own to send,
    // as soon as it has taken a flit that it has not acknowledged. Its
    // train flits with train_ack are spoiled, so it comes up first and the
    // gateway only on its answer, and two NAKs one acknowledge behind follow
    // every answer until the gateway is up. The gateway must ignore them
    // all, so the training starts one replay at most.
    for (int port = 0; port < 4; port++) begin
      logic [31:0] replays_then;
      logic [31:0] replays_now;
      int          waited;
      generate_left[port] = 0;
      waited = 0;
      while (tx_backlog[port] > 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      csr_read_value(port_register(REPLAYS_ADDR, port), replays_then);
      spoil_train_acks[port] = 1'b1;
      stale_naks[port]       = 1'b1;
      retrain_on_accept[port] = 1'b1;
      wait_one_training(port, "far die retraining behind stale NAKs");
      cycles(100);
      spoil_train_acks[port] = 1'b0;
      stale_naks[port]       = 1'b0;
      generate_left[port]    = -1;
      csr_read_value(port_register(REPLAYS_ADDR, port), replays_now);
      $display("beat_errors: port %0d came up behind %0d stale NAKs, %0d replays", port, stale_naks_sent[port],
               int'(replays_now) - int'(replays_then));
      if (stale_naks_sent[port] == 0) fail($sformatf("beat_errors: far die %0d sent no NAK before the gateway was up", port));
      if (int'(replays_now) - int'(replays_then) > 1) begin
        fail($sformatf("beat_errors: port %0d started %0d replays in one training", port, int'(replays_now) - int'(replays_then)));
      end
    end
    cycles(400);

    // An unsolicited train flit from each far die, long after its other
    // flits have reached the gateway, must go unanswered.
    for (int port = 0; port < 4; port++) stray_train[port] = 1;
    cycles(400);

    // A gateway flit lost on its first arrival and on seven replays. The
    // eighth replay in a row is a training instead, which keeps link state
    // and replays the flit once more.
    begin
      logic [31:0] replays_then [4];
      int          lost_then [4];
      for (int port = 0; port < 4; port++) begin
        csr_read_value(port_register(REPLAYS_ADDR, port), replays_then[port]);
        lost_then[port]   = copies_lost[port];
        lose_copies[port] = REPLAY_RUN;
      end
      for (int port = 0; port < 4; port++) wait_one_training(port, "eight replays in a row");
      cycles(300);
      for (int port = 0; port < 4; port++) begin
        logic [31:0] replays_now;
        csr_read_value(port_register(REPLAYS_ADDR, port), replays_now);
        $display("beat_errors: port %0d lost one flit %0d times, %0d replays", port, copies_lost[port] - lost_then[port],
                 int'(replays_now) - int'(replays_then[port]));
        if (copies_lost[port] - lost_then[port] != REPLAY_RUN) begin
          fail($sformatf("beat_errors: far die %0d lost the flit %0d times", port, copies_lost[port] - lost_then[port]));
        end
        if (int'(replays_now) - int'(replays_then[port]) != REPLAY_RUN) begin
          fail($sformatf("beat_errors: port %0d started %0d replays, expected %0d in a row and one after the training",
                         port, int'(replays_now) - int'(replays_then[port]), REPLAY_RUN - 1));
        end
      end
    end
    cycles(200);

    // A flit toward far die 0 lost on its first arrival and three replays
    // while far die 0 offers more requests, once in checkpoint group 3 and
    // once in group 6. No count sent may lead the lost flit's own beyond
    // the bounds, and newer flits keep leaving for the window.
    for (int round = 0; round < 2; round++) begin
      int lost_then;
      int waited;
      lose_group[0]  = round == 0 ? 3 : 6;
      lose_copies[0] = 4;
      lost_then      = copies_lost[0];
      waited         = 0;
      while (copies_lost[0] == lost_then && waited < 3000) begin
        cycles(1);
        waited++;
      end
      if (copies_lost[0] == lost_then) fail($sformatf("beat_errors: no flit of group %0d reached far die 0", lose_group[0]));
      for (int i = 0; i < LEAD_OFFER; i++) void'(inject(0, KIND_POSTED, PORT_DIE[1]));
      waited = 0;
      while (copy_held[0] && waited < 4000) begin
        cycles(1);
        waited++;
      end
      $display("beat_errors: group %0d flit lost %0d times, gateway counts led it by %0d acknowledges, %0d request and %0d response credits",
               lose_group[0], copies_lost[0] - lost_then, ack_lead_max[0], req_lead_max[0], rsp_lead_max[0]);
      if (copy_held[0] || copies_lost[0] - lost_then != 4) begin
        fail($sformatf("beat_errors: group %0d flit lost %0d times, still lost %0d", lose_group[0], copies_lost[0] - lost_then, copy_held[0]));
      end
      cycles(200);
    end
    lose_group[0] = -1;

    // The flit that opens checkpoint group 7 is lost while its request count
    // lies in the upper half of its range. That flit is its group's
    // reference, so the counts sent must reach their full leads.
    begin
      int lost_then;
      int waited;
      generate_left[0] = 0;
      waited = 0;
      while (tx_backlog[0] > 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(100);
      if (gateway_req_count[0] < HALF_COUNT) begin
        for (int i = 0; i < HALF_COUNT; i++) void'(inject(0, KIND_POSTED, PORT_DIE[1]));
        waited = 0;
        while (tx_backlog[0] > 0 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        cycles(100);
      end
      ack_lead_max[0]    = 0;
      req_lead_max[0]    = 0;
      rsp_lead_max[0]    = 0;
      lose_group[0]      = 7;
      lose_count_half[0] = 1;
      lose_copies[0]     = 4;
      lost_then          = copies_lost[0];
      waited             = 0;
      while (copies_lost[0] == lost_then && waited < 3000) begin
        cycles(1);
        waited++;
      end
      if (copies_lost[0] == lost_then) fail("beat_errors: the flit that opens group 7 never reached far die 0");
      for (int i = 0; i < LEAD_OFFER; i++) void'(inject(0, KIND_POSTED, PORT_DIE[1]));
      waited = 0;
      while (copy_held[0] && waited < 4000) begin
        cycles(1);
        waited++;
      end
      $display("beat_errors: group 7 opening flit with request count %0d lost %0d times, gateway counts led it by %0d acknowledges, %0d request credits",
               gateway_req_count[0], copies_lost[0] - lost_then, ack_lead_max[0], req_lead_max[0]);
      if (copy_held[0]) fail("beat_errors: the group 7 flit was never delivered");
      if (req_lead_max[0] != CREDIT_LEAD || ack_lead_max[0] != ACK_LEAD) begin
        fail($sformatf("beat_errors: counts held back at leads of %0d acknowledges and %0d request credits, expected %0d and %0d",
                       ack_lead_max[0], req_lead_max[0], ACK_LEAD, CREDIT_LEAD));
      end
      lose_group[0]      = -1;
      lose_count_half[0] = -1;
      generate_left[0]   = -1;
      cycles(200);
    end

    drop_tx_beat[1] = 1;
    drop_rx_beat[3] = 1;
    wait_training(1, "beat dropped toward the gateway");
    wait_training(3, "beat dropped from the gateway");
    cycles(400);

    extra_tx_beat[2] = 1;
    extra_rx_beat[0] = 1;
    wait_training(2, "beat added toward the gateway");
    wait_training(0, "beat added from the gateway");
    cycles(400);

    fast_pattern_overflow(200);

    drain();
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(RETRAINS_ADDR, port), retrains_before[port] + 2,
                     retrains_before[port] + (port == 1 ? 1000 : 12), $sformatf("RETRAINS[%0d]", port));
    end
    counter_expect(port_register(REPLAYS_ADDR, 0), 1, 1000, "REPLAYS[0]");
    counter_expect(port_register(REPLAYS_ADDR, 3), 1, 1000, "REPLAYS[3]");
    counter_expect(port_register(EB_OVERFLOWS_ADDR, 1), 1, 1000, "EB_OVERFLOWS[1]");
    counter_expect(port_register(EB_OVERFLOWS_ADDR, 0), 0, 0, "EB_OVERFLOWS[0]");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");

    overflow_then_rx_reset();
  endtask

  // ==========================================================================
  // ppm: receive clocks 200 ppm off
  // ==========================================================================
  // A faster far die fills the gateway's elastic buffer, so it must see
  // rate_hold. After the mixed traffic, each pair of far dies in turn is
  // the faster one under the plain ring, whose traffic has no idle slot,
  // until both have seen rate_hold.
  task automatic test_ppm();
    logic [3:0] targets [4] = '{LOCAL_DIE, LOCAL_DIE, LOCAL_DIE, LOCAL_DIE};
    logic [3:0] unused_targets [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
    int         seen_before [4];
    int         waited;
    configure(4'hF);
    ring_traffic(8, targets);
    cycles(30000);
    for (int port = 0; port < 4; port++) begin
      $display("ppm: far die %0d saw rate_hold %0d times and sent it %0d times in the mixed traffic",
               port, rate_holds_seen[port], rate_holds_sent[port]);
    end

    ring_traffic(0, unused_targets);
    for (int pair = 0; pair < 4; pair += 2) begin
      for (int port = 0; port < 4; port++) begin
        seen_before[port] = rate_holds_seen[port];
        rx_period[port]   = period_ns * ((port / 2 == pair / 2) ? 1.0 - 200.0e-6 : 1.0 + 200.0e-6);
      end
      waited = 0;
      while ((rate_holds_seen[pair] == seen_before[pair] || rate_holds_seen[pair + 1] == seen_before[pair + 1])
             && waited < PPM_LIMIT) begin
        cycles(1);
        waited++;
      end
      $display("ppm: far dies %0d and %0d faster, rate_hold seen %0d and %0d times within %0d cycles", pair, pair + 1,
               rate_holds_seen[pair] - seen_before[pair], rate_holds_seen[pair + 1] - seen_before[pair + 1], waited);
      for (int port = pair; port < pair + 2; port++) begin
        if (rate_holds_seen[port] == seen_before[port]) fail($sformatf("ppm: far die %0d is 200 ppm fast and never saw rate_hold", port));
      end
    end
    drain();
    check_quiet_counters();
  endtask

  // ==========================================================================
  // crc_replay: corrupted flits both ways and the replay latency
  // ==========================================================================
  task automatic test_crc_replay();
    logic [3:0] targets [4] = '{LOCAL_DIE, LOCAL_DIE, LOCAL_DIE, LOCAL_DIE};
    configure(4'hF);
    ring_traffic(8, targets);
    cycles(500);

    // The far dies pop slowly, responses slowest, so that both credit
    // classes bind while link fields arrive corrupted.
    for (int port = 0; port < 4; port++) begin
      corrupt_tx_rate[port]    = 4;
      corrupt_rx_rate[port]    = 4;
      sink_rate[port]          = 40;
      response_sink_rate[port] = 5;
    end
    cycles(8000);
    for (int port = 0; port < 4; port++) begin
      corrupt_tx_rate[port]    = 0;
      corrupt_rx_rate[port]    = 0;
      sink_rate[port]          = 100;
      response_sink_rate[port] = 100;
    end

    // CRC_ERRORS past bit 10 from bad update flits on idle links
    drain();
    for (int port = 0; port < 4; port++) bad_flits[port] = COUNTER_TARGET;
    cycles(2 * COUNTER_TARGET + 200);
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(CRC_ERRORS_ADDR, port), corrupted_sent[port], corrupted_sent[port],
                     $sformatf("CRC_ERRORS[%0d] after the bad update flits", port));
    end

    // Full far-die queues with posted requests waiting for them, while each
    // far die sends update flits whose counts run 8 ahead under a bad CRC.
    // A count taken from one of them would overrun a queue.
    for (int port = 0; port < 4; port++) sink_ready[port] = 1'b0;
    ring_traffic(0, targets);
    cycles(600);
    for (int port = 0; port < 4; port++) bad_credit_flits[port] = 4;
    cycles(400);
    for (int port = 0; port < 4; port++) begin
      if (bad_credit_flits[port] > 0) fail($sformatf("crc_replay: far die %0d never sent its bad counts", port));
      sink_ready[port] = 1'b1;
    end
    drain();
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(CRC_ERRORS_ADDR, port), corrupted_sent[port], corrupted_sent[port],
                     $sformatf("CRC_ERRORS[%0d] after the bad counts", port));
    end

    // A NAK that carries the only copy of a new acknowledge. Each far die
    // loses its update after the first of two flits and the second flit.
    for (int port = 0; port < 4; port++) begin
      int naks_then;
      naks_then = naks_sent[port];
      hide_ack_update[port] = 1'b1;
      void'(inject((port + 1) % 4, KIND_POSTED, PORT_DIE[port]));
      void'(inject((port + 1) % 4, KIND_POSTED, PORT_DIE[port]));
      cycles(300);
      if (naks_sent[port] != naks_then + 1) fail($sformatf("crc_replay: far die %0d sent %0d NAKs for its lost flit", port, naks_sent[port] - naks_then));
    end

    // REPLAYS past bit 10. Far dies 0 and 2 corrupt every new flit that no
    // replay is fixing. A gateway transmitter that replays without end
    // sends only stale link fields, so those two far dies send no traffic
    // of their own. Ports 1 and 3 feed them.
    configure_traffic(1, -1, 0, PORT_DIE[2], 4'd0);
    configure_traffic(3, -1, 0, PORT_DIE[0], 4'd0);
    corrupt_rx_each[0] = 1'b1;
    corrupt_rx_each[2] = 1'b1;
    for (int port = 0; port < 4; port += 2) begin
      int waited;
      waited = 0;
      while (naks_sent[port] < COUNTER_TARGET && waited < 100 * COUNTER_TARGET) begin
        cycles(1);
        waited++;
      end
      corrupt_rx_each[port] = 1'b0;
    end
    $display("crc_replay: %0d and %0d NAKs from far dies 0 and 2 by %.0f ns", naks_sent[0], naks_sent[2], $realtime);
    drain();

    // The acknowledge of a flit leaves through at least the RDI output
    // register, so its least latency less one cycle bounds the receive path.
    for (int port = 0; port < 4; port++) begin
      real limit;
      limit = ack_latency_min[port] - 1.0 + real'(REPLAY_ALLOWANCE);
      $display("crc_replay port %0d: %0d NAKs, replay latency up to %.2f cycles, acknowledge at least %.2f, limit %.2f",
               port, naks_sent[port], replay_latency_max[port], ack_latency_min[port], limit);
      if (replay_samples[port] == 0) fail($sformatf("crc_replay: no replay was timed on port %0d", port));
      if (replay_latency_max[port] > limit + 0.01) begin
        fail($sformatf("crc_replay: port %0d replay took %.2f cycles, limit %.2f", port, replay_latency_max[port], limit));
      end
      counter_expect(port_register(CRC_ERRORS_ADDR, port), corrupted_sent[port], corrupted_sent[port],
                     $sformatf("CRC_ERRORS[%0d]", port));
      counter_expect(port_register(REPLAYS_ADDR, port), naks_sent[port], naks_sent[port] + 1000,
                     $sformatf("REPLAYS[%0d]", port));
      counter_expect(port_register(RETRAINS_ADDR, port), retrains_before[port], retrains_before[port],
                     $sformatf("RETRAINS[%0d]", port));
      if (trainings[port] != trainings_before[port]) fail($sformatf("crc_replay: port %0d retrained", port));
    end
  endtask

  // ==========================================================================
  // unroutable_linkdown: invalid routes, and port 0's link taken down for good
  // ==========================================================================
  task automatic test_unroutable_linkdown();
    real down_time;
    int  low;
    int  high;
    configure(4'hF);

    void'(inject(0, KIND_POSTED, INVALID_DIE));
    void'(inject(0, KIND_POSTED, BAD_CODE_DIE));
    void'(inject(0, KIND_POSTED, 4'd0));
    void'(inject(1, KIND_NONPOSTED, INVALID_DIE));
    void'(inject(1, KIND_NONPOSTED, BAD_CODE_DIE));
    void'(inject(2, KIND_NONPOSTED, 4'd15));
    for (int port = 0; port < 4; port++) begin
      for (int i = 0; i < COUNTER_TARGET / 4; i++) void'(inject(port, KIND_POSTED, INVALID_DIE));
    end
    wait_answers(3000, "unroutable requests");
    cycles(100);
    counter_expect(UNROUTABLE_ADDR, expected_unroutable, expected_unroutable, "UNROUTABLE");

    // UNROUTABLE stops at 0xFFFF
    for (int port = 0; port < 4; port++) begin
      for (int i = 0; i < SATURATE_PER_PORT; i++) void'(inject(port, KIND_POSTED, INVALID_DIE));
    end
    while (injected[0].size() + injected[1].size() + injected[2].size() + injected[3].size() > 0) cycles(100);
    cycles(100);
    csr_expect(UNROUTABLE_ADDR, 32'h0000_FFFF, "UNROUTABLE after 65,600 more");
    csr_write_value(UNROUTABLE_ADDR, 32'd0);
    expected_unroutable = 0;

    // traffic among ports 1 to 3, and requests queued for port 0
    configure_traffic(1, -1, 8, PORT_DIE[2], LOCAL_DIE);
    configure_traffic(2, -1, 8, PORT_DIE[3], LOCAL_DIE);
    configure_traffic(3, -1, 8, PORT_DIE[1], LOCAL_DIE);
    sink_ready[0]   = 1'b0;
    answer_delay[1] = 500;
    for (int i = 0; i < 6; i++) void'(inject(0, KIND_NONPOSTED, PORT_DIE[1]));
    for (int port = 1; port < 4; port++) begin
      for (int i = 0; i < 12; i++) void'(inject(port, (i % 3 == 2) ? KIND_NONPOSTED : KIND_POSTED, PORT_DIE[0]));
    end
    cycles(300);

    csr_write_value(LINK_ENABLE_ADDR, 32'hE);
    down_time       = $realtime;
    output_up[0]    = 1'b0;
    output_dead[0]  = 1'b1;
    output_down(0);
    abandon[0]      = 1'b1;
    answer_delay[1] = 40;
    for (int port = 1; port < 4; port++) begin
      for (int i = 0; i < 6; i++) void'(inject(port, (i % 2 == 1) ? KIND_NONPOSTED : KIND_POSTED, PORT_DIE[0]));
      for (int i = 0; i < COUNTER_TARGET / 3; i++) void'(inject(port, KIND_POSTED, PORT_DIE[0]));
    end
    cycles(1500);
    csr_expect(LINK_STATUS_ADDR, 32'hE, "LINK_STATUS with port 0 disabled");
    drain(4'hE);

    $display("unroutable_linkdown: %0d requests completed with link down, %0d responses for port 0 dropped",
             status_count[STATUS_LINK_DOWN], unanswered_delivered(0));
    if (status_count[STATUS_LINK_DOWN] < 9) fail("unroutable_linkdown: too few link-down responses");
    low  = undelivered_to(0, KIND_POSTED, down_time + 200.0 * period_ns) + unanswered_delivered(0);
    high = undelivered_to(0, KIND_POSTED, 0.0) + unanswered_delivered(0);
    counter_expect(LINK_DOWN_ADDR, low, high, "LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, expected_unroutable, expected_unroutable, "UNROUTABLE");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    for (int port = 1; port < 4; port++) begin
      counter_expect(port_register(CRC_ERRORS_ADDR, port), 0, 0, $sformatf("CRC_ERRORS[%0d]", port));
      counter_expect(port_register(RETRAINS_ADDR, port), retrains_before[port], retrains_before[port],
                     $sformatf("RETRAINS[%0d]", port));
    end
  endtask

  // ==========================================================================
  // registers: reset values, access rules, counters, route change, retrains
  // ==========================================================================
  task automatic test_registers();
    logic [3:0] local_targets [4] = '{LOCAL_DIE, LOCAL_DIE, LOCAL_DIE, LOCAL_DIE};
    logic [3:0] far_targets [4]   = '{PORT_DIE[2], PORT_DIE[3], PORT_DIE[0], PORT_DIE[1]};
    logic [31:0] value;
    int          serial;
    int          to_local;
    int          to_port2;

    // reset values
    csr_expect(ID_ADDR, 32'h5447_5701, "ID");
    csr_expect(CONTROL_ADDR, 32'h0000_00F0, "CONTROL");
    csr_expect(LINK_ENABLE_ADDR, 32'h0000_000F, "LINK_ENABLE");
    csr_expect(RETRAIN_ADDR, 32'h0, "RETRAIN");
    csr_expect(LINK_STATUS_ADDR, 32'h0000_000F, "LINK_STATUS");
    csr_expect(REORDER_STATUS_ADDR, 32'h0, "REORDER_STATUS");
    for (int die = 0; die < 16; die++) csr_expect(ROUTE_ADDR + 12'(4 * die), 32'h0, $sformatf("ROUTE%0d", die));
    for (int i = 0; i < 4; i++) csr_expect(UNROUTABLE_ADDR + 12'(4 * i), 32'h0, "global counter");
    for (int port = 0; port < 4; port++) begin
      csr_expect(port_register(CRC_ERRORS_ADDR, port), 32'h0, $sformatf("CRC_ERRORS[%0d]", port));
      csr_expect(port_register(REPLAYS_ADDR, port), 32'h0, $sformatf("REPLAYS[%0d]", port));
      csr_expect(port_register(EB_OVERFLOWS_ADDR, port), 32'h0, $sformatf("EB_OVERFLOWS[%0d]", port));
      if (retrains_before[port] < 1) fail($sformatf("RETRAINS[%0d] is 0 after the first training", port));
    end
    csr_expect(12'h018, 32'h0, "unmapped 0x018");
    csr_expect(12'h0C0, 32'h0, "unmapped 0x0C0");
    csr_expect(12'h180, 32'h0, "unmapped 0x180");
    csr_expect(12'hFFC, 32'h0, "unmapped 0xFFC");

    // access rules
    csr_write_value(CONTROL_ADDR, 32'hFFFF_FF3C);
    csr_expect(CONTROL_ADDR, 32'h0000_003C, "CONTROL");
    csr_write_value(LINK_ENABLE_ADDR, 32'hFFFF_FFFF);
    csr_expect(LINK_ENABLE_ADDR, 32'h0000_000F, "LINK_ENABLE");
    for (int die = 0; die < 16; die++) begin
      write_route(die, 4'(die * 7 + 3));
    end
    for (int die = 0; die < 16; die++) csr_expect(ROUTE_ADDR + 12'(4 * die), {28'd0, 4'(die * 7 + 3)}, $sformatf("ROUTE%0d", die));
    csr_expect(ROUTE_ADDR + 12'd1, 32'd3, "ROUTE0 at an address with bit 0 set");
    csr_write_value(ROUTE_ADDR + 12'd6, 32'hFFFF_FFF0);
    route[1] = 4'd0;
    csr_expect(ROUTE_ADDR + 12'd4, 32'h0, "ROUTE1 written at an address with bit 1 set");
    csr_write_value(ID_ADDR, 32'h0);
    csr_write_value(LINK_STATUS_ADDR, 32'h0);
    csr_write_value(REORDER_STATUS_ADDR, 32'hFFFF);
    csr_write_value(12'h018, 32'hFFFF_FFFF);
    csr_expect(ID_ADDR, 32'h5447_5701, "ID after a write");
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS after a write");
    csr_expect(REORDER_STATUS_ADDR, 32'h0, "REORDER_STATUS after a write");
    csr_expect(12'h018, 32'h0, "unmapped 0x018 after a write");
    csr_expect(CONTROL_ADDR, 32'h0000_003C, "CONTROL after an unmapped write");
    configure(4'd1);

    // counters, the trainings with no traffic so that nothing is dropped
    ring_traffic(16, local_targets);
    corrupt_tx[1] = 1;
    cycles(200);
    corrupt_rx[1] = 1;
    void'(inject(2, KIND_POSTED, INVALID_DIE));
    void'(inject(2, KIND_POSTED, INVALID_DIE));
    send_held(0, 1, 1200, serial);
    drain();
    wait_hold_released(1);
    local_injected.push_back(make_answer(make_request(KIND_NONPOSTED, 0, LOCAL_DIE, 8'h3F, 0)));
    csr_write_value(RETRAIN_ADDR, 32'h4);
    csr_expect(RETRAIN_ADDR, 32'h0, "RETRAIN");
    wait_training(2, "RETRAIN");
    csr_write_value(LINK_ENABLE_ADDR, 32'h7);
    output_up[3] = 1'b0;
    output_down(3);
    cycles(100);
    void'(inject(1, KIND_POSTED, PORT_DIE[3]));
    void'(inject(1, KIND_POSTED, PORT_DIE[3]));
    cycles(300);
    csr_write_value(LINK_ENABLE_ADDR, 32'hF);
    wait_training(3, "LINK_ENABLE");
    drain();

    counter_expect(UNROUTABLE_ADDR, 2, 2, "UNROUTABLE");
    counter_expect(STALE_ADDR, 2, 2, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 1, 1, "TIMEOUTS");
    counter_expect(LINK_DOWN_ADDR, 2, 2, "LINK_DOWN_DROPS");
    counter_expect(port_register(CRC_ERRORS_ADDR, 1), 1, 1, "CRC_ERRORS[1]");
    counter_expect(port_register(REPLAYS_ADDR, 1), 1, 2, "REPLAYS[1]");
    counter_expect(port_register(RETRAINS_ADDR, 2), retrains_before[2] + 1, retrains_before[2] + 1, "RETRAINS[2]");
    counter_expect(port_register(RETRAINS_ADDR, 3), retrains_before[3] + 1, retrains_before[3] + 1, "RETRAINS[3]");
    counter_expect(port_register(RETRAINS_ADDR, 0), retrains_before[0], retrains_before[0], "RETRAINS[0]");
    csr_write_value(UNROUTABLE_ADDR, 32'h1234);
    csr_write_value(STALE_ADDR, 32'h0);
    csr_write_value(TIMEOUTS_ADDR, 32'hFFFF_FFFF);
    csr_write_value(LINK_DOWN_ADDR, 32'h1);
    csr_write_value(port_register(CRC_ERRORS_ADDR, 1), 32'h0);
    csr_write_value(port_register(REPLAYS_ADDR, 1), 32'h0);
    csr_write_value(port_register(RETRAINS_ADDR, 2), 32'h0);
    csr_expect(UNROUTABLE_ADDR, 32'h0, "UNROUTABLE after clearing");
    csr_expect(STALE_ADDR, 32'h0, "STALE_RESPONSES after clearing");
    csr_expect(TIMEOUTS_ADDR, 32'h0, "TIMEOUTS after clearing");
    csr_expect(LINK_DOWN_ADDR, 32'h0, "LINK_DOWN_DROPS after clearing");
    csr_expect(port_register(CRC_ERRORS_ADDR, 1), 32'h0, "CRC_ERRORS[1] after clearing");
    csr_expect(port_register(REPLAYS_ADDR, 1), 32'h0, "REPLAYS[1] after clearing");
    csr_expect(port_register(RETRAINS_ADDR, 2), 32'h0, "RETRAINS[2] after clearing");

    // route change with requests queued for the local link
    local_ready_rate = 0;
    for (int i = 0; i < 48; i++) void'(inject(0, KIND_POSTED, ALIAS_LOCAL_DIE));
    cycles(400);
    if (injected[0].size() == 0) fail("registers: port 0 is not held by credits before the route change");
    to_local = delivered_from[4][0];
    to_port2 = delivered_from[2][0];
    write_route(int'(ALIAS_LOCAL_DIE), {1'b1, 3'd2}, 1'b1);
    local_ready_rate = 100;
    drain();
    to_local = delivered_from[4][0] - to_local;
    to_port2 = delivered_from[2][0] - to_port2;
    $display("registers: after the route change %0d queued requests went to the local link and %0d to port 2",
             to_local, to_port2);
    if (to_local < QUEUE_DEPTH || to_port2 == 0) fail("registers: route change did not split old and new requests");

    // RETRAIN in mid-traffic
    ring_traffic(4, far_targets);
    cycles(500);
    csr_write_value(RETRAIN_ADDR, 32'h2);
    wait_training(1, "RETRAIN");
    cycles(500);

    // Flits that a far die drops in its handshake wait for a replay timer
    // in the trainings below, so the timeout is raised again.
    configure(4'hF);

    // A lone fill and marker byte pair reaches the gateway's deskew while it
    // hunts, on each lane in turn, with eight clean beats on either side.
    for (int lane = 0; lane < 16; lane++) begin
      for (int port = 0; port < 4; port++) lone_marker_lane[port] = lane;
      csr_write_value(RETRAIN_ADDR, 32'hF);
      for (int port = 0; port < 4; port++) wait_one_training(port, $sformatf("lone marker on lane %0d", lane));
    end
    for (int port = 0; port < 4; port++) lone_marker_lane[port] = -1;
    cycles(300);

    // Marker bytes just ahead of the pattern that do not follow a fill byte
    // must not count, so the lanes align on the pattern's own markers. The
    // lanes are those of the CRC, because a lane that is zero in both beats
    // of a train flit would train even when delayed by a beat.
    for (int port = 0; port < 4; port++) split_marker_lane[port] = 14 + port % 2;
    csr_write_value(RETRAIN_ADDR, 32'hF);
    for (int port = 0; port < 4; port++) wait_one_training(port, "marker bytes ahead of the pattern");
    cycles(300);

    // A far die can come up while the gateway's own end still hunts on
    // misaligned lanes, so the gateway's status is read as well.
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS after marker bytes ahead of the pattern");

    // A marker byte that follows a fill byte three beats back, one beat ahead
    // of the pattern, on each lane in turn. The other lanes count the
    // pattern's first marker, so a lane that took the early marker would
    // complete the window with a delay of one beat.
    for (int lane = 0; lane < 16; lane++) begin
      for (int port = 0; port < 4; port++) early_marker_lane[port] = lane;
      csr_write_value(RETRAIN_ADDR, 32'hF);
      for (int port = 0; port < 4; port++) wait_one_training(port, $sformatf("early marker on lane %0d", lane));
    end
    cycles(300);
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS after early markers");

    // RETRAIN of every port with marker bytes in the data, written again
    // while the links train. The long far-die pattern keeps every link in
    // training until the second write has arrived.
    marker_rate = 30;
    for (int port = 0; port < 4; port++) pattern_length[port] = 256;
    cycles(200);
    csr_write_value(RETRAIN_ADDR, 32'hF);
    csr_write_value(RETRAIN_ADDR, 32'hF);
    for (int port = 0; port < 4; port++) wait_one_training(port, "RETRAIN during training");
    cycles(300);

    // The gateway's train flits with train_ack are all lost, so only its
    // answer to a train flit while it is up can end the far die's training.
    // The far die's long pattern makes the gateway send train flits without
    // train_ack first.
    for (int port = 0; port < 4; port++) begin
      pattern_length[port]  = 192;
      drop_train_acks[port] = 1'b1;
    end
    csr_write_value(RETRAIN_ADDR, 32'hF);
    for (int port = 0; port < 4; port++) wait_one_training(port, "train_ack lost");
    for (int port = 0; port < 4; port++) pattern_length[port] = 64;
    marker_rate = 0;
    cycles(300);

    // With no traffic, the far dies' first flits after training are lost,
    // so the gateway never hears from them. It must still send no train
    // flit beyond its answers.
    drain();
    for (int port = 0; port < 4; port++) spoil_after_up[port] = 4;
    csr_write_value(RETRAIN_ADDR, 32'hF);
    for (int port = 0; port < 4; port++) wait_training(port, "flits after training lost");
    cycles(600);
    ring_traffic(4, far_targets);
    cycles(300);

    // a far die silent in its handshake, so the gateway's attempt times out
    for (int port = 0; port < 4; port++) begin
      silent_handshake[port] = 1'b1;
      retrain[port]          = 1'b1;
    end
    for (int port = 0; port < 4; port++) begin
      int waited;
      waited = 0;
      while (silent_handshake[port] && waited < LINK_LIMIT) begin
        cycles(1);
        waited++;
      end
      $display("registers: gateway %0d restarted training after %.1f cycles", port, gateway_attempt[port]);
      if (silent_handshake[port] || gateway_attempt[port] < real'(TRAIN_TIMEOUT - TIMEOUT_SLACK)
          || gateway_attempt[port] > real'(TRAIN_TIMEOUT + TIMEOUT_SLACK)) begin
        fail($sformatf("registers: port %0d training attempt lasted %.1f cycles, expected %0d",
                       port, gateway_attempt[port], TRAIN_TIMEOUT));
      end
    end
    for (int port = 0; port < 4; port++) wait_training(port, "training after the timeout");
    cycles(500);

    // a training that clears link state on each port, in mid-traffic
    for (int port = 0; port < 4; port++) begin
      value = state_clears[port];
      lose_state[port] = 1'b1;
      wait_training(port, "state_lost");
      if (state_clears[port] != value + 1) fail($sformatf("registers: port %0d did not clear its link state", port));
      cycles(300);
    end
    drain();

    // State lost again while far die 3 slowly drains a full queue, so that
    // its train flits advertise a growing count. The gateway must take the
    // last, and a deeper queue shows it. Only posted requests go to port 3,
    // because non-posted ones would hold reorder entries while it waits.
    configure_traffic(2, -1, 0, PORT_DIE[3], 4'd0);
    sink_ready[3] = 1'b0;
    cycles(300);
    extra_credits[3] = DEEP_CREDITS;
    sink_rate[3]     = 12;
    sink_ready[3]    = 1'b1;
    value = state_clears[3];
    lose_state[3] = 1'b1;
    wait_training(3, "state_lost with a deeper queue");
    if (state_clears[3] != value + 1) fail("registers: port 3 did not clear its link state");
    sink_ready[3] = 1'b0;
    request_depth_peak[3] = 0;
    cycles(600);
    $display("registers: far die 3's request queue filled to %0d", request_depth_peak[3]);
    if (request_depth_peak[3] != QUEUE_DEPTH + DEEP_CREDITS) begin
      fail($sformatf("registers: far die 3's request queue filled to %0d of %0d after state_lost",
                     request_depth_peak[3], QUEUE_DEPTH + DEEP_CREDITS));
    end
    sink_rate[3]  = 100;
    sink_ready[3] = 1'b1;
    drain();
    csr_expect(LINK_STATUS_ADDR, 32'hF, "LINK_STATUS at the end");
  endtask


  // ==========================================================================
  // rx_clock_stopped: resets with the receive clocks stopped
  // ==========================================================================
  localparam int STOPPED_HOLD = 5000;   // over two training attempts

  // Ports whose receive clock is stopped send nothing and do not come up.
  task automatic expect_silent(bit [3:0] ports, int hold, string what);
    int          beats [4] = '{0, 0, 0, 0};
    logic [31:0] status;
    repeat (hold) begin
      cycles(1);
      for (int port = 0; port < 4; port++) begin
        if (ports[port] && rdi_valid[port] !== 1'b0) beats[port]++;
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (beats[port] > 0) begin
        fail($sformatf("%s: port %0d sent %0d beats in %0d cycles with rx_clk%0d stopped", what, port, beats[port], hold, port));
      end
    end
    csr_read_value(LINK_STATUS_ADDR, status);
    if ((status[3:0] & ports) != 4'd0) fail($sformatf("%s: LINK_STATUS reads %h with the receive clocks stopped", what, status));
  endtask

  // A far die that was up when its clock stopped is up again when it
  // starts, so the link is judged by the far die's next training.
  task automatic start_and_train(bit [3:0] ports, int retrains [4], string what);
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) rx_clock_held[port] = 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) wait_one_training(port, what);
    end
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) begin
        counter_expect(port_register(RETRAINS_ADDR, port), retrains[port], retrains[port],
                       $sformatf("%s: RETRAINS[%0d]", what, port));
        counter_expect(port_register(EB_OVERFLOWS_ADDR, port), 0, 0, $sformatf("%s: EB_OVERFLOWS[%0d]", what, port));
      end
    end
  endtask

  // rx_clkN stops low and rx_rst_nN is pulsed after it, the order in which a
  // far PHY usually goes down. Port N holds its reset for 10 + 10 N cycles.
  task automatic reset_after_clock_stop(logic [3:0] targets [4]);
    drain();
    for (int port = 0; port < 4; port++) begin
      string       what;
      logic [31:0] retrains_then;
      int          retrains [4];
      what = $sformatf("resets: rx_rst_n%0d pulsed after rx_clk%0d stopped", port, port);
      csr_read_value(port_register(RETRAINS_ADDR, port), retrains_then);
      retrains[port] = int'(retrains_then) + 1;
      @(negedge rx_clk[port]);
      rx_clock_held[port] = 1'b1;
      cycles(8);
      rx_rst_n[port] = 1'b0;
      cycles(10 + 10 * port);
      rx_rst_n[port] = 1'b1;
      expect_silent(4'(1 << port), STOPPED_HOLD, what);
      counter_expect(port_register(RETRAINS_ADDR, port), int'(retrains_then), int'(retrains_then),
                     $sformatf("%s: RETRAINS[%0d] with the clock stopped", what, port));
      start_and_train(4'(1 << port), retrains, what);
      cycles(100);
    end
    ring_traffic(4, targets);
    cycles(800);
  endtask

  // Every reset asserted and released while all four receive clocks are
  // stopped, after traffic, so that the write sides hold the values of a
  // running link. A power-up with the clocks stopped is judged by the
  // four-state check instead: in two-state simulation a flop that starts at
  // 1 under a clear that is already asserted at time zero sees no edge and
  // keeps its value.
  task automatic test_rx_clock_stopped();
    logic [3:0] targets [4] = '{PORT_DIE[1], PORT_DIE[2], PORT_DIE[3], LOCAL_DIE};
    configure(4'hF);
    ring_traffic(4, targets);
    cycles(800);
    drain();

    for (int port = 0; port < 4; port++) begin
      @(negedge rx_clk[port]);
      rx_clock_held[port] = 1'b1;
    end
    cycles(8);
    gateway_reset();
    expected_unroutable = 0;
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    for (int port = 0; port < 4; port++) rx_rst_n[port] = 1'b0;
    cycles(24);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    core_release_ns = $realtime;
    for (int port = 0; port < 4; port++) rx_rst_n[port] = 1'b1;
    configure(4'hF);
    expect_silent(4'hF, STOPPED_HOLD, "rx_clock_stopped: every reset");
    for (int port = 0; port < 4; port++) begin
      counter_expect(port_register(RETRAINS_ADDR, port), 0, 0, $sformatf("rx_clock_stopped: every reset, RETRAINS[%0d]", port));
    end
    start_and_train(4'hF, '{1, 1, 1, 1}, "rx_clock_stopped: receive clocks started after every reset");

    for (int port = 0; port < 4; port++) begin
      logic [31:0] value;
      csr_read_value(port_register(RETRAINS_ADDR, port), value);
      retrains_before[port] = int'(value);
    end
    ring_traffic(4, targets);
    cycles(800);
    drain();
    check_quiet_counters();
  endtask

  // ==========================================================================
  // retrain_handshake: a restart of either end during the other's handshake
  // ==========================================================================
  // The end in its handshake takes 128 pattern beats, and then both ends
  // send a pattern of about 64 beats and finish a handshake, some 400 cycles
  // after the last request. A link that recovers only through the 2,048-cycle
  // training timer is still down at least 1,800 cycles after a request of
  // these sweeps, so half a timer period tells the two apart.
  localparam int  HANDSHAKE_BOUND  = 1024;
  localparam int  SWEEP_LAST       = 240;
  localparam int  SWEEP_STEP       = 2;
  localparam int  PPM_SWEEP_LAST   = 60;
  localparam int  SWEEP_SETTLE     = 100;
  localparam real SWEEP_WATCHDOG_NS = 600000.0;

  // A far die that restarts on its own aligns on the gateway's markers. If
  // its pattern has run to 128 beats, the gateway was in its handshake and
  // sent none. The tail of a gateway pattern still in flight also aligns
  // it, and the gateway then sees fewer than 128 beats.
  localparam int  HANDSHAKE_PATTERN = 128;

  // Cycles from since_ns until LINK_STATUS shows the port up while its far
  // die is up too, or -1 if that takes more than limit cycles.
  task automatic time_link_up(int port, real since_ns, int limit, output int took);
    logic [31:0] status;
    real         end_ns;
    end_ns = since_ns + real'(limit) * period_ns;
    took   = -1;
    while (took < 0 && $realtime < end_ns) begin
      if (link_up[port]) begin
        csr_read_value(LINK_STATUS_ADDR, status);
        if (status[port] === 1'b1 && link_up[port]) took = int'(($realtime - since_ns) / period_ns);
      end else begin
        cycles(1);
      end
    end
  endtask

  // A far-die retrain takes effect at its next clock edge.
  task automatic far_die_retrain(int port);
    int trained;
    trained = trainings[port];
    retrain[port] = 1'b1;
    while (trainings[port] == trained) cycles(1);
  endtask

  task automatic recover_link(int port, string what, output bit recovered);
    int took;
    time_link_up(port, $realtime, 4 * TRAIN_TIMEOUT, took);
    recovered = took >= 0;
    if (!recovered) fail($sformatf("%s: port %0d still down %0d cycles later", what, port, 4 * TRAIN_TIMEOUT));
  endtask

  // RETRAIN of port 3 written twice, the second write a swept delay after
  // the first access has ended. The second restarts the gateway while far
  // die 3 is in its handshake for the shorter delays.
  task automatic retrain_written_twice(string what, int last);
    int          points;
    int          hits;
    int          longest;
    logic [31:0] retrains_then;
    logic [31:0] unused;
    points  = 0;
    hits    = 0;
    longest = 0;
    csr_read_value(port_register(RETRAINS_ADDR, 3), retrains_then);
    for (int delay = 0; delay <= last; delay += SWEEP_STEP) begin
      int  restarts_then;
      int  took;
      bit  recovered;
      real since;
      restarts_then = handshake_restarts[3];
      csr_write_value(RETRAIN_ADDR, 32'h8);
      cycles(delay);
      csr_access(1'b1, RETRAIN_ADDR, 32'h8, unused, 1'b1);
      since = $realtime;
      time_link_up(3, since, HANDSHAKE_BOUND, took);
      points++;
      if (handshake_restarts[3] != restarts_then) hits++;
      if (took < 0) begin
        fail($sformatf("%s: port 3 down for %0d cycles after RETRAIN written again %0d cycles after the first write",
                       what, HANDSHAKE_BOUND, delay));
        recover_link(3, what, recovered);
        if (!recovered) return;
      end else if (took > longest) begin
        longest = took;
      end
      cycles(SWEEP_SETTLE);
    end
    $display("%s: %0d delays, %0d second writes met far die 3 in its handshake, link up at most %0d cycles after the second write",
             what, points, hits, longest);
    if (hits == 0) fail($sformatf("%s: no second write met far die 3 in its handshake", what));
    counter_expect(port_register(RETRAINS_ADDR, 3), int'(retrains_then) + 2 * points, int'(retrains_then) + 2 * points,
                   $sformatf("%s: RETRAINS[3]", what));
  endtask

  // Far die 3 retrains twice, the second time a swept delay after the first,
  // so that for some delays its new pattern meets the gateway's handshake.
  task automatic far_die_retrains_twice(string what, int last);
    int points;
    int hits;
    int longest;
    points  = 0;
    hits    = 0;
    longest = 0;
    for (int delay = 0; delay <= last; delay += SWEEP_STEP) begin
      int  took;
      bit  recovered;
      real since;
      far_die_retrain(3);
      cycles(delay);
      far_die_retrain(3);
      since = $realtime;
      cycles(HANDSHAKE_PATTERN + 8);
      if (pattern_beats_sent[3] >= HANDSHAKE_PATTERN) hits++;
      time_link_up(3, since, HANDSHAKE_BOUND, took);
      points++;
      if (took < 0) begin
        fail($sformatf("%s: port 3 down for %0d cycles after far die 3 retrained again %0d cycles after its first retrain",
                       what, HANDSHAKE_BOUND, delay));
        recover_link(3, what, recovered);
        if (!recovered) return;
      end else if (took > longest) begin
        longest = took;
      end
      cycles(SWEEP_SETTLE);
    end
    $display("%s: %0d delays, %0d second far-die patterns met the gateway in its handshake, link up at most %0d cycles after the second retrain",
             what, points, hits, longest);
    if (hits == 0) fail($sformatf("%s: no second far-die pattern met the gateway in its handshake", what));
  endtask

  task automatic test_retrain_handshake();
    logic [3:0] targets [4] = '{PORT_DIE[2], PORT_DIE[3], PORT_DIE[0], PORT_DIE[1]};
    watchdog_ns = $realtime + SWEEP_WATCHDOG_NS;
    configure(4'hF);
    csr_write_value(UNROUTABLE_ADDR, 32'd0);
    csr_write_value(LINK_DOWN_ADDR, 32'd0);

    // no lane skew on port 3, taken up by a training
    for (int lane = 0; lane < 16; lane++) lane_skew[3][lane] = 2'd0;
    csr_write_value(RETRAIN_ADDR, 32'h8);
    wait_one_training(3, "retrain_handshake: port 3 without lane skew");
    cycles(200);

    retrain_written_twice("retrain_handshake: RETRAIN twice", SWEEP_LAST);
    far_die_retrains_twice("retrain_handshake: far-die retrain twice", SWEEP_LAST);

    // far die 3 200 ppm fast
    rx_period[3] = period_ns * (1.0 - 200.0e-6);
    retrain_written_twice("retrain_handshake: RETRAIN twice at +200 ppm", PPM_SWEEP_LAST);
    rx_period[3] = period_ns;

    counter_expect(port_register(EB_OVERFLOWS_ADDR, 3), 0, 0, "retrain_handshake: EB_OVERFLOWS[3]");
    trainings_before[3] = trainings[3];
    ring_traffic(4, targets);
    cycles(800);
    drain();
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");
  endtask

  // ==========================================================================
  // Counterexample cases of the protocol models
  // ==========================================================================
  // Far die 1 runs out of request credit, and every update flit that returns
  // it is lost. The idle gateway must repeat its counts.
  task automatic test_case_link_lost_credit_update();
    int waited;
    configure(4'hF);
    cycles(200);

    local_ready_rate = 0;
    for (int i = 0; i < 40; i++) void'(inject(1, KIND_POSTED, LOCAL_DIE));
    cycles(600);
    if (credit_left_req[1] != 0 || injected[1].size() == 0) begin
      fail($sformatf("case_link_lost_credit_update: far die 1 has %0d request credits and %0d requests left, expected none and some",
                     credit_left_req[1], injected[1].size()));
    end

    corrupt_updates[1] = 1'b1;
    local_ready_rate   = 100;
    waited = 0;
    while ((updates_lost[1] == 0 || rx_quiet[1] < 64) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    corrupt_updates[1] = 1'b0;
    $display("case_link_lost_credit_update: %0d update flits lost, far die 1 left with %0d request credits",
             updates_lost[1], credit_left_req[1]);
    if (updates_lost[1] == 0 || credit_left_req[1] != 0) fail("case_link_lost_credit_update: the returned credits were not all lost");

    idle_gap_max[1] = 0;
    waited = 0;
    while (injected[1].size() > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    $display("case_link_lost_credit_update: gateway idle for %0d cycles before its next flit, %0d requests still waiting",
             idle_gap_max[1] > 0 ? idle_gap_max[1] : rx_quiet[1], injected[1].size());
    if (injected[1].size() > 0) fail("case_link_lost_credit_update: far die 1 never got its credits back");
    if (idle_gap_max[1] > KEEPALIVE_LIMIT) begin
      fail($sformatf("case_link_lost_credit_update: gateway sent nothing for %0d cycles", idle_gap_max[1]));
    end
    drain();
    check_quiet_counters();
  endtask

  // Port 1's response queue is full of answers when its far die loses its
  // state. The training that follows must drop them, restart the response
  // count at the free entries and then return the dropped responses' credits.
  task automatic cleared_late_responses(string what, int follow_up);
    int          sources [3] = '{0, 2, 3};
    int          waited;
    int          sent_before;
    int          ok_before;
    int          processed;
    logic [31:0] stale_before;
    logic [31:0] stale;

    csr_read_value(STALE_ADDR, stale_before);
    hold_answers[1] = 1'b1;
    for (int i = 0; i < REORDER_ENTRIES; i++) void'(inject(sources[i % 3], KIND_NONPOSTED, PORT_DIE[1]));
    waited = 0;
    while (answers_waiting[1] < REORDER_ENTRIES && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (answers_waiting[1] < REORDER_ENTRIES) fail($sformatf("%s: far die 1 did not receive the requests", what));

    // stitch port loaded from every other source
    foreach (sources[i]) begin
      for (int n = 0; n < STITCH_LOAD; n++) stale_responses[sources[i]].push_back(stale_response(sources[i]));
    end
    for (int n = 0; n < STITCH_LOAD; n++) local_injected.push_back(stale_response(4));
    cycles(100);

    ok_before   = status_count[STATUS_OK];
    sent_before = answers_sent[1];
    for (int n = 0; n < QUEUE_DEPTH - REORDER_ENTRIES; n++) stale_responses[1].push_back(stale_response(1));
    hold_answers[1] = 1'b0;
    waited = 0;
    while (answers_sent[1] < sent_before + QUEUE_DEPTH && waited < 1000) begin
      cycles(1);
      waited++;
    end
    cycles(2);

    lose_state[1] = 1'b1;
    wait_training(1, $sformatf("%s: far die 1 losing its state", what));
    cycles(60);
    $display("%s: gateway train flits showed %0d then %0d free response entries, first count after training %0d",
             what, train_rsp_first[1], train_rsp_last[1], first_rsp_count[1]);
    if (train_rsp_first[1] >= QUEUE_DEPTH) fail($sformatf("%s: port 1's response queue was empty during the training", what));
    if (!restart_count_ok(first_rsp_count[1], train_rsp_last[1], QUEUE_DEPTH, 0)) begin
      fail($sformatf("%s: first response count %0d after the cleared training, expected %0d to %0d",
                     what, first_rsp_count[1], train_rsp_last[1], QUEUE_DEPTH));
    end

    drain();
    if (credit_left_rsp[1] != QUEUE_DEPTH) begin
      fail($sformatf("%s: far die 1 holds %0d response credits after the dropped responses left, expected %0d",
                     what, credit_left_rsp[1], QUEUE_DEPTH));
    end
    csr_read_value(STALE_ADDR, stale);
    processed = int'(stale) - int'(stale_before) - 4 * STITCH_LOAD + status_count[STATUS_OK] - ok_before;
    $display("%s: %0d of port 1's %0d queued responses reached the stitch port", what, processed, QUEUE_DEPTH);
    if (QUEUE_DEPTH - train_rsp_last[1] >= 5 && processed >= QUEUE_DEPTH) begin
      fail($sformatf("%s: every queued response reached the stitch port after the cleared training", what));
    end

    // non-posted traffic through the table at full rate
    for (int i = 0; i < follow_up; i++) void'(inject(i % 4, KIND_NONPOSTED, PORT_DIE[(i + 1) % 4]));
    wait_answers(6000, $sformatf("%s: non-posted traffic after the cleared training", what));
    drain();

    // The entries of the dropped responses stay quarantined until their bound.
    cycles(TICK_BOUND);
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, $sformatf("%s: REORDER_STATUS at the end", what));
  endtask

  task automatic test_case_reorder_cleared_late_response();
    configure(4'hF);
    cleared_late_responses("case_reorder_cleared_late_response", 20 * REORDER_ENTRIES);
  endtask

  // Far die 0 streams posted requests to port 1 when far die 1 loses its
  // state, so the requests granted last wait in port 1's egress FIFO while
  // the link trains. The cleared training must drop every one of them, and
  // the sources have drained long before it ends.
  task automatic egress_flush_rounds(string what);
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      configure_traffic(0, -1, 0, PORT_DIE[1], 4'd0);
      cycles(150 + round);
      generate_left[0]     = 0;
      flushed_before_ns[1] = $realtime;
      lose_state[1]        = 1'b1;
      wait_training(1, $sformatf("%s: far die 1 losing its state, round %0d", what, round));
      cycles(200);
      flushed_before_ns[1] = -1.0;
    end
    drain();
  endtask

  // Non-posted requests granted while port 1 trains complete at once and
  // never leave, so they must not be quarantined. Far die 1's long pattern
  // keeps the link down until each request has been granted.
  task automatic retrain_with_requests(string what);
    int          sources [3] = '{0, 2, 3};
    int          down_before;
    logic [31:0] status;
    bit          reported;
    pattern_length[1] = 256;
    down_before = status_count[STATUS_LINK_DOWN];
    reported    = 1'b0;
    for (int round = 0; round < REORDER_ENTRIES; round++) begin
      output_up[1] = 1'b0;
      output_down(1);
      csr_write_value(RETRAIN_ADDR, 32'h2);
      void'(inject(sources[round % 3], KIND_NONPOSTED, PORT_DIE[1]));
      wait_training(1, $sformatf("%s: RETRAIN %0d", what, round));
      wait_answers(2000, $sformatf("%s: request granted while port 1 trained, round %0d", what, round));
      csr_read_value(REORDER_STATUS_ADDR, status);
      if (status[15:8] != 8'd0 && !reported) begin
        fail($sformatf("%s: REORDER_STATUS %h after round %0d", what, status, round));
        reported = 1'b1;
      end
    end
    pattern_length[1] = 64;
    $display("%s: %0d of %0d requests completed with link down", what,
             status_count[STATUS_LINK_DOWN] - down_before, REORDER_ENTRIES);
    if (status_count[STATUS_LINK_DOWN] - down_before != REORDER_ENTRIES) begin
      fail($sformatf("%s: not every request was granted while port 1 was down", what));
    end
  endtask

  task automatic test_case_reorder_down_port_quarantine();
    int sources [3] = '{0, 2, 3};
    configure(4'hF);
    retrain_with_requests("case_reorder_down_port_quarantine");
    for (int i = 0; i < 2 * REORDER_ENTRIES; i++) void'(inject(sources[i % 3], KIND_NONPOSTED, PORT_DIE[1]));
    wait_answers(3000, "requests after the trainings");
    drain();
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS at the end");
  endtask

  // Port 1 goes down while a burst of six non-posted requests, one egress
  // FIFO's worth, leaves at one flit every two cycles. Each round moves the
  // RETRAIN two cycles later into the burst.
  task automatic test_case_reorder_egress_discard();
    int          sources [3] = '{0, 2, 3};
    int          round_serial [6];
    int          round_source [6];
    int          delivered;
    int          hits;
    int          reg_edges;
    real         start;
    real         to_pins;
    real         to_pattern;
    real         inject_at;
    logic [31:0] status;
    logic [31:0] unused;
    bit          reported;
    configure(4'hF);
    cycles(200);

    // request to port 1's pins, and RETRAIN to its pattern
    start = $realtime;
    round_serial[0] = inject(0, KIND_NONPOSTED, PORT_DIE[1]);
    while (last_accept_ns[1] < start) cycles(1);
    to_pins = last_accept_ns[1] - start;
    wait_answers(2000, "calibration request");
    @(negedge reg_clk);
    start = $realtime;
    csr_access(1'b1, RETRAIN_ADDR, 32'h2, unused, 1'b1);
    wait_training(1, "calibration RETRAIN");
    to_pattern = pattern_seen_ns[1] - start;
    $display("case_reorder_egress_discard: request at port 1's pins after %.1f cycles, pattern after RETRAIN %.1f cycles",
             to_pins / period_ns, to_pattern / period_ns);
    cycles(200);

    hits     = 0;
    reported = 1'b0;
    for (int round = 0; round < DISCARD_ROUNDS; round++) begin
      int trained;
      @(negedge reg_clk);
      start     = $realtime;
      inject_at = to_pattern - to_pins - real'(1 + 2 * round) * period_ns;
      reg_edges = inject_at < 0.0 ? int'($ceil(-inject_at / 10.0)) : 0;
      inject_at = start + 10.0 * real'(reg_edges) + inject_at;
      trained   = trainings[1];
      fork
        begin
          repeat (reg_edges) @(negedge reg_clk);
          csr_access(1'b1, RETRAIN_ADDR, 32'h2, unused, 1'b1);
        end
        begin
          while ($realtime < inject_at) cycles(1);
          for (int i = 0; i < 6; i++) begin
            round_source[i] = sources[i % 3];
            round_serial[i] = inject(round_source[i], KIND_NONPOSTED, PORT_DIE[1]);
          end
          while (trainings[1] == trained) cycles(1);
          delivered = 0;
          for (int i = 0; i < 6; i++) begin
            if (!requests[round_source[i]].exists(round_serial[i]) || requests[round_source[i]][round_serial[i]].delivered) delivered++;
          end
        end
      join
      if (delivered > 0 && delivered < 6) hits++;
      wait_training(1, $sformatf("RETRAIN %0d", round));
      wait_answers(3000, $sformatf("burst of round %0d", round));
      cycles(300);
      csr_read_value(REORDER_STATUS_ADDR, status);
      $display("case_reorder_egress_discard: round %0d, %0d of 6 requests reached far die 1 before its link went down, REORDER_STATUS %h",
               round, delivered, status);
      if (status != 32'd0 && !reported) begin
        fail($sformatf("case_reorder_egress_discard: REORDER_STATUS %h after round %0d", status, round));
        reported = 1'b1;
      end
    end
    if (hits == 0) fail("case_reorder_egress_discard: no round took port 1 down with part of the burst in its egress");

    for (int i = 0; i < 2 * REORDER_ENTRIES; i++) void'(inject(sources[i % 3], KIND_NONPOSTED, PORT_DIE[1]));
    wait_answers(3000, "requests after the trainings");
    drain();
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "REORDER_STATUS at the end");
  endtask

  // A gateway flit to far die 2 is lost three times, so it waits for a NAK
  // and two replay timers, while far die 2 streams flits into the gateway.
  // The acknowledge case splits them between the classes so that only the
  // acknowledge passes its limit.
  task automatic test_case_link_stale(bit acknowledge);
    int          waited;
    logic [31:0] stale;
    configure(4'hF);
    cycles(300);

    lose_copies[2] = 3;
    void'(inject(1, KIND_POSTED, PORT_DIE[2]));
    waited = 0;
    while (copies_lost[2] == 0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (copies_lost[2] == 0) fail("case_link_stale: the gateway's flit never reached far die 2");
    for (int i = 0; i < STALE_OFFER; i++) begin
      if (acknowledge && i % 2 == 1) begin
        stale_responses[2].push_back(stale_response(2));
      end else begin
        void'(inject(2, KIND_POSTED, PORT_DIE[3]));
      end
    end

    waited = 0;
    while (copy_held[2] && waited < 4000) begin
      cycles(1);
      waited++;
    end
    $display("case_link_stale: copy lost %0d times, delivered after %0d cycles; gateway counts led it by %0d acknowledges, %0d request and %0d response credits",
             copies_lost[2], waited, ack_lead_max[2], req_lead_max[2], rsp_lead_max[2]);
    if (copy_held[2]) fail("case_link_stale: the lost flit was never delivered");
    if (copies_lost[2] != 3) fail($sformatf("case_link_stale: the flit was lost %0d times, expected 3", copies_lost[2]));
    drain();
    csr_read_value(STALE_ADDR, stale);
    if (int'(stale) != (acknowledge ? STALE_OFFER / 2 : 0)) begin
      fail($sformatf("case_link_stale: STALE_RESPONSES reads %0d", stale));
    end
  endtask

  // ==========================================================================
  // Reorder table and local link runs
  // ==========================================================================
  localparam string REORDER_RUN_NAMES [6] = '{"lost_response", "reset_response", "requester_cleared", "local_rate",
                                              "cleared_request", "offered_bound"};

  localparam int  TICK_CYCLES       = 256;
  localparam int  QUARANTINE_TICKS  = 23;     // output link up time that ends a quarantine
  localparam int  SLOW_ANSWER       = 3000;   // latest answer that the integration rules allow
  localparam int  HOLD_LIMIT        = 6548;   // 23 ticks of up time after core_rst_n, and the path to the far die
  localparam int  STATUS_SLACK      = 8;      // register stages between an entry and REORDER_STATUS
  localparam int  RELEASE_ALLOWANCE = 600;    // grant, round trip and retire of the request after the bound
  localparam real LOCAL_RATE_MARGIN = 0.01;   // cycles per flit over 2.0

  // Hold after core_rst_n of 23 ticks, the first 1 to 256 cycles after its start
  localparam int  HOLD_SHORTEST     = (QUARANTINE_TICKS - 1) * TICK_CYCLES + 1;
  localparam int  HOLD_LONGEST      = QUARANTINE_TICKS * TICK_CYCLES;
  localparam int  LOCAL_PATH        = 4;      // grant to beat 0 on m_axis
  localparam int  PORT_PATH         = 8;      // grant to beat 0 at the RDI pins
  localparam int  FAR_TO_QUEUE      = 24;     // far-die send decision to the gateway's request queue

  // The gateway's end of a link comes up when it has both received and sent
  // a train flit with train_ack, so it is up no earlier than its acked train
  // flit could have brought the far die up, and no later than the far die's
  // first acked train flit reaches it. The first is the transmit register
  // and channel of 2, a beat and the far die's buffer read and 9 receive
  // stages (15), and one more because link_up is sampled on core_clk. The
  // second is 9 transmit stages, a slot and 2 of channel, a beat, the
  // gateway's receive path of 12 and its next train slot (27).
  localparam int  UP_LEAD           = 16;
  localparam int  UP_LAG            = 27;

  // No cycles are counted from the hold's last tick to the grant. Two are
  // allowed for registers on the way, and one because a single non-posted
  // request is granted a cycle and both holds can end at the same tick. At
  // the RDI pins a control flit already in its slot can add one slot.
  localparam int  GRANT_SLACK       = 3;
  localparam int  SLOT_SLACK        = 2;

  // A registered request that the model no longer holds has been delivered
  // and retired. Verilator creates an entry on a read of a missing key, so
  // the key is tested on its own first.
  function automatic bit request_delivered(int port, int serial);
    if (!requests[port].exists(serial)) return 1'b1;
    return requests[port][serial].delivered;
  endfunction

  task automatic wait_delivered(int port, int serial, string what);
    int waited;
    waited = 0;
    while (!request_delivered(port, serial) && waited < HOLD_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited >= HOLD_LIMIT) fail($sformatf("%s: request %0d.%0d was not delivered within %0d cycles", what, port, serial, HOLD_LIMIT));
  endtask

  // First beat of a watched request at its output, 4 being m_axis. The
  // gateway replaces the tag, so the tag is left out of the match.
  localparam logic [127:0] TAG_FIELD = 128'hFF << TAG_LSB;

  flit_t watched_flit [5];
  bit    watched [5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  real   first_beat_ns [5];
  real   queued_ns [5];
  bit    far_up_seen [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  real   far_up_ns [4];
  real   up_at_beat_ns [4];

  function automatic bit watched_beat(int out, logic valid, logic [127:0] beat);
    return watched[out] && first_beat_ns[out] < 0.0 && valid === 1'b1
           && ((beat ^ watched_flit[out][127:0]) & ~TAG_FIELD) == '0;
  endfunction

  always @(negedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (link_up[port] && !far_up_seen[port]) far_up_ns[port] = $realtime;
      far_up_seen[port] = link_up[port];
      if (watched_beat(port, rdi_valid[port], rdi_data[port])) begin
        first_beat_ns[port] = $realtime;
        up_at_beat_ns[port] = far_up_ns[port];
      end
    end
    if (watched_beat(4, m_axis_tvalid, m_axis_tdata)) first_beat_ns[4] = $realtime;
  end

  task automatic send_watched(int port, int out, logic [3:0] die, output int serial);
    serial             = inject(port, KIND_NONPOSTED, die);
    watched_flit[out]  = injected[port][$];
    first_beat_ns[out] = -1.0;
    watched[out]       = 1'b1;
    wait_registered(port, serial);
    queued_ns[out] = real'(requests[port][serial].sent_ps) / 1000.0 + real'(FAR_TO_QUEUE) * period_ns;
  endtask

  // The hold's window from the reset's end at the top (the local
  // controller) or from the far die's link up (a port), widened by the
  // uncertainty of that start and moved by the path to the pins
  task automatic check_hold_end(int out, real start_ns, int lead, int lag, int path, string what);
    int  earliest;
    int  latest;
    int  first;
    watched[out] = 1'b0;
    earliest = HOLD_SHORTEST - lead + path;
    latest   = HOLD_LONGEST + lag + path + GRANT_SLACK;
    if (first_beat_ns[out] < 0.0) begin
      fail($sformatf("%s: the request held after core_rst_n never reached the pins", what));
      return;
    end
    if (start_ns < core_release_ns) begin
      fail($sformatf("%s: no link up after core_rst_n ahead of the request", what));
      return;
    end
    if (queued_ns[out] > start_ns + real'(HOLD_SHORTEST - lead) * period_ns) begin
      fail($sformatf("%s: request queued %.0f cycles after the hold's start, too late to wait through it",
                     what, (queued_ns[out] - start_ns) / period_ns));
    end
    first = int'((first_beat_ns[out] - start_ns) / period_ns);
    $display("%s: first beat %0d cycles after the hold's start, window %0d to %0d", what, first, earliest, latest);
    if (first < earliest || first > latest) begin
      fail($sformatf("%s: first beat %0d cycles after the hold's start, expected %0d to %0d", what, first, earliest, latest));
    end
  endtask

  // The local controller takes 16 non-posted requests and never answers, so
  // every entry times out and is quarantined. Each read of REORDER_STATUS is
  // timed from its start to its end, so that the quarantine's first start and
  // last start are bounded without knowing the entries' tick phases.
  task automatic test_lost_response();
    int          serials [REORDER_ENTRIES];
    int          posted;
    logic [31:0] status;
    real         read_start;
    real         start;
    real         last_empty_ns;
    real         all_held_ns;
    real         earliest_end;
    real         latest_end;
    real         released_ns;
    bit          answered;
    bit          forwarded;
    bit          early_reported;
    bit          late_reported;
    configure(4'd1);
    local_answering = 1'b0;
    for (int i = 0; i < REORDER_ENTRIES; i++) serials[i] = inject(i % 4, KIND_NONPOSTED, LOCAL_DIE);
    for (int i = 0; i < REORDER_ENTRIES; i++) begin
      wait_registered(i % 4, serials[i]);
      allow_status(i % 4, serials[i], STATUS_TIMEOUT_BIT, 1'b1);
    end

    // every entry timed out and quarantined
    start         = $realtime;
    last_empty_ns = start;
    do begin
      read_start = $realtime;
      csr_read_value(REORDER_STATUS_ADDR, status);
      if (status[15:8] == 8'd0) last_empty_ns = read_start;
    end while (status[15:8] != 8'(REORDER_ENTRIES) && $realtime < start + real'(2 * HOLD_LIMIT) * period_ns);
    all_held_ns = $realtime;
    if (status[15:8] != 8'(REORDER_ENTRIES)) begin
      fail($sformatf("lost_response: REORDER_STATUS reads %h, expected all %0d entries quarantined", status, REORDER_ENTRIES));
      return;
    end
    wait_answers(1000, "lost_response: timed-out requests");
    counter_expect(TIMEOUTS_ADDR, REORDER_ENTRIES, REORDER_ENTRIES, "TIMEOUTS");
    csr_expect(REORDER_STATUS_ADDR, {16'd0, 8'(REORDER_ENTRIES), 8'd0}, "REORDER_STATUS after the timeouts");

    // a non-posted and a posted request from port 0 behind the full table
    answer_delay[2] = 1;
    void'(inject(0, KIND_NONPOSTED, PORT_DIE[2]));
    posted = inject(0, KIND_POSTED, PORT_DIE[3]);
    earliest_end   = last_empty_ns + real'((QUARANTINE_TICKS - 1) * TICK_CYCLES - STATUS_SLACK) * period_ns;
    latest_end     = all_held_ns + real'(QUARANTINE_TICKS * TICK_CYCLES + STATUS_SLACK) * period_ns;
    released_ns    = -1.0;
    early_reported = 1'b0;
    late_reported  = 1'b0;
    do begin
      read_start = $realtime;
      csr_read_value(REORDER_STATUS_ADDR, status);
      if ($realtime < earliest_end && status[15:8] != 8'(REORDER_ENTRIES) && !early_reported) begin
        fail($sformatf("lost_response: REORDER_STATUS %h %.0f cycles after the first timeout could have started, quarantine ended early",
                       status, ($realtime - last_empty_ns) / period_ns));
        early_reported = 1'b1;
      end
      if (read_start > latest_end && status[15:8] != 8'd0 && !late_reported) begin
        fail($sformatf("lost_response: REORDER_STATUS %h %.0f cycles after every entry was quarantined, expected none quarantined",
                       status, (read_start - all_held_ns) / period_ns));
        late_reported = 1'b1;
      end
      if (status[15:8] == 8'd0 && released_ns < 0.0) released_ns = read_start;
      answered  = answer_pending[0].size() == 0 && injected[0].size() == 0;
      forwarded = injected[0].size() == 0 && request_delivered(0, posted);
    end while (!(answered && forwarded && status[15:8] == 8'd0)
               && $realtime < latest_end + real'(RELEASE_ALLOWANCE) * period_ns);
    if (released_ns >= 0.0) begin
      $display("lost_response: no entry quarantined %.0f cycles after all were, %.0f after none was",
               (released_ns - all_held_ns) / period_ns, (released_ns - last_empty_ns) / period_ns);
    end
    if (!answered) fail("lost_response: port 0's non-posted request got no response after the quarantine bound");
    if (!forwarded) fail("lost_response: port 0's posted request was not forwarded after the quarantine bound");

    counter_expect(TIMEOUTS_ADDR, REORDER_ENTRIES, REORDER_ENTRIES, "TIMEOUTS");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    local_answering = 1'b1;
    if (answered && forwarded) drain();
  endtask

  // Far die 1 holds the answer of a request granted before core_rst_n while
  // a newer request from far die 0, with the same tag, waits after the reset.
  // The old answer must be dropped and counted, and the new request
  // completed by its own answer. That request and one from far die 2 to the
  // local controller time the hold after core_rst_n.
  task automatic test_reset_response();
    int old_request;
    int new_request;
    int local_request;
    configure(4'hF);
    answer_delay[1] = SLOW_ANSWER;
    next_tag[0]     = 8'h01;
    old_request = inject(0, KIND_NONPOSTED, PORT_DIE[1]);
    wait_registered(0, old_request);
    wait_delivered(0, old_request, "reset_response");
    if (requests[0].exists(old_request)) begin
      $display("reset_response: request 0.%0d reached port 1 with tag %h", old_request, requests[0][old_request].gateway_tag);
    end
    cycles(200);

    // core_rst_n with far die 1 still holding the answer
    gateway_reset();
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(30);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;

    // local controller as soon as its route is written
    write_route(LOCAL_DIE, standard_route(LOCAL_DIE));
    send_watched(2, 4, LOCAL_DIE, local_request);
    configure(4'hF);
    wait_links("reset_response: core_rst_n");
    for (int port = 0; port < 4; port++) trainings_before[port] = trainings[port];

    // The far dies mark their ports down again 64 cycles after training,
    // which would make the next request's response optional.
    cycles(100);
    if (barred_serial[0].size() != 1) begin
      fail($sformatf("reset_response: bench holds %0d barred responses for port 0 after the reset, expected 1", barred_serial[0].size()));
    end

    next_tag[0] = 8'h01;
    send_watched(0, 1, PORT_DIE[1], new_request);
    wait_delivered(0, new_request, "reset_response");
    if (requests[0].exists(new_request)) begin
      $display("reset_response: request 0.%0d reached port 1 with tag %h", new_request, requests[0][new_request].gateway_tag);
    end
    wait_answers(SLOW_ANSWER + 500, "reset_response: request sent after core_rst_n");
    check_hold_end(4, core_release_ns + real'(SYNC_STAGES) * period_ns, 0, 0, LOCAL_PATH,
                   "reset_response: local controller");
    check_hold_end(1, up_at_beat_ns[1], UP_LEAD, UP_LAG + SLOT_SLACK, PORT_PATH, "reset_response: port 1");
    counter_expect(STALE_ADDR, 1, 1, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
  endtask

  // Far die 0 is reset after sending a non-posted request that far die 2
  // answers late, and reuses the tag for its next request. The old answer
  // must be discarded and counted, and the new request answered.
  task automatic test_requester_cleared();
    int old_request;
    int new_request;
    int clears;
    configure(4'hF);
    answer_delay[2] = SLOW_ANSWER;
    next_tag[0]     = 8'h00;
    old_request = inject(0, KIND_NONPOSTED, PORT_DIE[2]);
    wait_registered(0, old_request);
    wait_delivered(0, old_request, "requester_cleared");
    cycles(300);

    clears        = state_clears[0];
    lose_state[0] = 1'b1;
    wait_training(0, "requester_cleared: far die 0 losing its state");
    if (state_clears[0] != clears + 1) fail("requester_cleared: port 0 did not clear its link state");
    if (barred_serial[0].size() != 1) begin
      fail($sformatf("requester_cleared: bench holds %0d barred responses for port 0, expected 1", barred_serial[0].size()));
    end

    // past far die 0's second down mark, as in reset_response
    cycles(100);

    next_tag[0] = 8'h00;
    new_request = inject(0, KIND_NONPOSTED, PORT_DIE[3]);
    wait_answers(SLOW_ANSWER + 1000, "requester_cleared: request sent after the cleared training");
    counter_expect(LINK_DOWN_ADDR, 1, 1, "LINK_DOWN_DROPS");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
  endtask

  // Far die 2 streams posted requests into m_axis while far die 0 streams
  // into port 2, both at full rate with m_axis_tready held at 1. The window
  // holds about 3,000 flits of each stream, so the margin passes a single
  // stall of up to 30 cycles but not a steady loss of one slot in 100 flits.
  task automatic test_local_rate();
    real rates [4];
    string names [4] = '{"port 2 into m_axis", "port 2 at its pins", "port 0 at its pins", "port 0 out of port 2"};
    configure(4'hF);
    configure_traffic(2, -1, 0, LOCAL_DIE, 4'd0);
    configure_traffic(0, -1, 0, PORT_DIE[2], 4'd0);
    measure(1500, 6000);
    rates[0] = spacing(local_first, local_last, local_count);
    rates[1] = spacing(tx_first[2], tx_last[2], tx_count[2]);
    rates[2] = spacing(tx_first[0], tx_last[0], tx_count[0]);
    rates[3] = spacing(rx_first[2], rx_last[2], rx_count[2]);
    $display("local_rate: %0d flits into m_axis, %0d from far die 2, %0d from far die 0, %0d to far die 2",
             local_count, tx_count[2], tx_count[0], rx_count[2]);
    foreach (rates[i]) begin
      $display("local_rate: %s at %.4f cycles a flit", names[i], rates[i]);
      if (rates[i] > 2.0 + LOCAL_RATE_MARGIN) begin
        fail($sformatf("local_rate: %s at %.4f cycles a flit, above %.2f", names[i], rates[i], 2.0 + LOCAL_RATE_MARGIN));
      end
    end
    drain();
    check_quiet_counters();
  endtask

  // ==========================================================================
  // cleared_request: requests queued through their requester's clearing
  // ==========================================================================
  localparam int  TABLE_HOLD        = 2000;   // far die 2's answer delay that keeps the table full
  localparam int  QUEUE_LIMIT       = 1000;   // cycles for a request to be acknowledged
  localparam int  CLEAR_LEAD        = 150;    // first guess of lose_state to release, cycles
  localparam int  CLEAR_MARGIN      = 2;      // grant offsets beyond the span, either side
  localparam int  CLEAR_ROUNDS      = 2 * (UP_LEAD + UP_LAG + 2 * CLEAR_MARGIN + 1);

  // Far dies 1 and 3, or far die 1 alone, take every reorder entry with
  // requests to far die 2, whose answers wait.
  task automatic fill_table(bit both, string what);
    int waited;
    for (int i = 0; i < REORDER_ENTRIES; i++) void'(inject((both && i % 2 == 1) ? 3 : 1, KIND_NONPOSTED, PORT_DIE[2]));
    waited = 0;
    while (answers_waiting[2] < REORDER_ENTRIES && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    csr_expect(REORDER_STATUS_ADDR, 32'(REORDER_ENTRIES), $sformatf("%s: REORDER_STATUS with the table full", what));
  endtask

  // A request that the gateway has acknowledged and holds in port 0's queue
  task automatic send_queued(logic [1:0] kind, logic [3:0] die, string what, output int serial);
    int waited;
    serial = inject(0, kind, die);
    wait_registered(0, serial);
    waited = 0;
    while (unacked_count[0] > 0 && waited < QUEUE_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (unacked_count[0] > 0 || request_delivered(0, serial)) begin
      fail($sformatf("%s: request 0.%0d is not held in port 0's request queue", what, serial));
    end
  endtask

  task automatic clear_requester(string what);
    int clears;
    clears        = state_clears[0];
    lose_state[0] = 1'b1;
    wait_training(0, what);
    if (state_clears[0] != clears + 1) fail($sformatf("%s: port 0 did not clear its link state", what));
  endtask

  function automatic bit is_barred(int port, int serial);
    foreach (barred_serial[port][i]) begin
      if (barred_serial[port][i] == serial) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Responses with one tag that reached far die 0 since a count was taken
  function automatic void expect_tag_once(logic [7:0] tag, int earlier, string what);
    $display("%s: responses with tag %h at far die 0 after its cleared training: %0d",
             what, tag, tag_responses[0][tag] - earlier);
    if (tag_responses[0][tag] - earlier != 1) begin
      fail($sformatf("%s: far die 0 received %0d responses with tag %h after its cleared training, expected 1",
                     what, tag_responses[0][tag] - earlier, tag));
    end
  endfunction

  task automatic test_cleared_request();
    int          first;
    int          queued [4];
    int          earlier [2];
    int          serial;
    int          lead;
    int          offset;
    int          offsets [$];
    int          earliest;
    int          latest;
    int          widest;
    int          gap;
    logic [31:0] drops;
    configure(4'hF);
    answer_delay[3] = 1;

    // one request queued through the clearing, and the next with its tag
    answer_delay[2] = TABLE_HOLD;
    fill_table(1'b1, "cleared_request");
    next_tag[0] = 8'h00;
    send_queued(KIND_NONPOSTED, PORT_DIE[3], "cleared_request", first);
    cycles(200);
    clear_requester("cleared_request: far die 0 losing its state");
    if (!is_barred(0, first)) fail("cleared_request: bench does not bar the queued request's response");
    earlier[0] = tag_responses[0][0];

    // past far die 0's second down mark, as in requester_cleared
    cycles(100);
    next_tag[0] = 8'h00;
    void'(inject(0, KIND_NONPOSTED, PORT_DIE[3]));
    void'(inject(0, KIND_NONPOSTED, LOCAL_DIE));
    void'(inject(0, KIND_NONPOSTED, PORT_DIE[1]));
    wait_answers(TABLE_HOLD + 1000, "cleared_request: requests after the cleared training");
    cycles(200);
    expect_tag_once(8'h00, earlier[0], "cleared_request");
    counter_expect(LINK_DOWN_ADDR, 1, 1, "LINK_DOWN_DROPS");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");
    answer_delay[2] = 40;

    // Posted and non-posted requests queued together. The posted ones are
    // still forwarded, and only the non-posted ones lose their responses.
    hold_answers[2] = 1'b1;
    fill_table(1'b1, "cleared_request, mixed queue");
    next_tag[0] = 8'h00;
    send_queued(KIND_NONPOSTED, PORT_DIE[3], "cleared_request, mixed queue", queued[0]);
    send_queued(KIND_POSTED, PORT_DIE[3], "cleared_request, mixed queue", queued[1]);
    send_queued(KIND_NONPOSTED, LOCAL_DIE, "cleared_request, mixed queue", queued[2]);
    send_queued(KIND_POSTED, LOCAL_DIE, "cleared_request, mixed queue", queued[3]);
    clear_requester("cleared_request: far die 0 losing its state with a mixed queue");
    earlier[0] = tag_responses[0][0];
    earlier[1] = tag_responses[0][1];
    cycles(100);
    next_tag[0] = 8'h00;
    void'(inject(0, KIND_NONPOSTED, LOCAL_DIE));
    void'(inject(0, KIND_NONPOSTED, PORT_DIE[3]));
    hold_answers[2] = 1'b0;
    wait_answers(DRAIN_LIMIT, "cleared_request: mixed queue");
    cycles(200);
    if (!request_delivered(0, queued[1]) || !request_delivered(0, queued[3])) begin
      fail("cleared_request: a posted request queued through the clearing was not forwarded");
    end
    expect_tag_once(8'h00, earlier[0], "cleared_request, mixed queue");
    expect_tag_once(8'h01, earlier[1], "cleared_request, mixed queue");
    counter_expect(LINK_DOWN_ADDR, 3, 3, "LINK_DOWN_DROPS after the mixed queue");

    // The grant of the queued request moves across the clearing. Far die 1
    // alone fills the table, so that the request has port 3 to itself, and
    // its first beat there times the grant to within a flit slot. The
    // gateway's end comes up UP_LEAD cycles before to UP_LAG cycles after
    // far die 0's end. A first round finds the release that grants at far
    // die 0's link up, and the release then steps one cycle a round across
    // that span. Far die 2's answers leave in slots of two cycles, so each
    // release is used twice, the second time with the training started a
    // cycle later, which moves the grant by one cycle against the clearing.
    lead = CLEAR_LEAD;
    for (int round = 0; round <= CLEAR_ROUNDS; round++) begin
      real start;
      if (round == 1) lead += -UP_LEAD - CLEAR_MARGIN - offset;
      if (round > 1 && round % 2 == 1) lead++;
      hold_answers[2] = 1'b1;
      fill_table(1'b0, "cleared_request, grant sweep");
      next_tag[0] = 8'h00;
      send_queued(KIND_NONPOSTED, PORT_DIE[3], "cleared_request, grant sweep", serial);
      watched_flit[3]  = requests[0][serial].flit;
      first_beat_ns[3] = -1.0;
      watched[3]       = 1'b1;

      if (round > 0 && round % 2 == 0) cycles(1);
      start         = $realtime;
      lose_state[0] = 1'b1;
      while ($realtime < start + real'(lead) * period_ns) cycles(1);
      hold_answers[2] = 1'b0;
      wait_training(0, $sformatf("cleared_request: far die 0 losing its state, round %0d", round));
      wait_answers(DRAIN_LIMIT, $sformatf("cleared_request: grant sweep, round %0d", round));
      cycles(50);
      watched[3] = 1'b0;
      if (first_beat_ns[3] < 0.0) begin
        fail($sformatf("cleared_request: queued request of round %0d never reached port 3", round));
        break;
      end
      offset = int'($floor((first_beat_ns[3] - far_up_ns[0]) / period_ns + 0.5)) - PORT_PATH;
      if (round > 0) offsets.push_back(offset);
    end

    // every flit slot of the span granted at least once
    earliest = 0;
    latest   = -1;
    foreach (offsets[i]) begin
      if (i == 0 || offsets[i] < earliest) earliest = offsets[i];
      if (i == 0 || offsets[i] > latest) latest = offsets[i];
    end
    widest = 0;
    gap    = 0;
    for (int i = earliest; i <= latest; i++) begin
      gap = (i inside {offsets}) ? 0 : gap + 1;
      if (gap > widest) widest = gap;
    end
    $display("cleared_request: %0d rounds granted the queued request %0d to %0d cycles from far die 0's link up, at most %0d in a row missed",
             offsets.size(), earliest, latest, widest);
    if (earliest > -UP_LEAD || latest < UP_LAG || widest > 1) begin
      fail($sformatf("cleared_request: the grants span %0d to %0d cycles with %0d in a row missed, expected %0d to %0d at one a slot",
                     earliest, latest, widest, -UP_LEAD, UP_LAG));
    end
    csr_read_value(LINK_DOWN_ADDR, drops);
    $display("cleared_request: LINK_DOWN_DROPS reads %0d, 3 before the sweep and %0d rounds", drops, CLEAR_ROUNDS + 1);
    counter_expect(LINK_DOWN_ADDR, 4 + CLEAR_ROUNDS, 4 + CLEAR_ROUNDS, "LINK_DOWN_DROPS after the grant sweep");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "TIMEOUTS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    drain();
  endtask

  // ==========================================================================
  // offered_bound: answers inside the responder limit after waits in the gateway
  // ==========================================================================
  localparam int  OFFER_GAP         = 60;     // P's offer to A's injection
  localparam int  READY_HELD        = 6648;   // m_axis_tready 0 after A's timeout, past 23 ticks
  localparam int  LOCAL_LATENCY     = 60;
  localparam int  RELEASE_LATEST    = 2400;   // A's answer at the latest, cycles after A's offer
  localparam int  REQUESTS_EACH     = 100;
  localparam int  LOST_COPIES       = 7;      // one short of the replays in a row that retrain
  localparam int  FAR_HOLD          = 2900;   // far die's answer delay from taking the request
  localparam int  ANSWER_SETTLE     = 600;    // last lost copy to the end of the stream

  // P waits on m_axis and A behind it, so A times out long before it is
  // offered. The local controller then holds A's answer until it has taken
  // a newer request with A's tag, or until RELEASE_LATEST, which keeps the
  // answer within the responder limit counted from A's offer.
  task automatic test_offered_bound();
    int  held;
    int  waited;
    int  answer_cycles;
    real offer_ns;
    configure(4'd1);

    // P offered on m_axis and held there, A granted behind it
    local_ready_rate = 0;
    void'(inject(0, KIND_POSTED, LOCAL_DIE));
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < QUEUE_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1) fail("offered_bound: the posted request was never offered on m_axis");
    cycles(OFFER_GAP);
    held = inject(0, KIND_NONPOSTED, LOCAL_DIE);
    wait_registered(0, held);
    allow_status(0, held, STATUS_TIMEOUT_BIT, 1'b1);
    wait_answers(DRAIN_LIMIT, "offered_bound: request behind the held m_axis");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0100, "offered_bound: REORDER_STATUS after the timeout");
    cycles(READY_HELD);
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0100, "offered_bound: REORDER_STATUS with A still held ahead of m_axis");

    // A offered, then every far die at full rate to the local controller
    csr_write_value(CONTROL_ADDR, {24'd0, 4'd0, LOCAL_DIE});
    local_in_order    = 1'b1;
    local_delay_min   = LOCAL_LATENCY;
    local_delay_max   = LOCAL_LATENCY;
    local_hold_source = 0;
    local_hold_serial = held;
    watched_flit[4]   = requests[0][held].flit;
    first_beat_ns[4]  = -1.0;
    watched[4]        = 1'b1;
    local_ready_rate  = 100;
    for (int port = 0; port < 4; port++) configure_traffic(port, REQUESTS_EACH, 1, LOCAL_DIE, LOCAL_DIE);
    waited = 0;
    while (first_beat_ns[4] < 0.0 && waited < QUEUE_LIMIT) begin
      cycles(1);
      waited++;
    end
    watched[4] = 1'b0;
    if (first_beat_ns[4] < 0.0) begin
      fail("offered_bound: A was never offered on m_axis");
      local_release = 1'b1;
      drain();
      return;
    end
    offer_ns = first_beat_ns[4];

    while (local_watch_count == 0 && $realtime < offer_ns + real'(RELEASE_LATEST) * period_ns) cycles(1);
    local_release = 1'b1;
    waited = 0;
    while (local_holding && waited < QUEUE_LIMIT) begin
      cycles(1);
      waited++;
    end
    answer_cycles = int'((local_held_offer_ns - offer_ns) / period_ns);
    $display("offered_bound: A's answer (tag %h) offered %0d cycles after A, newer requests with that tag taken by then: %0d",
             local_watch_tag, answer_cycles, local_watch_count);
    if (local_holding || answer_cycles > ANSWER_LIMIT) begin
      fail($sformatf("offered_bound: bench offered A's answer %0d cycles after A, beyond the responder limit", answer_cycles));
    end
    waited = 0;
    while (generate_left[0] + generate_left[1] + generate_left[2] + generate_left[3] > 0 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    drain();
    local_watching = 1'b0;
    counter_expect(STALE_ADDR, 1, 1, "STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 1, 1, "TIMEOUTS");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "offered_bound: REORDER_STATUS after the local controller's late answer");

    // Far dies 1 and 3 in turn, because each partition keeps a separate
    // done count. Far die 0 carries the stream, so it has no part.
    offered_far_part(1, 2);
    offered_far_part(3, 3);
  endtask

  // The same on a far die, whose request is lost on the way out and whose
  // answer is lost on the way back, each by LOST_COPIES copies that the
  // replays bring again while the link stays up. The responder limit
  // counts from the copy of A that the far die took. Far die 0 streams
  // requests to the local controller, whose tags show when A's index comes
  // round. Two generations before A's tag would come again, far die 0
  // turns its stream to A's far die, so that the request that could take
  // A's tag waits on A's port for an answer queued behind A's.
  task automatic offered_far_part(int target, int late_answers);
    int  held;
    int  waited;
    int  answer_cycles;
    int  answer_wait;
    bit  switched;
    real arrival_ns;
    configure(4'd1);
    lose_copies[target]        = LOST_COPIES;
    lose_answer_copies[target] = LOST_COPIES;
    send_held(0, target, FAR_HOLD, held);
    wait_answers(DRAIN_LIMIT, $sformatf("offered_bound: request lost on its way to far die %0d", target));
    csr_write_value(CONTROL_ADDR, {24'd0, 4'd0, LOCAL_DIE});
    configure_traffic(0, -1, 1, LOCAL_DIE, LOCAL_DIE);
    waited = 0;
    while (hold_source[target] >= 0 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (hold_source[target] >= 0) fail($sformatf("offered_bound: far die %0d never took A", target));
    arrival_ns = last_accept_ns[target];
    local_watch_tag   = hold_tag[target] - 8'(2 * REORDER_ENTRIES);
    local_watch_count = 0;
    local_watching    = 1'b1;
    switched          = 1'b0;
    answer_wait       = 0;
    waited            = 0;
    while ((lose_answer_copies[target] > 0 || answer_wait < ANSWER_SETTLE) && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
      if (lose_answer_copies[target] == 0) answer_wait++;
      if (local_watch_count > 0 && !switched) begin
        nonposted_die[0] = PORT_DIE[target];
        switched         = 1'b1;
        $display("offered_bound: tag %h taken on m_axis %0d cycles after far die %0d took A (tag %h), far die 0 turns to far die %0d",
                 local_watch_tag, waited, target, hold_tag[target], target);
      end
    end
    local_watching = 1'b0;
    answer_cycles = int'((answer_copy_ns[target] - arrival_ns) / period_ns);
    $display("offered_bound: far die %0d's answer to A at its pins %0d cycles after A, lost %0d times",
             target, answer_cycles, LOST_COPIES);
    if (lose_answer_copies[target] > 0 || answer_copy_ns[target] < arrival_ns || answer_cycles > ANSWER_LIMIT) begin
      fail($sformatf("offered_bound: bench sent far die %0d's answer %0d cycles after A, beyond the responder limit",
                     target, answer_cycles));
    end
    drain();
    counter_expect(STALE_ADDR, late_answers, late_answers, $sformatf("STALE_RESPONSES after far die %0d's late answer", target));
    counter_expect(TIMEOUTS_ADDR, late_answers, late_answers, "TIMEOUTS");
    counter_expect(port_register(CRC_ERRORS_ADDR, target), LOST_COPIES, LOST_COPIES, $sformatf("CRC_ERRORS[%0d]", target));
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, "offered_bound: REORDER_STATUS at the end");
    if (trainings[target] != trainings_before[target]) fail($sformatf("offered_bound: port %0d retrained while its flits were lost", target));
  endtask

  // ==========================================================================
  // replayed_answer: answers lost whole through the far die's replay timer
  // ==========================================================================
  localparam string REPLAYED_RUN_NAMES [1] = '{"replayed_answer"};

  localparam int  WHOLE_LOSSES      = 7;      // first send and six timer replays, one short of a training
  localparam int  FEWER_LOSSES      = 5;      // first send and four timer replays
  localparam int  ANSWER_LEAD       = 40;     // release of the old answer, up cycles ahead of the responder limit
  localparam int  NEWER_ANSWER      = 1500;   // answer delay of the newer request, past the old answer's arrival
  localparam int  LATE_HOLD         = 2965;   // far die 3's answer delay from taking A
  localparam int  LOCAL_QUICK       = 6;      // local controller latency while the table cycles
  localparam int  STREAM_LEAD       = 4;      // requests waiting in far die 0 ahead of its link
  localparam int  NEWER_LIMIT       = 4000;   // intact old answer to the newer request's own answer
  localparam int  PHASE_STEP        = 64;     // timer phase between the quarantine rounds
  localparam int  QUARANTINE_ROUNDS = 4;
  localparam int  TAG_RETURN        = REORDER_ENTRIES * (REORDER_ENTRIES - 1);   // allocations from an index's next tag back to its old one
  localparam int  WAIT_EPOCHS       = 8;      // epoch ends that a noted flit may stay unacknowledged
  localparam int  LIMIT_SLACK       = 8;      // noting, training start and RDI registers, either side
  localparam int  AFTER_TRAINING_LOSSES = 6;  // exchange replay and five timer replays, one short of a training

  // The intact copy of A's answer follows the last lost one by a timer
  // replay of 256 cycles and reaches the response check about 30 cycles
  // later. The read samples the status some 15 cycles after it starts.
  localparam int  STATUS_READ_DELAY = 150;

  // link-up cycles of each far die, for the responder limit across a reset
  int far_up_cycles [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (link_up[port]) far_up_cycles[port]++;
    end
  end

  // A response still missing has been reported, and must not be taken as
  // lost or reordered by the next round.
  function automatic void forget_answers(int port);
    foreach (answer_pending[port][i]) begin
      request_t entry;
      entry = requests[port][answer_pending[port][i]];
      entry.answer_optional = 1'b1;
      requests[port][answer_pending[port][i]] = entry;
    end
  endfunction

  task automatic replayed_core_reset(string what, bit case_routes = 1'b0);
    gateway_reset();
    for (int die = 0; die < 16; die++) route[die] = 4'd0;
    for (int port = 0; port < 4; port++) expect_state_lost[port] = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(30);
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
    if (case_routes) begin
      write_case_routes();
    end else begin
      configure(4'hF);
    end
    wait_links(what);
    for (int port = 0; port < 4; port++) trainings_before[port] = trainings[port];
  endtask

  // R1 from far die 0 reaches far die 1, which keeps its answer through
  // core_rst_n and sends it just inside the responder limit, counting its
  // link-up time on both sides of the reset. Every lost copy vanishes whole,
  // so the gateway sends no NAK and port 1 stays quiet through the replays.
  // R2 carries R1's tag, and is the first grant after the reset as R1 was
  // after the last one, so it takes R1's gateway tag.
  task automatic replayed_reset_round(int losses, string what);
    int          old_request;
    int          new_request;
    int          waited;
    int          up_at_arrival;
    int          up_at_release;
    int          answer_cycles;
    int          naks_before;
    int          replays_before;
    logic [7:0]  old_tag;
    logic [7:0]  new_tag;
    logic [31:0] stale_before;
    real         arrival_ns;
    real         up_ns;
    real         release_ns;
    real         new_at_pins_ns;

    // R1 held by far die 1
    csr_read_value(STALE_ADDR, stale_before);
    hold_answers[1] = 1'b1;
    answer_delay[1] = NEWER_ANSWER;
    next_tag[0]     = 8'h01;
    old_request = inject(0, KIND_NONPOSTED, PORT_DIE[1]);
    wait_registered(0, old_request);
    wait_delivered(0, old_request, what);
    arrival_ns    = last_accept_ns[1];
    up_at_arrival = far_up_cycles[1] - int'(($realtime - arrival_ns) / period_ns);
    old_tag       = requests[0][old_request].gateway_tag;

    // core_rst_n 200 cycles after R1's arrival
    while ($realtime < arrival_ns + 200.0 * period_ns) cycles(1);
    replayed_core_reset(what);
    up_ns = far_up_ns[1];
    cycles(100);
    if (!is_barred(0, old_request)) fail($sformatf("%s: bench does not bar R1's answer at port 0", what));

    // R2 waits for the hold
    next_tag[0] = 8'h01;
    new_request = inject(0, KIND_NONPOSTED, PORT_DIE[1]);
    wait_registered(0, new_request);

    // R1's answer just inside the limit
    lose_answer_copies[1] = losses;
    lose_answer_whole[1]  = 1'b1;
    while (far_up_cycles[1] - up_at_arrival < ANSWER_LIMIT - ANSWER_LEAD) cycles(1);
    up_at_release   = far_up_cycles[1];
    release_ns      = $realtime;
    naks_before     = naks_received[1];
    replays_before  = timer_replays[1];
    hold_answers[1] = 1'b0;

    new_at_pins_ns = -1.0;
    new_tag        = 8'd0;
    waited = 0;
    while (answer_kept_ns[1] < release_ns && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
      if (new_at_pins_ns < 0.0 && requests[0].exists(new_request) && requests[0][new_request].delivered) begin
        new_at_pins_ns = $realtime;
        new_tag        = requests[0][new_request].gateway_tag;
      end
    end
    if (answer_kept_ns[1] < release_ns) begin
      fail($sformatf("%s: R1's answer never reached the gateway intact", what));
      return;
    end

    answer_cycles = up_at_release - up_at_arrival + int'((answer_copy_ns[1] - release_ns) / period_ns);
    $display("%s: R1 (gateway tag %h) reached far die 1 %0d cycles before its link came up again after core_rst_n",
             what, old_tag, int'((up_ns - arrival_ns) / period_ns));
    $display("%s: R1's answer at far die 1's pins after %0d link-up cycles, lost whole %0d times, intact %0d cycles after link up",
             what, answer_cycles, losses, int'((answer_kept_ns[1] - up_ns) / period_ns));
    if (new_at_pins_ns >= 0.0) begin
      $display("%s: R2 (gateway tag %h) reached far die 1 %0d cycles after link up",
               what, new_tag, int'((new_at_pins_ns - up_ns) / period_ns));
    end else begin
      $display("%s: R2 still held when R1's answer arrived", what);
    end
    if (answer_cycles > ANSWER_LIMIT) begin
      fail($sformatf("%s: bench sent R1's answer after %0d link-up cycles, beyond the responder limit", what, answer_cycles));
    end
    if (timer_replays[1] - replays_before != losses || naks_received[1] != naks_before) begin
      fail($sformatf("%s: far die 1 made %0d timer replays and got %0d NAKs, expected %0d and none",
                     what, timer_replays[1] - replays_before, naks_received[1] - naks_before, losses));
    end

    // R2 completed by its own answer
    wait_answers(NEWER_LIMIT, $sformatf("%s: R2", what));
    forget_answers(0);
    lose_answer_whole[1] = 1'b0;
    answer_delay[1]      = 40;
    counter_expect(STALE_ADDR, int'(stale_before) + 1, int'(stale_before) + 1, $sformatf("%s: STALE_RESPONSES", what));
    counter_expect(port_register(CRC_ERRORS_ADDR, 1), 0, 0, $sformatf("%s: CRC_ERRORS[1]", what));
    counter_expect(TIMEOUTS_ADDR, 0, 0, $sformatf("%s: TIMEOUTS", what));
    counter_expect(LINK_DOWN_ADDR, 0, 0, $sformatf("%s: LINK_DOWN_DROPS", what));
    if (trainings[1] != trainings_before[1]) fail($sformatf("%s: port 1 retrained while R1's answer was lost", what));
  endtask

  // A times out while its request is lost on the way to far die 3, so that
  // its quarantine counts from its arrival there. Far die 3 answers just
  // inside the responder limit, and the answer is lost whole. Far die 0
  // alone then sends non-posted requests to the local controller and far
  // dies 1 and 2, so the table allocates them in far die 0's order. Once
  // A's index is given out again, the request fifteen passes of the tail
  // later takes A's tag, and that one goes to far die 3.
  //
  // One source gets a non-posted grant every fourth cycle at most, so the
  // table takes about 960 cycles to bring a tag back. That fits between the
  // two bounds only when the first tick after A's arrival comes early, so
  // each round starts A at another phase of the 256-cycle timer.
  task automatic replayed_quarantine(int losses, int phase, string what);
    logic [3:0]  targets [4] = '{LOCAL_DIE, PORT_DIE[1], LOCAL_DIE, PORT_DIE[2]};
    int          held;
    int          next_target;
    int          reissued;
    int          newer;
    int          waited;
    int          answer_cycles;
    int          naks_before;
    logic [7:0]  old_tag;
    logic [31:0] stale_before;
    logic [31:0] timeouts_before;
    flit_t       held_flit;
    real         arrival_ns;
    real         reissued_ns;
    real         newer_ns;

    csr_read_value(STALE_ADDR, stale_before);
    csr_read_value(TIMEOUTS_ADDR, timeouts_before);
    configure(4'd1);
    answer_delay[1] = 0;
    answer_delay[2] = 0;
    answer_delay[3] = NEWER_ANSWER;
    local_delay_min = LOCAL_QUICK;
    local_delay_max = LOCAL_QUICK;
    lose_copies[3]        = LOST_COPIES;
    lose_answer_copies[3] = losses;
    lose_answer_whole[3]  = 1'b1;

    // A timed out and quarantined
    while (int'(($realtime - core_release_ns) / period_ns) % TICK_CYCLES != phase) cycles(1);
    send_held(0, 3, LATE_HOLD, held);
    held_flit = requests[0][held].flit;
    wait_answers(DRAIN_LIMIT, $sformatf("%s: A lost on its way to far die 3", what));
    csr_write_value(CONTROL_ADDR, {24'd0, 4'd0, LOCAL_DIE});
    barred_serial[0].push_back(held);
    barred_payload[0].push_back(answer_payload(payload_of(held_flit)));
    barred_reason[0].push_back("after its request timed out");

    // far die 0 cycles the table
    next_target = 0;
    arrival_ns  = -1.0;
    reissued    = -1;
    newer       = -1;
    waited      = 0;
    while ((newer < 0 || next_serial[0] <= newer) && waited < DRAIN_LIMIT) begin
      while (injected[0].size() < STREAM_LEAD && (newer < 0 || next_serial[0] <= newer)) begin
        if (next_serial[0] == newer) begin
          void'(inject(0, KIND_NONPOSTED, PORT_DIE[3]));
        end else begin
          void'(inject(0, KIND_NONPOSTED, targets[next_target]));
          next_target = (next_target + 1) % $size(targets);
        end
      end
      cycles(1);
      waited++;
      if (arrival_ns < 0.0 && hold_source[3] < 0) begin
        arrival_ns  = last_accept_ns[3];
        old_tag     = hold_tag[3];
        naks_before = naks_received[3];
      end
      if (arrival_ns >= 0.0 && reissued < 0) begin
        foreach (requests[0][serial]) begin
          if (serial > held && requests[0][serial].delivered
              && requests[0][serial].gateway_tag == 8'(old_tag + REORDER_ENTRIES)) begin
            reissued    = serial;
            reissued_ns = $realtime;
            newer       = serial + TAG_RETURN;
          end
        end
      end
    end
    if (newer < 0 || next_serial[0] <= newer) begin
      fail($sformatf("%s: A's index was not given out again within %0d cycles", what, DRAIN_LIMIT));
      return;
    end

    // A's answer, and the newer request at far die 3
    newer_ns = -1.0;
    waited   = 0;
    while ((answer_kept_ns[3] < arrival_ns || newer_ns < 0.0) && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
      if (newer_ns < 0.0 && requests[0].exists(newer) && requests[0][newer].delivered) begin
        newer_ns = $realtime;
        if (requests[0][newer].gateway_tag != old_tag) begin
          fail($sformatf("%s: request 0.%0d took tag %h, expected A's tag %h",
                         what, newer, requests[0][newer].gateway_tag, old_tag));
        end
      end
    end
    if (answer_kept_ns[3] < arrival_ns) begin
      fail($sformatf("%s: A's answer never reached the gateway intact", what));
      return;
    end
    answer_cycles = int'((answer_copy_ns[3] - arrival_ns) / period_ns);
    $display("%s: A (gateway tag %h) reached far die 3, and its index was given out again %0d cycles later",
             what, old_tag, int'((reissued_ns - arrival_ns) / period_ns));
    $display("%s: A's answer at far die 3's pins %0d cycles after A, lost whole %0d times, intact %0d cycles after A",
             what, answer_cycles, losses, int'((answer_kept_ns[3] - arrival_ns) / period_ns));
    if (newer_ns >= 0.0) begin
      $display("%s: request 0.%0d with A's tag reached far die 3 %0d cycles after A",
               what, newer, int'((newer_ns - arrival_ns) / period_ns));
    end
    if (answer_cycles > ANSWER_LIMIT) begin
      fail($sformatf("%s: bench sent A's answer %0d cycles after A, beyond the responder limit", what, answer_cycles));
    end
    if (naks_received[3] != naks_before) fail($sformatf("%s: the gateway sent far die 3 a NAK while A's answer was lost", what));

    // the newer request completed by its own answer
    wait_answers(NEWER_LIMIT, $sformatf("%s: request with A's tag", what));
    forget_answers(0);
    cycles(200);
    lose_answer_whole[3] = 1'b0;
    for (int port = 0; port < 4; port++) answer_delay[port] = 40;
    local_delay_min = 6;
    local_delay_max = 40;
    counter_expect(STALE_ADDR, int'(stale_before) + 1, int'(stale_before) + 1, $sformatf("%s: STALE_RESPONSES", what));
    counter_expect(TIMEOUTS_ADDR, int'(timeouts_before) + 1, int'(timeouts_before) + 1, $sformatf("%s: TIMEOUTS", what));
    counter_expect(port_register(CRC_ERRORS_ADDR, 3), 0, 0, $sformatf("%s: CRC_ERRORS[3]", what));
    counter_expect(LINK_DOWN_ADDR, 0, 0, $sformatf("%s: LINK_DOWN_DROPS", what));
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, $sformatf("%s: REORDER_STATUS at the end", what));
    if (trainings[3] != trainings_before[3]) fail($sformatf("%s: port 3 retrained while its flits were lost", what));
  endtask

  // Far die 3 loses the posted request ahead of A seven times and then A.
  // The posted request's acknowledge restarts the gateway's count of
  // replays in a row, so port 3 must train on A's wait limit, eight to nine
  // epochs after A's first send. Far die 3 then loses A whole six more
  // times, each loss one timer replay, so A reaches it long after its
  // timeout and after the training. A's answer, lost whole seven times,
  // comes back after the bound would have ended had it counted from either,
  // so A must still be quarantined.
  task automatic replayed_slow_request(string what);
    int          held;
    int          waited;
    int          answer_cycles;
    int          limit_cycles;
    int          lost_before;
    int          lost_at_training;
    int          naks_before;
    int          trainings_start;
    int          wait_start;
    logic [31:0] status;
    logic [31:0] stale_before;
    logic [31:0] timeouts_before;
    logic [31:0] retrains_start;
    real         timeout_ns;
    real         arrival_ns;

    csr_read_value(STALE_ADDR, stale_before);
    csr_read_value(TIMEOUTS_ADDR, timeouts_before);
    csr_read_value(port_register(RETRAINS_ADDR, 3), retrains_start);
    configure(4'd1);
    lost_before           = copies_lost[3];
    naks_before           = naks_received[3];
    trainings_start       = trainings[3];
    wait_start            = wait_trainings[3];
    lose_copies[3]        = LOST_COPIES;
    lose_next_copies[3]   = LOST_COPIES;
    lose_answer_copies[3] = WHOLE_LOSSES;
    lose_answer_whole[3]  = 1'b1;

    // posted request and A lost in turn
    void'(inject(0, KIND_POSTED, PORT_DIE[3]));
    send_held(0, 3, LATE_HOLD, held);
    watched_flit[3]  = requests[0][held].flit;
    first_beat_ns[3] = -1.0;
    watched[3]       = 1'b1;
    wait_answers(DRAIN_LIMIT, $sformatf("%s: A behind the lost posted request", what));
    timeout_ns = $realtime;

    // port 3 trains on A's wait limit
    waited = 0;
    while (trainings[3] == trainings_start && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    lose_copies[3]       = AFTER_TRAINING_LOSSES;
    lose_next_copies[3]  = 0;
    lose_copies_whole[3] = 1'b1;
    lost_at_training     = copies_lost[3];
    watched[3]           = 1'b0;
    if (trainings[3] == trainings_start || first_beat_ns[3] < 0.0) begin
      fail($sformatf("%s: port 3 did not train while A was lost", what));
      return;
    end
    limit_cycles = int'((pattern_seen_ns[3] - first_beat_ns[3]) / period_ns);
    $display("%s: port 3 trained %0d cycles after A's first beat at its pins, flits lost %0d",
             what, limit_cycles, lost_at_training - lost_before);
    if (limit_cycles < WAIT_EPOCHS * TICK_CYCLES - LIMIT_SLACK || limit_cycles > (WAIT_EPOCHS + 1) * TICK_CYCLES + LIMIT_SLACK) begin
      fail($sformatf("%s: port 3 trained %0d cycles after A's first beat, expected A's wait limit, %0d to %0d",
                     what, limit_cycles, WAIT_EPOCHS * TICK_CYCLES - LIMIT_SLACK, (WAIT_EPOCHS + 1) * TICK_CYCLES + LIMIT_SLACK));
    end
    if (wait_trainings[3] != wait_start) fail($sformatf("%s: far die 3 started the training, not the gateway", what));
    if (lost_at_training - lost_before <= LOST_COPIES) fail($sformatf("%s: A was not lost ahead of the training", what));

    // A lost whole after the training
    waited = 0;
    while (hold_source[3] >= 0 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    lose_copies_whole[3] = 1'b0;
    if (hold_source[3] >= 0) begin
      fail($sformatf("%s: far die 3 never took A", what));
      return;
    end
    arrival_ns = last_accept_ns[3];
    $display("%s: A reached far die 3 %0d cycles after its timeout and %0d after port 3 came up again, lost whole %0d times",
             what, int'((arrival_ns - timeout_ns) / period_ns), int'((arrival_ns - far_up_ns[3]) / period_ns),
             copies_lost[3] - lost_at_training);
    if (copies_lost[3] - lost_at_training != AFTER_TRAINING_LOSSES) begin
      fail($sformatf("%s: far die 3 lost %0d copies of A after the training, expected %0d",
                     what, copies_lost[3] - lost_at_training, AFTER_TRAINING_LOSSES));
    end

    // A still quarantined just ahead of its answer's intact copy
    waited = 0;
    while (lose_answer_copies[3] > 0 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    cycles(STATUS_READ_DELAY);
    csr_read_value(REORDER_STATUS_ADDR, status);
    $display("%s: REORDER_STATUS %h before the intact copy of A's answer, %0d cycles after A", what, status,
             int'(($realtime - arrival_ns) / period_ns));
    if (answer_kept_ns[3] >= arrival_ns) fail($sformatf("%s: bench read REORDER_STATUS after A's answer got through", what));
    if (status[15:8] != 8'd1) begin
      fail($sformatf("%s: REORDER_STATUS reads %h ahead of A's answer, expected A still quarantined", what, status));
    end

    waited = 0;
    while (answer_kept_ns[3] < arrival_ns && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (answer_kept_ns[3] < arrival_ns) begin
      fail($sformatf("%s: A's answer never reached the gateway intact", what));
      return;
    end
    answer_cycles = int'((answer_copy_ns[3] - arrival_ns) / period_ns);
    $display("%s: A's answer at far die 3's pins %0d cycles after A, lost whole %0d times, intact %0d cycles after A",
             what, answer_cycles, WHOLE_LOSSES, int'((answer_kept_ns[3] - arrival_ns) / period_ns));
    if (answer_cycles > ANSWER_LIMIT) begin
      fail($sformatf("%s: bench sent A's answer %0d cycles after A, beyond the responder limit", what, answer_cycles));
    end
    if (naks_received[3] != naks_before) fail($sformatf("%s: the gateway sent far die 3 a NAK while A's answer was lost", what));

    // late answer dropped
    cycles(200);
    lose_answer_whole[3] = 1'b0;
    counter_expect(STALE_ADDR, int'(stale_before) + 1, int'(stale_before) + 1, $sformatf("%s: STALE_RESPONSES", what));
    counter_expect(TIMEOUTS_ADDR, int'(timeouts_before) + 1, int'(timeouts_before) + 1, $sformatf("%s: TIMEOUTS", what));
    counter_expect(LINK_DOWN_ADDR, 0, 0, $sformatf("%s: LINK_DOWN_DROPS", what));
    counter_expect(port_register(RETRAINS_ADDR, 3), int'(retrains_start) + 1, int'(retrains_start) + 1,
                   $sformatf("%s: RETRAINS[3]", what));
    csr_expect(REORDER_STATUS_ADDR, 32'h0000_0000, $sformatf("%s: REORDER_STATUS at the end", what));
    if (trainings[3] != trainings_start + 1) begin
      fail($sformatf("%s: port 3 trained %0d times while its flits were lost, expected once", what, trainings[3] - trainings_start));
    end
    trainings_before[3] = trainings[3];
  endtask

  // The first grant after each core_rst_n takes tag 0x10, so the second
  // round starts from a reset of its own.
  task automatic test_replayed_answer();
    configure(4'hF);
    replayed_reset_round(WHOLE_LOSSES, "replayed_answer: hold, seven copies lost");
    replayed_core_reset("replayed_answer: core_rst_n between the rounds");
    cycles(TICK_BOUND);
    replayed_reset_round(FEWER_LOSSES, "replayed_answer: hold, five copies lost");
    for (int round = 0; round < QUARANTINE_ROUNDS; round++) begin
      replayed_quarantine(WHOLE_LOSSES, round * PHASE_STEP, $sformatf("replayed_answer: quarantine, round %0d", round));
    end
    replayed_slow_request("replayed_answer: quarantine after a slow request");
  endtask

  // ==========================================================================
  // NAKs that nothing answers, and an answer lost past the hold
  // ==========================================================================
  localparam string CASE_RUN_NAMES [3] = '{"nak_during_hold", "nak_during_quarantine", "answer_past_hold"};

  localparam int  HOLD_REQUESTS     = 30;     // six more than far die 0's request credits
  localparam int  NAK_LIMIT         = 600;    // bad update flit to the gateway's NAK at the far die
  localparam int  CREDIT_SETTLE     = 100;    // far die 0's last request to its credit stall
  localparam logic [7:0] CASE_TAG   = 8'h03;
  localparam int  POSTED_LOSSES     = 7;      // first send and six timer replays
  localparam int  ANSWER_LOSSES     = 13;     // first send and twelve replays, up to R2's grant without the wait limit
  localparam int  POSTED_UP         = 2731;   // far die 1's link-up cycles from R1's arrival to the posted requests
  localparam int  ANSWER_UP         = 2739;   // and to the answer's release, about 2,750 at its pins
  localparam int  TRAINING_WATCH    = 3300;   // answer's release to the wait limit's training, past nine epochs

  // A far die that starts training sends its pattern to a gateway end that
  // is still up, which frames its first eight beats as flits with a bad CRC.
  localparam int  PATTERN_FLITS     = 4;

  // Far die 0 sends 30 requests for port 0 itself inside the hold after
  // core_rst_n. Port 0's request queue takes 24 of them and far die 0 keeps
  // six for want of credit. A bad update flit then draws a NAK that far
  // die 0 can answer only with a new flit, which needs a credit that only a
  // grant after the hold returns. The hold must end on ticks of link up.
  task automatic test_nak_during_hold();
    int serials [HOLD_REQUESTS];
    int waited;
    int naks_before;
    int replays_before;
    write_case_routes();
    for (int i = 0; i < HOLD_REQUESTS; i++) serials[i] = inject(0, KIND_NONPOSTED, CASE_PORT_DIE[0]);
    watched_flit[0]  = injected[0][0];
    first_beat_ns[0] = -1.0;
    watched[0]       = 1'b1;
    wait_registered(0, serials[0]);
    queued_ns[0] = real'(requests[0][serials[0]].sent_ps) / 1000.0 + real'(FAR_TO_QUEUE) * period_ns;

    // 24 requests queued and acknowledged, six kept
    wait_registered(0, serials[QUEUE_DEPTH - 1]);
    waited = 0;
    while (unacked_count[0] > 0 && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    cycles(CREDIT_SETTLE);
    $display("nak_during_hold: %0d requests queued at port 0 %0d cycles after core_rst_n, far die 0 keeps %0d",
             QUEUE_DEPTH, int'(($realtime - core_release_ns) / period_ns), HOLD_REQUESTS - QUEUE_DEPTH);
    if (unacked_count[0] != 0 || credit_left_req[0] != 0 || requests[0].exists(serials[QUEUE_DEPTH])) begin
      fail($sformatf("nak_during_hold: far die 0 has %0d flits unacknowledged and %0d request credits, expected none of either",
                     unacked_count[0], credit_left_req[0]));
    end

    // bad update flit, and a NAK that starts no replay
    naks_before    = naks_received[0];
    replays_before = replays_started[0];
    bad_flits[0]   = 1;
    waited = 0;
    while (naks_received[0] == naks_before && waited < NAK_LIMIT) begin
      cycles(1);
      waited++;
    end
    $display("nak_during_hold: NAK at far die 0 %0d cycles after core_rst_n", int'(($realtime - core_release_ns) / period_ns));
    if (naks_received[0] == naks_before) fail("nak_during_hold: the gateway sent no NAK for the bad update flit");
    if (replays_started[0] != replays_before) fail("nak_during_hold: far die 0 replayed on the NAK with nothing unacknowledged");
    counter_expect(port_register(CRC_ERRORS_ADDR, 0), 1, 1, "nak_during_hold: CRC_ERRORS[0]");

    // the hold ends and all 30 are answered
    wait_answers(HOLD_LIMIT, "nak_during_hold: requests held after core_rst_n");
    check_hold_end(0, up_at_beat_ns[0], UP_LEAD, UP_LAG + SLOT_SLACK, PORT_PATH, "nak_during_hold: port 0");
    if (naks_received[0] != naks_before + 1) begin
      fail($sformatf("nak_during_hold: far die 0 got %0d NAKs, expected 1", naks_received[0] - naks_before));
    end
    counter_expect(STALE_ADDR, 0, 0, "nak_during_hold: STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "nak_during_hold: TIMEOUTS");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "nak_during_hold: LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "nak_during_hold: UNROUTABLE");
    for (int port = 0; port < 4; port++) begin
      if (trainings[port] != trainings_before[port]) fail($sformatf("nak_during_hold: port %0d retrained", port));
    end
  endtask

  // Far die 0's controller never answers, so sixteen requests for port 0
  // from far dies 1 to 3 time out and fill the table with quarantines.
  // Far die 0 has nothing to send, so the NAK for its bad update flit stays
  // outstanding for good. The quarantines must still end at their bound,
  // neither earlier nor later, and let far die 1's requests through.
  task automatic test_nak_during_quarantine();
    int          serials [REORDER_ENTRIES];
    int          senders [REORDER_ENTRIES];
    int          posted;
    int          waited;
    int          naks_before;
    int          replays_before;
    int          sent_before;
    logic [31:0] status;
    real         read_start;
    real         start;
    real         last_empty_ns;
    real         all_held_ns;
    real         nak_ns;
    real         earliest_end;
    real         latest_end;
    real         released_ns;
    bit          answered;
    bit          forwarded;
    bit          early_reported;
    bit          late_reported;
    write_case_routes();
    csr_write_value(CONTROL_ADDR, {24'd0, 4'd1, LOCAL_DIE});
    die_id       = LOCAL_DIE;
    answering[0] = 1'b0;

    // sixteen requests timed out and quarantined
    for (int i = 0; i < REORDER_ENTRIES; i++) begin
      senders[i] = 1 + i % 3;
      serials[i] = inject(senders[i], KIND_NONPOSTED, CASE_PORT_DIE[0]);
    end
    for (int i = 0; i < REORDER_ENTRIES; i++) begin
      wait_registered(senders[i], serials[i]);
      allow_status(senders[i], serials[i], STATUS_TIMEOUT_BIT, 1'b1);
    end
    start         = $realtime;
    last_empty_ns = start;
    do begin
      read_start = $realtime;
      csr_read_value(REORDER_STATUS_ADDR, status);
      if (status[15:8] == 8'd0) last_empty_ns = read_start;
    end while (status[15:8] != 8'(REORDER_ENTRIES) && $realtime < start + real'(2 * HOLD_LIMIT) * period_ns);
    all_held_ns = $realtime;
    wait_answers(1000, "nak_during_quarantine: timed-out requests");
    counter_expect(TIMEOUTS_ADDR, REORDER_ENTRIES, REORDER_ENTRIES, "nak_during_quarantine: TIMEOUTS");
    csr_expect(REORDER_STATUS_ADDR, {16'd0, 8'(REORDER_ENTRIES), 8'd0}, "nak_during_quarantine: REORDER_STATUS after the timeouts");

    // bad update flit, and a NAK that starts no replay
    naks_before    = naks_received[0];
    replays_before = replays_started[0];
    sent_before    = flits_sent[0];
    bad_flits[0]   = 1;
    waited = 0;
    while (naks_received[0] == naks_before && waited < NAK_LIMIT) begin
      cycles(1);
      waited++;
    end
    nak_ns = $realtime;
    if (naks_received[0] == naks_before) fail("nak_during_quarantine: the gateway sent no NAK for the bad update flit");
    if (replays_started[0] != replays_before) fail("nak_during_quarantine: far die 0 replayed on the NAK with nothing unacknowledged");
    counter_expect(port_register(CRC_ERRORS_ADDR, 0), 1, 1, "nak_during_quarantine: CRC_ERRORS[0]");

    // a non-posted request to port 2 and a posted one to port 3 behind it
    answer_delay[2] = 0;
    void'(inject(1, KIND_NONPOSTED, CASE_PORT_DIE[2]));
    posted = inject(1, KIND_POSTED, CASE_PORT_DIE[3]);
    earliest_end   = last_empty_ns + real'((QUARANTINE_TICKS - 1) * TICK_CYCLES - STATUS_SLACK) * period_ns;
    latest_end     = all_held_ns + real'(QUARANTINE_TICKS * TICK_CYCLES + STATUS_SLACK) * period_ns;
    released_ns    = -1.0;
    early_reported = 1'b0;
    late_reported  = 1'b0;
    do begin
      read_start = $realtime;
      csr_read_value(REORDER_STATUS_ADDR, status);
      if ($realtime < earliest_end && status[15:8] != 8'(REORDER_ENTRIES) && !early_reported) begin
        fail($sformatf("nak_during_quarantine: REORDER_STATUS %h %.0f cycles after the first timeout could have started, quarantine ended early",
                       status, ($realtime - last_empty_ns) / period_ns));
        early_reported = 1'b1;
      end
      if (read_start > latest_end && status[15:8] != 8'd0 && !late_reported) begin
        fail($sformatf("nak_during_quarantine: REORDER_STATUS %h %.0f cycles after every entry was quarantined, expected none quarantined",
                       status, (read_start - all_held_ns) / period_ns));
        late_reported = 1'b1;
      end
      if (status[15:8] == 8'd0 && released_ns < 0.0) released_ns = read_start;
      answered  = answer_pending[1].size() == 0 && injected[1].size() == 0;
      forwarded = injected[1].size() == 0 && request_delivered(1, posted);
    end while (!(answered && forwarded && status[15:8] == 8'd0)
               && $realtime < latest_end + real'(RELEASE_ALLOWANCE) * period_ns);
    if (released_ns >= 0.0) begin
      $display("nak_during_quarantine: no entry quarantined %.0f cycles after all were, %.0f after the NAK",
               (released_ns - all_held_ns) / period_ns, (released_ns - nak_ns) / period_ns);
    end
    if (!answered) fail("nak_during_quarantine: far die 1's non-posted request got no response after the quarantine bound");
    if (!forwarded) fail("nak_during_quarantine: far die 1's posted request was not forwarded after the quarantine bound");
    if (flits_sent[0] != sent_before || naks_received[0] != naks_before + 1) begin
      fail("nak_during_quarantine: far die 0 answered the NAK or got another one");
    end

    counter_expect(TIMEOUTS_ADDR, REORDER_ENTRIES, REORDER_ENTRIES, "nak_during_quarantine: TIMEOUTS");
    counter_expect(STALE_ADDR, 0, 0, "nak_during_quarantine: STALE_RESPONSES");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "nak_during_quarantine: LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "nak_during_quarantine: UNROUTABLE");
    answering[0]    = 1'b1;
    answer_delay[2] = 40;
    if (answered && forwarded) drain();
  endtask

  // ==========================================================================
  // Quarantines on each output
  // ==========================================================================
  localparam string QUARANTINE_RUN_NAMES [1] = '{"quarantine_outputs"};

  // Each far-die output in turn: its far die's controller never answers, so
  // sixteen non-posted requests for that output from the other three far
  // dies time out and fill the table with quarantines, which must end at
  // their bound, neither earlier nor later. The table tells that a request
  // has left from its own output's done count (specification, section 6.4).
  // Posted requests first raise the output's flit count QUARANTINE_LEAD
  // above every other output's, and the local controller takes nothing in
  // the run, so an entry that read another output's count or the local one
  // would find its request still inside the gateway and stay quarantined
  // past the bound.
  localparam int QUARANTINE_LEAD = 24;    // flits of the tested output above any other's, over the 6 timeouts a requester gets

  task automatic quarantine_round(int out);
    int          serials [REORDER_ENTRIES];
    int          senders [REORDER_ENTRIES];
    int          most;
    int          raise;
    int          posted;
    int          waited;
    logic [31:0] status;
    logic [31:0] timeouts_before;
    real         read_start;
    real         start;
    real         last_empty_ns;
    real         all_held_ns;
    real         earliest_end;
    real         latest_end;
    real         released_ns;
    bit          early_reported;
    bit          late_reported;
    string       what;
    what = $sformatf("quarantine_outputs: port %0d", out);
    csr_read_value(TIMEOUTS_ADDR, timeouts_before);

    // the output's flit count QUARANTINE_LEAD above every other output's
    most = 0;
    for (int port = 0; port < 4; port++) begin
      if (port != out && flits_received[port] > most) most = flits_received[port];
    end
    raise  = most + QUARANTINE_LEAD - flits_received[out];
    posted = -1;
    for (int i = 0; i < raise; i++) posted = inject((out + 1 + i % 3) % 4, KIND_POSTED, CASE_PORT_DIE[out]);
    if (posted >= 0) wait_delivered((out + 1 + (raise - 1) % 3) % 4, posted, $sformatf("%s: raising the flit count", what));
    waited = 0;
    while (flits_received[out] < most + QUARANTINE_LEAD && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    cycles(100);
    for (int port = 0; port < 4; port++) begin
      if (port != out && flits_received[out] < flits_received[port] + QUARANTINE_LEAD) begin
        fail($sformatf("%s: %0d flits sent to it against %0d to port %0d, expected %0d more", what,
                       flits_received[out], flits_received[port], port, QUARANTINE_LEAD));
      end
    end

    // sixteen requests timed out and quarantined
    answering[out] = 1'b0;
    for (int i = 0; i < REORDER_ENTRIES; i++) begin
      senders[i] = (out + 1 + i % 3) % 4;
      serials[i] = inject(senders[i], KIND_NONPOSTED, CASE_PORT_DIE[out]);
    end
    for (int i = 0; i < REORDER_ENTRIES; i++) begin
      wait_registered(senders[i], serials[i]);
      allow_status(senders[i], serials[i], STATUS_TIMEOUT_BIT, 1'b1);
    end
    start         = $realtime;
    last_empty_ns = start;
    do begin
      read_start = $realtime;
      csr_read_value(REORDER_STATUS_ADDR, status);
      if (status[15:8] == 8'd0) last_empty_ns = read_start;
    end while (status[15:8] != 8'(REORDER_ENTRIES) && $realtime < start + real'(2 * HOLD_LIMIT) * period_ns);
    all_held_ns = $realtime;
    if (status[15:8] != 8'(REORDER_ENTRIES)) begin
      fail($sformatf("%s: REORDER_STATUS reads %h, expected all %0d entries quarantined", what, status, REORDER_ENTRIES));
      answering[out] = 1'b1;
      return;
    end
    wait_answers(1000, $sformatf("%s: timed-out requests", what));
    counter_expect(TIMEOUTS_ADDR, int'(timeouts_before) + REORDER_ENTRIES, int'(timeouts_before) + REORDER_ENTRIES,
                   $sformatf("%s: TIMEOUTS", what));

    // the quarantines end at their bound
    earliest_end   = last_empty_ns + real'((QUARANTINE_TICKS - 1) * TICK_CYCLES - STATUS_SLACK) * period_ns;
    latest_end     = all_held_ns + real'(QUARANTINE_TICKS * TICK_CYCLES + STATUS_SLACK) * period_ns;
    released_ns    = -1.0;
    early_reported = 1'b0;
    late_reported  = 1'b0;
    do begin
      read_start = $realtime;
      csr_read_value(REORDER_STATUS_ADDR, status);
      if ($realtime < earliest_end && status[15:8] != 8'(REORDER_ENTRIES) && !early_reported) begin
        fail($sformatf("%s: REORDER_STATUS %h %.0f cycles after the first timeout could have started, quarantine ended early",
                       what, status, ($realtime - last_empty_ns) / period_ns));
        early_reported = 1'b1;
      end
      if (read_start > latest_end && status[15:8] != 8'd0 && !late_reported) begin
        fail($sformatf("%s: REORDER_STATUS %h %.0f cycles after every entry was quarantined, expected none quarantined",
                       what, status, (read_start - all_held_ns) / period_ns));
        late_reported = 1'b1;
      end
      if (status[15:8] == 8'd0 && released_ns < 0.0) released_ns = read_start;
    end while (status[15:8] != 8'd0 && $realtime < latest_end + real'(RELEASE_ALLOWANCE) * period_ns);
    if (released_ns >= 0.0) begin
      $display("%s: %0d flits sent to it, no entry quarantined %.0f cycles after all were", what,
               flits_received[out], (released_ns - all_held_ns) / period_ns);
    end
    answering[out] = 1'b1;
  endtask

  task automatic test_quarantine_outputs();
    write_case_routes();
    csr_write_value(CONTROL_ADDR, {24'd0, 4'd1, LOCAL_DIE});
    die_id = LOCAL_DIE;
    for (int out = 0; out < 4; out++) quarantine_round(out);
    if (local_requests != 0) fail($sformatf("quarantine_outputs: the local controller took %0d requests, expected none", local_requests));
    counter_expect(TIMEOUTS_ADDR, 4 * REORDER_ENTRIES, 4 * REORDER_ENTRIES, "quarantine_outputs: TIMEOUTS");
    counter_expect(STALE_ADDR, 0, 0, "quarantine_outputs: STALE_RESPONSES");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "quarantine_outputs: LINK_DOWN_DROPS");
    counter_expect(UNROUTABLE_ADDR, 0, 0, "quarantine_outputs: UNROUTABLE");
    for (int port = 0; port < 4; port++) begin
      if (trainings[port] != trainings_before[port]) fail($sformatf("quarantine_outputs: port %0d retrained", port));
    end
    drain();
  endtask

  // R1 from far die 0 reaches far die 1, which holds its answer through
  // core_rst_n. R2 then waits for the hold with R1's tag. Far die 1 sends
  // two posted requests to die 5 and the answer, all lost whole. The first
  // posted request gets through at its eighth copy, and its acknowledge
  // restarts far die 1's count of replays in a row, so only the wait limit
  // bounds the answer's wait. Port 1 goes down for the training that the
  // limit starts, so R2 completes at its grant with status link down, and
  // the answer arrives in the restarted hold and must be dropped as stale.
  //
  // The copies still to be lost after the training arrive with a bad CRC.
  // The gateway's NAK is then outstanding for some 800 cycles of the hold,
  // which must still end 23 ticks after the link came up, as R3 shows.
  task automatic test_answer_past_hold();
    int          old_request;
    int          new_request;
    int          third_request;
    int          posted [2];
    int          waited;
    int          up_at_arrival;
    int          up_at_release;
    int          answer_cycles;
    int          naks_before;
    int          replays_before;
    int          trainings_start;
    int          wait_start;
    int          spoiled_before;
    int          spoiled;
    logic [7:0]  old_tag;
    real         arrival_ns;
    real         up_ns;
    real         release_ns;
    real         trained_ns;
    real         third_at_pins_ns;

    // R1 held by far die 1
    write_case_routes();
    hold_answers[1] = 1'b1;
    next_tag[0]     = CASE_TAG;
    old_request = inject(0, KIND_NONPOSTED, CASE_PORT_DIE[1]);
    wait_registered(0, old_request);
    wait_delivered(0, old_request, "answer_past_hold");
    arrival_ns    = last_accept_ns[1];
    up_at_arrival = far_up_cycles[1] - int'(($realtime - arrival_ns) / period_ns);
    old_tag       = requests[0][old_request].gateway_tag;

    // core_rst_n 200 cycles after R1's arrival
    while ($realtime < arrival_ns + 200.0 * period_ns) cycles(1);
    replayed_core_reset("answer_past_hold: core_rst_n", 1'b1);
    up_ns = far_up_ns[1];
    $display("answer_past_hold: R1 (gateway tag %h) reached far die 1 %0d link-up cycles before its link went down",
             old_tag, far_up_cycles[1] - up_at_arrival - int'(($realtime - up_ns) / period_ns));
    cycles(100);
    if (!is_barred(0, old_request)) fail("answer_past_hold: bench does not bar R1's answer at port 0");

    // R2 waits for the hold
    next_tag[0] = CASE_TAG;
    new_request = inject(0, KIND_NONPOSTED, CASE_PORT_DIE[1]);
    wait_registered(0, new_request);

    // two posted requests and R1's answer, all lost whole
    lose_sent_copies[1].push_back(POSTED_LOSSES);
    lose_sent_copies[1].push_back(ANSWER_LOSSES);
    lose_sent_whole[1]    = 1'b1;
    lose_answer_copies[1] = ANSWER_LOSSES;
    lose_answer_whole[1]  = 1'b1;
    naks_before     = naks_received[1];
    replays_before  = timer_replays[1];
    trainings_start = trainings[1];
    wait_start      = wait_trainings[1];
    while (far_up_cycles[1] - up_at_arrival < POSTED_UP) cycles(1);
    posted[0] = inject(1, KIND_POSTED, CASE_LOCAL_DIE[1]);
    posted[1] = inject(1, KIND_POSTED, CASE_LOCAL_DIE[1]);
    while (far_up_cycles[1] - up_at_arrival < ANSWER_UP) cycles(1);
    up_at_release   = far_up_cycles[1];
    release_ns      = $realtime;
    hold_answers[1] = 1'b0;

    // far die 1 trains on the wait limit, and R2 completes with link down
    waited = 0;
    while (trainings[1] == trainings_start && waited < TRAINING_WATCH) begin
      cycles(1);
      waited++;
    end
    allow_status(0, new_request, STATUS_LINK_DOWN_BIT, 1'b1);
    lose_sent_whole[1]   = 1'b0;
    lose_answer_whole[1] = 1'b0;
    spoiled_before       = corrupted_sent[1];
    trained_ns           = $realtime;
    $display("answer_past_hold: far die 1 trained %0d cycles after link up, after %0d timer replays and %0d NAKs",
             int'((trained_ns - up_ns) / period_ns), timer_replays[1] - replays_before, naks_received[1] - naks_before);
    if (trainings[1] == trainings_start) fail("answer_past_hold: far die 1 did not train while R1's answer was lost");
    if (wait_trainings[1] != wait_start + 1) fail("answer_past_hold: far die 1's training was not started by its wait limit");
    if (naks_received[1] != naks_before) fail("answer_past_hold: the gateway sent a NAK while the copies were lost whole");
    if (!request_delivered(1, posted[0]) || request_delivered(1, posted[1])) begin
      fail("answer_past_hold: the first posted request did not get through ahead of the training, or the second did");
    end

    waited = 0;
    while (!link_up[1] && waited < LINK_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (!requests[0].exists(new_request) || !requests[0][new_request].answered || requests[0][new_request].delivered) begin
      fail("answer_past_hold: R2 did not complete with link down while port 1 trained");
    end

    // R3 waits for the restarted hold, past the far die's second down mark
    cycles(100);
    next_tag[0] = CASE_TAG;
    send_watched(0, 1, CASE_PORT_DIE[1], third_request);

    // R1's answer intact inside the hold, then R3
    third_at_pins_ns = -1.0;
    waited = 0;
    while ((answer_kept_ns[1] < release_ns || third_at_pins_ns < 0.0) && waited < 2 * HOLD_LIMIT) begin
      cycles(1);
      waited++;
      if (third_at_pins_ns < 0.0 && request_delivered(0, third_request)) third_at_pins_ns = $realtime;
    end
    if (answer_kept_ns[1] < release_ns) begin
      fail("answer_past_hold: R1's answer never reached the gateway intact");
      return;
    end
    answer_cycles = up_at_release - up_at_arrival + int'((answer_copy_ns[1] - release_ns) / period_ns);
    $display("answer_past_hold: R1's answer at far die 1's pins after %0d link-up cycles, intact %0d cycles after the training",
             answer_cycles, int'((answer_kept_ns[1] - trained_ns) / period_ns));
    if (answer_cycles > ANSWER_LIMIT) begin
      fail($sformatf("answer_past_hold: bench sent R1's answer after %0d link-up cycles, beyond the responder limit", answer_cycles));
    end
    if (third_at_pins_ns >= 0.0 && third_at_pins_ns < answer_kept_ns[1]) fail("answer_past_hold: R3 reached far die 1 ahead of R1's answer");
    if (naks_received[1] == naks_before) fail("answer_past_hold: the copies with a bad CRC drew no NAK");
    check_hold_end(1, up_at_beat_ns[1], UP_LEAD, UP_LAG + SLOT_SLACK, PORT_PATH, "answer_past_hold: port 1 after the training");

    // R3 completed by its own answer, R1's answer dropped
    wait_answers(NEWER_LIMIT, "answer_past_hold: R3");
    spoiled = corrupted_sent[1] - spoiled_before;
    counter_expect(STALE_ADDR, 1, 1, "answer_past_hold: STALE_RESPONSES");
    counter_expect(TIMEOUTS_ADDR, 0, 0, "answer_past_hold: TIMEOUTS");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "answer_past_hold: LINK_DOWN_DROPS");
    counter_expect(port_register(CRC_ERRORS_ADDR, 1), spoiled, spoiled + PATTERN_FLITS, "answer_past_hold: CRC_ERRORS[1]");
    if (trainings[1] != trainings_start + 1) begin
      fail($sformatf("answer_past_hold: far die 1 trained %0d times, expected once", trainings[1] - trainings_start));
    end
  endtask

  // ==========================================================================
  // Cleared training with a full egress FIFO
  // ==========================================================================
  localparam string EGRESS_RUN_NAMES [1] = '{"full_egress_flush"};

  localparam int  BATCH_FLITS   = ACK_WINDOW + EGRESS_DEPTH;
  localparam int  BATCH_ROUNDS  = 2;
  localparam int  FIFO_SETTLE   = 100;    // grant loop behind the window's last flit
  localparam int  FLUSH_WATCH   = 600;    // link up after the cleared training

  // Far die 1 loses every copy of a batch's first flit, so port 1 stops at
  // 64 unacknowledged flits with the last six of the batch in its egress
  // FIFO. Far die 1 gets a deeper queue so that its credits do not bind
  // first. Each batch moves the FIFO's pointers on by four slots (70 modulo
  // 6), so the two rounds start their drops at different slots.
  task automatic test_full_egress_flush();
    int    batch [BATCH_FLITS];
    int    waited;
    int    arrived;
    int    from_zero;
    string what;
    configure(4'hF);
    cycles(200);

    for (int round = 0; round < BATCH_ROUNDS; round++) begin
      what = $sformatf("full_egress_flush: round %0d", round);
      from_zero = delivered_from[1][0];

      // batch behind a lost flit
      unacked_peak[1] = 0;
      lose_copies[1]  = REPLAY_RUN;
      for (int i = 0; i < BATCH_FLITS; i++) batch[i] = inject(0, KIND_POSTED, PORT_DIE[1]);
      wait_registered(0, batch[BATCH_FLITS - 1]);
      waited = 0;
      while (unacked_peak[1] < ACK_WINDOW && waited < DRAIN_LIMIT) begin
        cycles(1);
        waited++;
      end
      cycles(FIFO_SETTLE);
      $display("%s: %0d flits unacknowledged toward far die 1, first flit lost %0d times",
               what, unacked_peak[1], copies_lost[1]);
      if (unacked_peak[1] != ACK_WINDOW || delivered_from[1][0] != from_zero || !copy_held[1]) begin
        fail($sformatf("%s: port 1 did not stop at %0d unacknowledged flits with the batch's first flit lost",
                       what, ACK_WINDOW));
      end

      // far die 1 loses its state
      flushed_before_ns[1] = $realtime;
      lose_state[1]        = 1'b1;
      waited = 0;
      while (link_up[1] && waited < LINK_LIMIT) begin
        cycles(1);
        waited++;
      end
      lose_copies[1] = 0;
      wait_training(1, what);
      cycles(FLUSH_WATCH);
      flushed_before_ns[1] = -1.0;

      arrived = delivered_from[1][0] - from_zero;
      $display("%s: %0d of the batch's %0d flits reached far die 1", what, arrived, BATCH_FLITS);
      if (arrived != 0) begin
        fail($sformatf("%s: %0d flits of the batch reached far die 1 after its cleared training", what, arrived));
      end

      // Posted requests still queued for a down link are dropped and
      // counted, so a count of 0 shows that the six were in the FIFO.
      counter_expect(LINK_DOWN_ADDR, 0, 0, $sformatf("%s: LINK_DOWN_DROPS", what));
    end

    // port 1 after the drops
    for (int i = 0; i < QUEUE_DEPTH; i++) void'(inject(0, KIND_POSTED, PORT_DIE[1]));
    drain();
    counter_expect(UNROUTABLE_ADDR, 0, 0, "UNROUTABLE");
    counter_expect(STALE_ADDR, 0, 0, "STALE_RESPONSES");
    counter_expect(LINK_DOWN_ADDR, 0, 0, "LINK_DOWN_DROPS");
    counter_expect(port_register(RETRAINS_ADDR, 1), retrains_before[1] + BATCH_ROUNDS, retrains_before[1] + BATCH_ROUNDS,
                   "RETRAINS[1]");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam string RUN_NAMES [18] = '{
    "workload", "mixed", "np_bound", "two_to_one", "late_response", "lost_nak", "resets",
    "beat_errors", "ppm", "crc_replay", "unroutable_linkdown", "registers",
    "case_link_lost_credit_update", "case_reorder_cleared_late_response",
    "case_reorder_down_port_quarantine", "case_reorder_egress_discard",
    "case_link_stale_ack", "case_link_stale_credit"
  };
  localparam string TRAINING_RUN_NAMES [2] = '{"rx_clock_stopped", "retrain_handshake"};

  // A run may name tests joined by +, which follow each other after one
  // start-up. A test that can follow another waits for its name.
  localparam string FOLLOW_NAMES [2] = '{"resets", "retrain_handshake"};

  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        next_tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    test = next_tests.pop_front();
    foreach (next_tests[i]) begin
      if (!(next_tests[i] inside {FOLLOW_NAMES})) begin
        fail($sformatf("test %s cannot follow another test", next_tests[i]));
        next_tests.delete();
        break;
      end
    end
  endfunction

  bit started = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    split_tests();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    for (int port = 0; port < 4; port++) begin
      rx_period[port] = period_ns;
      rx_phase[port]  = period_ns * (0.05 + 0.9 * real'($urandom_range(999, 0)) / 1000.0);
    end
    if (test == "lost_nak") begin
      for (int port = 0; port < 4; port++) extra_credits[port] = DEEP_CREDITS;
    end
    if (test == "full_egress_flush") extra_credits[1] = DEEP_CREDITS;
    if (test == "ppm") begin
      rx_period[0] = period_ns * (1.0 - 200.0e-6);
      rx_period[1] = period_ns * (1.0 - 200.0e-6);
      rx_period[2] = period_ns * (1.0 + 200.0e-6);
      rx_period[3] = period_ns * (1.0 + 200.0e-6);
    end
    $display("test %s, core period %.3f ns", test, period_ns);

    start_up();
    if (!(test inside {RUN_NAMES, REORDER_RUN_NAMES, TRAINING_RUN_NAMES, EGRESS_RUN_NAMES, REPLAYED_RUN_NAMES, CASE_RUN_NAMES,
                       QUARANTINE_RUN_NAMES})) begin
      fail($sformatf("unknown test %s", test));
      next_tests.delete();
      finish_run();
    end
    started = 1'b1;
  end

  // Each run is a process of its own. In one process Verilator inlines every
  // test into a single coroutine, whose compile time grows much faster than
  // its size.
  initial begin wait (started); if (test == "workload")            begin test_workload();            finish_run(); end end
  initial begin wait (started); if (test == "mixed")               begin test_mixed();               finish_run(); end end
  initial begin wait (started); if (test == "np_bound")            begin test_np_bound();            finish_run(); end end
  initial begin wait (started); if (test == "two_to_one")          begin test_two_to_one();          finish_run(); end end
  initial begin wait (started); if (test == "late_response")       begin test_late_response();       finish_run(); end end
  initial begin wait (started); if (test == "lost_nak")            begin test_lost_nak();            finish_run(); end end
  initial begin wait (started); while (test != "resets") @(test_changed); test_resets(); finish_run(); end
  initial begin wait (started); if (test == "beat_errors")         begin test_beat_errors();         finish_run(); end end
  initial begin wait (started); if (test == "ppm")                 begin test_ppm();                 finish_run(); end end
  initial begin wait (started); if (test == "crc_replay")          begin test_crc_replay();          finish_run(); end end
  initial begin wait (started); if (test == "unroutable_linkdown") begin test_unroutable_linkdown(); finish_run(); end end
  initial begin wait (started); if (test == "registers")           begin test_registers();           finish_run(); end end
  initial begin wait (started); if (test == "rx_clock_stopped")    begin test_rx_clock_stopped();    finish_run(); end end
  initial begin wait (started); while (test != "retrain_handshake") @(test_changed); test_retrain_handshake(); finish_run(); end

  initial begin wait (started); if (test == "case_link_lost_credit_update")       begin test_case_link_lost_credit_update();       finish_run(); end end
  initial begin wait (started); if (test == "case_reorder_cleared_late_response") begin test_case_reorder_cleared_late_response(); finish_run(); end end
  initial begin wait (started); if (test == "case_reorder_down_port_quarantine")  begin test_case_reorder_down_port_quarantine();  finish_run(); end end
  initial begin wait (started); if (test == "case_reorder_egress_discard")        begin test_case_reorder_egress_discard();        finish_run(); end end
  initial begin wait (started); if (test == "case_link_stale_ack")                begin test_case_link_stale(1'b1);                finish_run(); end end
  initial begin wait (started); if (test == "case_link_stale_credit")             begin test_case_link_stale(1'b0);                finish_run(); end end

  initial begin wait (started); if (test == "lost_response")     begin test_lost_response();     finish_run(); end end
  initial begin wait (started); if (test == "reset_response")    begin test_reset_response();    finish_run(); end end
  initial begin wait (started); if (test == "requester_cleared") begin test_requester_cleared(); finish_run(); end end
  initial begin wait (started); if (test == "local_rate")        begin test_local_rate();        finish_run(); end end
  initial begin wait (started); if (test == "cleared_request")   begin test_cleared_request();   finish_run(); end end
  initial begin wait (started); if (test == "offered_bound")     begin test_offered_bound();     finish_run(); end end

  initial begin wait (started); if (test == "full_egress_flush") begin test_full_egress_flush(); finish_run(); end end
  initial begin wait (started); if (test == "replayed_answer")   begin test_replayed_answer();   finish_run(); end end

  initial begin wait (started); if (test == "nak_during_hold")       begin test_nak_during_hold();       finish_run(); end end
  initial begin wait (started); if (test == "nak_during_quarantine") begin test_nak_during_quarantine(); finish_run(); end end
  initial begin wait (started); if (test == "answer_past_hold")      begin test_answer_past_hold();      finish_run(); end end
  initial begin wait (started); if (test == "quarantine_outputs")    begin test_quarantine_outputs();    finish_run(); end end

  initial begin
    #(WATCHDOG_NS);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: test %s still running at %.0f ns", test, $realtime));
    next_tests.delete();
    finish_run();
  end

endmodule
