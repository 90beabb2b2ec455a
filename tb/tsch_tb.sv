`timescale 1ns/1ps

module tsch_tb;

  import tsch_ref_model::*;
  import tsch_tb_pkg::*;

  // Clocks and resets
  real core_period;
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [PORTS-1:0] port_clk;
  logic [PORTS-1:0] port_rst_n;

  // Ports
  logic [63:0] rx_data[PORTS];
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_start;
  logic [PORTS-1:0] rx_end;
  logic [63:0] tx_data[PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_start;
  logic [PORTS-1:0] tx_end;
  logic [5:0] port_scan_in[PORTS];
  logic [5:0] port_scan_out[PORTS];

  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic status_idle;
  logic [10:0] status_free;
  logic scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #4.0 ring_clk = ~ring_clk;
  end

  // Port clocks 3.2 ns, each 1 ps per half period slower than the last and
  // offset in phase, so no two ports are in step. A run may slow them down.
  real port_half[PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : g_clock
    initial begin
      port_half[n] = 1.6 + 0.001 * n;
      port_clk[n] = 1'b0;
      #(0.41 * n + 0.1);
      forever #(port_half[n]) port_clk[n] = ~port_clk[n];
    end
  end

  function automatic real port_period(input int port);
    return 2.0 * port_half[port];
  endfunction

  initial begin
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int n = 0; n < PORTS; n++) begin
      port_scan_in[n] = '0;
    end
  end

  cresset_tsch dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .status_idle   (status_idle),
    .status_free   (status_free),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .p0_clk      (port_clk[0]),
    .p0_rst_n    (port_rst_n[0]),
    .p0_rx_data  (rx_data[0]),
    .p0_rx_valid (rx_valid[0]),
    .p0_rx_start (rx_start[0]),
    .p0_rx_end   (rx_end[0]),
    .p0_tx_data  (tx_data[0]),
    .p0_tx_valid (tx_valid[0]),
    .p0_tx_start (tx_start[0]),
    .p0_tx_end   (tx_end[0]),
    .p0_scan_in  (port_scan_in[0]),
    .p0_scan_out (port_scan_out[0]),
    .p1_clk      (port_clk[1]),
    .p1_rst_n    (port_rst_n[1]),
    .p1_rx_data  (rx_data[1]),
    .p1_rx_valid (rx_valid[1]),
    .p1_rx_start (rx_start[1]),
    .p1_rx_end   (rx_end[1]),
    .p1_tx_data  (tx_data[1]),
    .p1_tx_valid (tx_valid[1]),
    .p1_tx_start (tx_start[1]),
    .p1_tx_end   (tx_end[1]),
    .p1_scan_in  (port_scan_in[1]),
    .p1_scan_out (port_scan_out[1]),
    .p2_clk      (port_clk[2]),
    .p2_rst_n    (port_rst_n[2]),
    .p2_rx_data  (rx_data[2]),
    .p2_rx_valid (rx_valid[2]),
    .p2_rx_start (rx_start[2]),
    .p2_rx_end   (rx_end[2]),
    .p2_tx_data  (tx_data[2]),
    .p2_tx_valid (tx_valid[2]),
    .p2_tx_start (tx_start[2]),
    .p2_tx_end   (tx_end[2]),
    .p2_scan_in  (port_scan_in[2]),
    .p2_scan_out (port_scan_out[2]),
    .p3_clk      (port_clk[3]),
    .p3_rst_n    (port_rst_n[3]),
    .p3_rx_data  (rx_data[3]),
    .p3_rx_valid (rx_valid[3]),
    .p3_rx_start (rx_start[3]),
    .p3_rx_end   (rx_end[3]),
    .p3_tx_data  (tx_data[3]),
    .p3_tx_valid (tx_valid[3]),
    .p3_tx_start (tx_start[3]),
    .p3_tx_end   (tx_end[3]),
    .p3_scan_in  (port_scan_in[3]),
    .p3_scan_out (port_scan_out[3]),
    .p4_clk      (port_clk[4]),
    .p4_rst_n    (port_rst_n[4]),
    .p4_rx_data  (rx_data[4]),
    .p4_rx_valid (rx_valid[4]),
    .p4_rx_start (rx_start[4]),
    .p4_rx_end   (rx_end[4]),
    .p4_tx_data  (tx_data[4]),
    .p4_tx_valid (tx_valid[4]),
    .p4_tx_start (tx_start[4]),
    .p4_tx_end   (tx_end[4]),
    .p4_scan_in  (port_scan_in[4]),
    .p4_scan_out (port_scan_out[4]),
    .p5_clk      (port_clk[5]),
    .p5_rst_n    (port_rst_n[5]),
    .p5_rx_data  (rx_data[5]),
    .p5_rx_valid (rx_valid[5]),
    .p5_rx_start (rx_start[5]),
    .p5_rx_end   (rx_end[5]),
    .p5_tx_data  (tx_data[5]),
    .p5_tx_valid (tx_valid[5]),
    .p5_tx_start (tx_start[5]),
    .p5_tx_end   (tx_end[5]),
    .p5_scan_in  (port_scan_in[5]),
    .p5_scan_out (port_scan_out[5]),
    .p6_clk      (port_clk[6]),
    .p6_rst_n    (port_rst_n[6]),
    .p6_rx_data  (rx_data[6]),
    .p6_rx_valid (rx_valid[6]),
    .p6_rx_start (rx_start[6]),
    .p6_rx_end   (rx_end[6]),
    .p6_tx_data  (tx_data[6]),
    .p6_tx_valid (tx_valid[6]),
    .p6_tx_start (tx_start[6]),
    .p6_tx_end   (tx_end[6]),
    .p6_scan_in  (port_scan_in[6]),
    .p6_scan_out (port_scan_out[6]),
    .p7_clk      (port_clk[7]),
    .p7_rst_n    (port_rst_n[7]),
    .p7_rx_data  (rx_data[7]),
    .p7_rx_valid (rx_valid[7]),
    .p7_rx_start (rx_start[7]),
    .p7_rx_end   (rx_end[7]),
    .p7_tx_data  (tx_data[7]),
    .p7_tx_valid (tx_valid[7]),
    .p7_tx_start (tx_start[7]),
    .p7_tx_end   (tx_end[7]),
    .p7_scan_in  (port_scan_in[7]),
    .p7_scan_out (port_scan_out[7])
  );

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    tsch_port_agent #(
      .PORT(n)
    ) u_agent (
      .clk     (port_clk[n]),
      .rst_n   (port_rst_n[n]),
      .rx_data (rx_data[n]),
      .rx_valid(rx_valid[n]),
      .rx_start(rx_start[n]),
      .rx_end  (rx_end[n]),
      .tx_data (tx_data[n]),
      .tx_valid(tx_valid[n]),
      .tx_start(tx_start[n]),
      .tx_end  (tx_end[n])
    );
  end

  tsch_ring_host ring (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .in_data  (ring_in_data),
    .in_valid (ring_in_valid),
    .out_data (ring_out_data),
    .out_valid(ring_out_valid)
  );

  // Status outputs
  always @(posedge core_clk) begin
    if (outputs_checked && !core_in_reset) begin
      if ($isunknown({status_idle, status_free})) begin
        fail($sformatf("status outputs unknown (idle %b, free %b)", status_idle, status_free));
      end else if (status_free > 11'd1024) begin
        fail($sformatf("status_free is %0d", status_free));
      end
    end
  end

  // Registers through the ring
  // Every frame goes through one process, so the host's access task is
  // elaborated once however many places call it.
  int ring_requests = 0;
  int ring_answers = 0;
  bit request_write;
  int request_node;
  int request_address;
  logic [31:0] request_data;
  int request_release;
  logic [31:0] answer_data;
  bit answer_done;
  bit answer_error;
  bit answer_lost;

  initial begin
    forever begin
      wait (ring_requests != ring_answers);
      ring.access(request_write, request_node, request_address, request_data, answer_data,
                  answer_done, answer_error, answer_lost, request_release);
      ring_answers++;
    end
  end

  task automatic ring_access(input bit write, input int node, input int address,
                             input logic [31:0] write_data, output logic [31:0] read_data,
                             output bit done, output bit error, output bit lost,
                             input int release_lead = -1);
    wait (ring_requests == ring_answers);
    request_write = write;
    request_node = node;
    request_address = address;
    request_data = write_data;
    request_release = release_lead;
    ring_requests++;
    wait (ring_requests == ring_answers);
    read_data = answer_data;
    done = answer_done;
    error = answer_error;
    lost = answer_lost;
  endtask

  task automatic reg_write(input int node, input int address, input logic [31:0] data);
    logic [31:0] echo;
    bit done;
    bit error;
    bit lost;
    ring_access(1'b1, node, address, data, echo, done, error, lost);
    if (lost || !done || error) begin
      fail($sformatf("ring write node %0d address %03h: lost %0d done %0d error %0d",
                     node, address, lost, done, error));
    end
    model.write(node, address, data);
  endtask

  task automatic reg_read(input int node, input int address, output logic [31:0] data);
    bit done;
    bit error;
    bit lost;
    ring_access(1'b0, node, address, '0, data, done, error, lost);
    if (lost || !done || error) begin
      fail($sformatf("ring read node %0d address %03h: lost %0d done %0d error %0d",
                     node, address, lost, done, error));
    end
  endtask

  task automatic check_config(input int node, input int address);
    logic [31:0] value;
    logic [31:0] mask;
    reg_read(node, address, value);
    mask = model.config_mask(node, address);
    if ((value & mask) !== model.read(node, address)) begin
      fail($sformatf("node %0d register %03h reads %08h, written %08h", node, address, value,
                     model.read(node, address)));
    end
  endtask

  // Path set-up: HopIDs are unique per port and path. Half of the runs take
  // them with every bit inverted, so that each bit of the map and of the
  // rewrite table carries both values in packets on every port.
  bit hop_inverted = 1'b0;

  function automatic int rx_hop(input int port, input int path);
    return ('h100 + 16 * port + path) ^ (hop_inverted ? 'h7FF : 0);
  endfunction

  function automatic int tx_hop(input int path, input int egress);
    return ('h400 + 8 * path + egress) ^ (hop_inverted ? 'h7FF : 0);
  endfunction

  task automatic setup_path(input int path, input int ingress, input int egress,
                            input bit iso = 1'b0, input int quantum = 512, input int limit = 1024);
    logic [31:0] value;
    value = 32'h1 | (32'(iso) << 1) | (32'(egress) << 4) | (32'(quantum) << 8) | (32'(limit) << 20);
    reg_write(NODE_TOP, REG_PATH + path, value);
    reg_write(egress + 1, REG_TX_HOP + path, tx_hop(path, egress));
    reg_write(ingress + 1, REG_RX_MAP + path, 32'h8000_0000 | rx_hop(ingress, path));
  endtask

  task automatic map_ingress(input int path, input int ingress);
    reg_write(ingress + 1, REG_RX_MAP + path, 32'h8000_0000 | rx_hop(ingress, path));
  endtask

  // Calendar: count slots spread over the 64, starting at first
  task automatic set_slots(input int path, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      reg_write(NODE_TOP, REG_SLOT + (first + i * (SLOTS / count)) % SLOTS, 32'h10 | path);
    end
  endtask

  task automatic link_up();
    for (int n = 0; n < PORTS; n++) begin
      partner_link_up(n);
    end
  endtask

  task automatic set_credits(input int port, input int cap, input int chunk, input int delay,
                             input bit automatic_return = 1'b1);
    for (int p = 0; p < PATHS; p++) begin
      credit_cap[port][p] = cap;
    end
    credit_chunk[port] = chunk;
    credit_delay[port] = delay;
    credit_auto[port] = automatic_return;
  endtask

  // Start of every run: resets released, ring first
  task automatic start_bench();
    agents_init();
    scoreboard.clear();
    model.core_reset();
    core_in_reset = 1'b1;
    #40.0;
    ring.release_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #20.0;
    core_in_reset = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      port_reset_request[n] = 1'b0;
    end
    #60.0;
    for (int n = 0; n < PORTS; n++) begin
      tx_cut_allowed[n] = 1'b0;
    end
    ring.cut_allowed = 1'b0;
    outputs_checked = 1'b1;
  endtask

  task automatic wait_ns(input real delay);
    if (delay > 0.0) begin
      #(delay);
    end
  endtask

  // Waits until every queued packet is sent and every packet that must
  // arrive has arrived, then for the buffer to stay idle.
  task automatic drain(input real limit_ns = 50000.0);
    realtime start;
    realtime idle_since;
    start = $realtime;
    while (queued_packets() > 0 && $realtime - start < limit_ns) begin
      #100.0;
    end
    idle_since = -1.0;
    while ($realtime - start < limit_ns) begin
      #50.0;
      if (scoreboard.pending_firm() == 0 && status_idle === 1'b1 && tx_valid == '0) begin
        if (idle_since < 0.0) begin
          idle_since = $realtime;
        end else if ($realtime - idle_since >= 300.0) begin
          break;
        end
      end else begin
        idle_since = -1.0;
      end
    end
    if ($realtime - start >= limit_ns) begin
      fail($sformatf("no drain after %0.0f ns: %0d packets queued, %0d awaited, status_idle %b, free %0d",
                     limit_ns, queued_packets(), scoreboard.pending_firm(), status_idle, status_free));
      for (int p = 0; p < PATHS; p++) begin
        if (model.path_enabled(p)) begin
          $display("  path %0d to port %0d: %0d cells granted, %0d received since the link came up, %0d packets awaited",
                   p, model.path_egress(p), credit_granted[model.path_egress(p)][p],
                   credit_received[model.path_egress(p)][p],
                   scoreboard.expected[p][p % PORTS].size());
        end
      end
    end
  endtask

  // Counters through the ring
  task automatic read_counters(input bit [PORTS-1:0] ports, input bit [PATHS-1:0] paths,
                               output counters_t counters);
    logic [31:0] value;
    for (int n = 0; n < PORTS; n++) begin
      counters.rx_packets[n] = 0;
      counters.rx_drops[n] = 0;
      counters.rx_aborts[n] = 0;
      counters.tx_packets[n] = 0;
      counters.grants[n] = 0;
      if (ports[n]) begin
        reg_read(n + 1, REG_RX_PACKETS, value);
        counters.rx_packets[n] = value[15:0];
        reg_read(n + 1, REG_RX_DROPS, value);
        counters.rx_drops[n] = value[15:0];
        reg_read(n + 1, REG_RX_ABORTS, value);
        counters.rx_aborts[n] = value[15:0];
        reg_read(n + 1, REG_TX_PACKETS, value);
        counters.tx_packets[n] = value[15:0];
        reg_read(n + 1, REG_GRANTS, value);
        counters.grants[n] = value[15:0];
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      counters.drops[p] = 0;
      counters.sent[p] = 0;
      if (paths[p]) begin
        reg_read(NODE_TOP, REG_DROPS + p, value);
        counters.drops[p] = value[15:0];
        reg_read(NODE_TOP, REG_SENT + p, value);
        counters.sent[p] = value[15:0];
      end
    end
  endtask

  function automatic bit same16(input longint a, input longint b);
    return ((a - b) & 64'hFFFF) == 0;
  endfunction

  function automatic void expect_count(input string name, input longint seen, input longint wanted);
    if (!same16(seen, wanted)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, seen & 64'hFFFF, wanted & 64'hFFFF));
    end
  endfunction

  // End of a run: buffer empty, every packet delivered or accounted for.
  //   exact:   counters must explain every packet (no malformed packets sent)
  //   relaxed: malformed packets may be counted as drops or aborts
  //   recover: counters are not compared (after a reset in mid-traffic)
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RELAXED = 1;
  localparam int CHECK_RECOVER = 2;

  task automatic finish_checks(input int mode, input bit [PORTS-1:0] ports, input bit [PATHS-1:0] paths);
    logic [31:0] value;
    counters_t counters;
    longint admitted;
    longint dropped;
    longint unexplained;

    reg_read(NODE_TOP, REG_FREE, value);
    if (value[10:0] !== 11'd1024) begin
      fail($sformatf("FREE reads %0d after the run, expected 1024", value[10:0]));
    end
    if (status_idle !== 1'b1 || status_free !== 11'd1024) begin
      fail($sformatf("status_idle %b status_free %0d after the run", status_idle, status_free));
    end
    scoreboard.close();
    note($sformatf("%0d packets delivered, %0d lost (allowed), %0d ring frames",
                   scoreboard.delivered_total, scoreboard.lost_total, ring.frames));
    if (mode == CHECK_RECOVER) begin
      return;
    end

    read_counters(ports, paths, counters);
    admitted = 0;
    dropped = 0;
    unexplained = 0;
    for (int n = 0; n < PORTS; n++) begin
      if (!ports[n]) continue;
      note($sformatf("port %0d: RX_PACKETS %0d RX_DROPS %0d RX_ABORTS %0d TX_PACKETS %0d GRANTS %0d",
                     n, counters.rx_packets[n], counters.rx_drops[n], counters.rx_aborts[n],
                     counters.tx_packets[n], counters.grants[n]));
      expect_count($sformatf("port %0d GRANTS", n), counters.grants[n], scoreboard.rx_grant[n]);
      expect_count($sformatf("port %0d TX_PACKETS", n), counters.tx_packets[n], scoreboard.tx_packets[n]);
      if (mode == CHECK_EXACT) begin
        expect_count($sformatf("port %0d RX_ABORTS", n), counters.rx_aborts[n], 0);
        expect_count($sformatf("port %0d RX_PACKETS + RX_DROPS", n),
                     counters.rx_packets[n] + counters.rx_drops[n],
                     scoreboard.rx_deliver[n] + scoreboard.rx_drop[n]);
        if (((counters.rx_drops[n] - scoreboard.rx_drop[n]) & 64'hFFFF) >= 64'h8000) begin
          fail($sformatf("port %0d RX_DROPS reads %0d, below the %0d malformed packets",
                         n, counters.rx_drops[n], scoreboard.rx_drop[n]));
        end
        unexplained += (counters.rx_drops[n] - scoreboard.rx_drop[n]) & 64'hFFFF;
      end else begin
        if (((counters.rx_drops[n] - scoreboard.rx_drop[n]) & 64'hFFFF) >= 64'h8000) begin
          fail($sformatf("port %0d RX_DROPS reads %0d, below the %0d packets with header errors",
                         n, counters.rx_drops[n], scoreboard.rx_drop[n]));
        end
        if (counters.rx_drops[n] + counters.rx_aborts[n] > scoreboard.rx_drop[n] + scoreboard.rx_cut[n]) begin
          fail($sformatf("port %0d RX_DROPS + RX_ABORTS reads %0d, only %0d packets were bad",
                         n, counters.rx_drops[n] + counters.rx_aborts[n],
                         scoreboard.rx_drop[n] + scoreboard.rx_cut[n]));
        end
        if (counters.rx_packets[n] < scoreboard.rx_deliver[n]
            || counters.rx_packets[n] > scoreboard.rx_deliver[n] + scoreboard.rx_cut[n]) begin
          fail($sformatf("port %0d RX_PACKETS reads %0d for %0d good and %0d cut packets",
                         n, counters.rx_packets[n], scoreboard.rx_deliver[n], scoreboard.rx_cut[n]));
        end
        // Every received packet is counted exactly once, as admitted, dropped
        // or aborted
        expect_count($sformatf("port %0d RX_PACKETS + RX_DROPS + RX_ABORTS", n),
                     counters.rx_packets[n] + counters.rx_drops[n] + counters.rx_aborts[n],
                     scoreboard.rx_deliver[n] + scoreboard.rx_drop[n] + scoreboard.rx_cut[n]);
      end
      admitted += counters.rx_packets[n];
    end
    for (int p = 0; p < PATHS; p++) begin
      if (!paths[p]) continue;
      expect_count($sformatf("path %0d SENT", p), counters.sent[p], scoreboard.path_sent[p]);
      dropped += counters.drops[p];
      if (counters.drops[p] != 0) begin
        note($sformatf("path %0d: DROPS %0d", p, counters.drops[p]));
      end
    end
    if (mode == CHECK_EXACT) begin
      // Every packet admitted on rx was sent or dropped at admission, and
      // every packet lost was dropped on rx or at admission.
      expect_count("sum of RX_PACKETS", admitted, scoreboard.delivered_total + dropped);
      expect_count("packets lost", scoreboard.lost_total, unexplained + dropped);
    end else if (dropped > scoreboard.rx_cut.sum()) begin
      fail($sformatf("%0d admission drops with no overload, %0d packets cut", dropped,
                     scoreboard.rx_cut.sum()));
    end
  endtask

  // Random lengths across the whole range, with both ends favoured
  function automatic int random_length();
    int pick;
    pick = random_range(0, 9);
    if (pick < 3) return random_range(0, 28);
    if (pick < 6) return random_range(0, 256);
    if (pick < 8) return random_range(200, 256);
    return 28 + 32 * random_range(0, 7);
  endfunction

  // Lengths carried at full load (17 to 32 and 41 to 260 bytes)
  function automatic int carried_length();
    if (random_chance(20)) begin
      return random_range(13, 28);
    end
    return random_range(37, 256);
  endfunction

  // ---------------------------------------------------------------------
  // smoke: four paths, every size class, ring errors and read-only writes

  task automatic test_smoke();
    logic [31:0] value;
    bit done;
    bit error;
    bit lost;
    int sizes[$] = '{4, 5, 8, 9, 12, 16, 17, 24, 32, 33, 36, 40, 41, 64, 65, 100, 128, 129,
                     200, 255, 256, 259, 260};

    ring_access(1'b0, NODE_TOP, REG_FREE, '0, value, done, error, lost);
    if (lost || !done || error || value !== 32'd1024) begin
      fail($sformatf("FREE after reset: data %0d done %0d error %0d lost %0d", value, done, error, lost));
    end
    ring_access(1'b0, NODE_TOP, 'h0B0, '0, value, done, error, lost);
    if (lost || !done || !error || value !== 32'd0) begin
      fail($sformatf("top address 0B0: data %08h done %0d error %0d lost %0d", value, done, error, lost));
    end
    ring_access(1'b0, 4, 'h030, '0, value, done, error, lost);
    if (lost || !done || !error || value !== 32'd0) begin
      fail($sformatf("partition 3 address 030: data %08h done %0d error %0d lost %0d", value, done, error, lost));
    end
    ring_access(1'b1, NODE_TOP, REG_FREE, 32'd5, value, done, error, lost);
    if (lost || !done || error) begin
      fail($sformatf("write to FREE: done %0d error %0d lost %0d", done, error, lost));
    end
    reg_read(NODE_TOP, REG_FREE, value);
    if (value !== 32'd1024) begin
      fail($sformatf("FREE reads %0d after a write to it", value));
    end

    setup_path(0, 0, 1);
    setup_path(1, 2, 2);
    setup_path(2, 5, 4, 1'b0, 256);
    setup_path(3, 3, 6, 1'b1);
    set_slots(3, 0, 4);
    check_config(NODE_TOP, REG_PATH + 3);
    check_config(NODE_TOP, REG_SLOT + 16);
    check_config(4, REG_RX_MAP + 3);
    check_config(7, REG_TX_HOP + 3);
    link_up();

    gap_inside_percent[2] = 20;
    gap_between_max[2] = 3;
    foreach (sizes[i]) begin
      send(make_data(0, 0, sizes[i] - 4));
      send(make_data(2, 1, sizes[i] - 4));
      send(make_data(5, 2, sizes[i] - 4));
      send(make_data(3, 3, sizes[i] - 4));
    end
    drain();
    finish_checks(CHECK_EXACT, 8'b0010_1101, 16'h000F);
  endtask

  // ---------------------------------------------------------------------
  // random: all eight ports, sixteen paths, every length, gaps, overload

  task automatic test_random();
    int egress[PATHS];
    int count;
    for (int p = 0; p < PATHS; p++) begin
      egress[p] = random_range(0, PORTS - 1);
      setup_path(p, p % PORTS, egress[p], p == 3 || p == 12, 64 * random_range(1, 32),
                 random_chance(30) ? random_range(120, 400) : 1024);
    end
    set_slots(3, 0, 2);
    set_slots(12, 3, 2);
    for (int n = 0; n < PORTS; n++) begin
      set_credits(n, random_range(24, 256), random_range(1, 16), random_range(0, 40));
      gap_inside_percent[n] = random_range(0, 20);
      gap_between_max[n] = random_range(0, 6);
    end
    link_up();

    loss_allowed = 1'b1;
    count = 200;
    void'($value$plusargs("packets=%d", count));
    for (int i = 0; i < count; i++) begin
      for (int n = 0; n < PORTS; n++) begin
        send(make_data(n, random_chance(50) ? n : n + 8, random_length()));
      end
    end

    // The ring carries one frame at a time and sets the length of the run,
    // so the readback goes out while the packets above are in flight.
    for (int p = 0; p < PATHS; p++) begin
      check_config(p % PORTS + 1, REG_RX_MAP + p);
      check_config(egress[p] + 1, REG_TX_HOP + p);
    end
    drain();

    // Map sweep: each path is mapped on every other port in turn and sends
    // three packets from there, so that every map entry of every port
    // carries packets at several distances from the last map update. The
    // next round's map writes go out while these packets are in flight.
    loss_allowed = 1'b0;
    for (int k = 1; k < PORTS; k++) begin
      for (int p = 0; p < PATHS; p++) begin
        map_ingress(p, (p + k) % PORTS);
      end
      for (int i = 0; i < 3; i++) begin
        for (int p = 0; p < PATHS; p++) begin
          send(make_data((p + k) % PORTS, p, random_length()));
        end
      end
    end
    drain();
    finish_checks(CHECK_EXACT, '1, '1);
  endtask

  // ---------------------------------------------------------------------
  // iso: guaranteed calendar rates against bulk and against a long iso packet

  function automatic real cells_per_ns(input int path, input longint baseline, input realtime since);
    return real'(scoreboard.path_cells[path] - baseline) / ($realtime - since);
  endfunction

  task automatic check_rate(input string name, input int path, input real measured, input int slots,
                            input int egress, input int packet_words);
    real guaranteed;
    real port_limit;
    guaranteed = real'(slots) / 64.0 / core_period;
    port_limit = real'(packet_cells(8 * packet_words)) / (packet_words * port_period(egress));
    if (port_limit < guaranteed) begin
      guaranteed = port_limit;
    end
    note($sformatf("%s: path %0d got %0.2f Gb/s of cells, guaranteed %0.2f Gb/s",
                   name, path, measured * 256.0, guaranteed * 256.0));
    if (measured < 0.99 * guaranteed) begin
      fail($sformatf("%s: path %0d got %0.2f Gb/s of cells, below its %0d of 64 slots (%0.2f Gb/s)",
                     name, path, measured * 256.0, slots, guaranteed * 256.0));
    end
  endtask

  // Two backlogged bulk paths of one port share it by their quanta, within 15%
  function automatic void check_share(input string name, input int first, input int second,
                                      input real first_cells, input real second_cells, input real ratio);
    real measured;
    measured = second_cells > 0.0 ? first_cells / second_cells : 1.0e6;
    note($sformatf("%s: paths %0d and %0d sent %0.0f and %0.0f cells, ratio %0.2f, expected %0.2f",
                   name, first, second, first_cells, second_cells, measured, ratio));
    if (measured < 0.85 * ratio || measured > 1.15 * ratio) begin
      fail($sformatf("%s: paths %0d and %0d shared their port %0.2f to 1, expected %0.2f to 1",
                     name, first, second, measured, ratio));
    end
  endfunction

  task automatic test_iso();
    longint baseline[PATHS];
    realtime since;
    real window;

    // Port 2: iso 4 of 64 with one-cell packets, bulk with 8-cell packets
    setup_path(0, 0, 2, 1'b1, 512, 64);
    setup_path(1, 1, 2, 1'b0, 512, 128);
    // Port 5: iso 1 of 64 with 9-cell packets, iso 4 of 64 with one-cell packets
    setup_path(2, 3, 5, 1'b1, 512, 90);
    setup_path(3, 4, 5, 1'b1, 512, 64);
    // Port 7: iso and bulk again, on paths from the other end of the range
    setup_path(6, 6, 7, 1'b1, 512, 64);
    setup_path(13, 7, 7, 1'b0, 512, 128);
    // Port 1: two backlogged bulk paths with quanta of 1536 and 512 bytes
    setup_path(8, 2, 1, 1'b0, 1536, 200);
    setup_path(9, 5, 1, 1'b0, 512, 200);
    set_slots(0, 0, 4);
    set_slots(2, 8, 1);
    set_slots(3, 4, 4);
    set_slots(6, 12, 4);
    set_credits(2, 1024, 16, 0);
    set_credits(5, 1024, 16, 0);
    set_credits(7, 1024, 16, 0);
    set_credits(1, 1024, 16, 0);
    link_up();

    loss_allowed = 1'b1;
    start_spacing[0] = 5;
    start_spacing[4] = 5;
    start_spacing[6] = 5;
    for (int i = 0; i < 1200; i++) begin
      send(make_data(0, 0, 28));
      send(make_data(4, 3, 28));
      send(make_data(6, 6, 28));
    end
    for (int i = 0; i < 200; i++) begin
      send(make_data(1, 1, 252));
      send(make_data(3, 2, 256));
      send(make_data(7, 13, 252));
      send(make_data(2, 8, 252));
      send(make_data(5, 9, 252));
    end

    window = 10000.0;
    wait_ns(3000.0);
    since = $realtime;
    for (int p = 0; p < PATHS; p++) begin
      baseline[p] = scoreboard.path_cells[p];
    end
    wait_ns(window);
    check_rate("iso against bulk", 0, cells_per_ns(0, baseline[0], since), 4, 2, 4);
    check_rate("iso against bulk on port 7", 6, cells_per_ns(6, baseline[6], since), 4, 7, 4);
    check_rate("iso against a long iso packet", 3, cells_per_ns(3, baseline[3], since), 4, 5, 4);
    check_rate("long iso packets", 2, cells_per_ns(2, baseline[2], since), 1, 5, 33);
    note($sformatf("bulk path 1 got %0.2f Gb/s of cells", cells_per_ns(1, baseline[1], since) * 256.0));
    check_share("bulk paths by quantum", 8, 9, real'(scoreboard.path_cells[8] - baseline[8]),
                real'(scoreboard.path_cells[9] - baseline[9]), 3.0);

    for (int n = 0; n < PORTS; n++) begin
      data_queue[n].delete();
    end
    drain();
    iso_boundaries();
    finish_checks(CHECK_EXACT, '1, '1);
  endtask

  // Backlogged bulk paths of one port share its bytes by quantum, each within
  // 10% of its share
  function automatic void check_byte_shares(input string name, input int paths[$], input int bytes[$],
                                            input int quanta[$], input longint sent_before[PATHS]);
    real sent_bytes[$];
    real total_bytes;
    real total_quanta;
    real share;
    real wanted;
    total_bytes = 0.0;
    total_quanta = 0.0;
    foreach (paths[i]) begin
      sent_bytes.push_back(real'(scoreboard.path_sent[paths[i]] - sent_before[paths[i]]) * bytes[i]);
      total_bytes += sent_bytes[i];
      total_quanta += quanta[i];
    end
    foreach (paths[i]) begin
      share = total_bytes > 0.0 ? sent_bytes[i] / total_bytes : 0.0;
      wanted = quanta[i] / total_quanta;
      note($sformatf("%s: path %0d (%0d-byte packets, quantum %0d) sent %0.0f bytes, %0.1f%%, expected %0.1f%%",
                     name, paths[i], bytes[i], quanta[i], sent_bytes[i], 100.0 * share, 100.0 * wanted));
      if (share < 0.9 * wanted || share > 1.1 * wanted) begin
        fail($sformatf("%s: path %0d got %0.1f%% of its port's bytes, expected %0.1f%% within 10%%",
                       name, paths[i], 100.0 * share, 100.0 * wanted));
      end
    end
  endfunction

  // Packets enough to keep a port busy for the given time, back to back
  task automatic send_for(input int port, input int path, input real time_ns, input int low, input int high);
    int count;
    count = int'(time_ns / (real'(packet_words(4 + low)) * port_period(port))) + 20;
    for (int i = 0; i < count; i++) begin
      send(make_data(port, path, random_range(low, high)));
    end
  endtask

  // Packet boundaries that a path in its spacing after a grant must not lose.
  // Window 1: two bulk paths with 36- and 260-byte packets and equal quanta
  // share port 2 equally, three paths of 104-byte packets share port 1 by
  // quanta of 300, 600 and 900, and an iso path of one-cell packets with two
  // slots 21 apart gets its rate on port 5 beside two bulk paths of 9-cell
  // packets. Window 2: four slots of one-cell packets beside 8-cell bulk
  // packets of 225 to 232 bytes on port 7, and five slots beside 9-cell bulk
  // packets on port 3. A one-cell grant ends its packet, so the port is free
  // while the path still waits out its spacing.
  task automatic iso_boundaries();
    longint sent_before[PATHS];
    longint cells_before[PATHS];
    realtime since;
    real warm_up;
    real window;

    warm_up = 4000.0;
    window = 12000.0;
    setup_path(5, 0, 2, 1'b0, 520, 100);
    setup_path(7, 1, 2, 1'b0, 520, 100);
    setup_path(8, 2, 1, 1'b0, 300, 100);
    setup_path(9, 3, 1, 1'b0, 600, 100);
    setup_path(10, 4, 1, 1'b0, 900, 100);
    setup_path(1, 5, 5, 1'b1, 520, 150);
    setup_path(2, 6, 5, 1'b0, 520, 150);
    setup_path(3, 7, 5, 1'b0, 520, 150);
    reg_write(NODE_TOP, REG_SLOT + 1, 32'h10 | 1);
    reg_write(NODE_TOP, REG_SLOT + 22, 32'h10 | 1);
    queue_grant(2, 5, 1024);
    queue_grant(2, 7, 1024);
    queue_grant(1, 10, 1024);
    queue_grant(5, 1, 1024);
    start_spacing[0] = 0;
    start_spacing[4] = 0;
    start_spacing[6] = 0;

    send_for(0, 5, warm_up + window, 32, 32);
    send_for(1, 7, warm_up + window, 256, 256);
    send_for(2, 8, warm_up + window, 100, 100);
    send_for(3, 9, warm_up + window, 100, 100);
    send_for(4, 10, warm_up + window, 100, 100);
    send_for(5, 1, warm_up + window, 28, 28);
    send_for(6, 2, warm_up + window, 256, 256);
    send_for(7, 3, warm_up + window, 256, 256);
    wait_ns(warm_up);
    since = $realtime;
    sent_before = scoreboard.path_sent;
    cells_before = scoreboard.path_cells;
    wait_ns(window);
    check_byte_shares("36- and 260-byte packets, equal quanta", '{5, 7}, '{36, 260}, '{520, 520}, sent_before);
    check_byte_shares("quanta 300, 600 and 900", '{8, 9, 10}, '{104, 104, 104}, '{300, 600, 900}, sent_before);
    check_rate("two slots beside 9-cell bulk packets", 1, cells_per_ns(1, cells_before[1], since), 2, 5, 4);
    note($sformatf("bulk paths 2 and 3 got %0.2f and %0.2f Gb/s of cells",
                   cells_per_ns(2, cells_before[2], since) * 256.0, cells_per_ns(3, cells_before[3], since) * 256.0));
    for (int n = 0; n < PORTS; n++) begin
      data_queue[n].delete();
    end

    setup_path(6, 0, 7, 1'b1, 512, 150);
    setup_path(13, 1, 7, 1'b0, 520, 150);
    setup_path(4, 2, 3, 1'b1, 512, 150);
    setup_path(12, 3, 3, 1'b0, 520, 150);
    for (int i = 0; i < 5; i++) begin
      reg_write(NODE_TOP, REG_SLOT + 2 + 12 * i, 32'h10 | 4);
    end
    set_credits(3, 1024, 16, 0);
    queue_grant(3, 4, 1024);
    queue_grant(3, 12, 1024);
    send_for(0, 6, warm_up + window, 28, 28);
    send_for(1, 13, warm_up + window, 221, 228);
    send_for(2, 4, warm_up + window, 28, 28);
    send_for(3, 12, warm_up + window, 256, 256);
    wait_ns(warm_up);
    since = $realtime;
    cells_before = scoreboard.path_cells;
    wait_ns(window);
    check_rate("four slots beside 8-cell bulk packets of 225 to 232 bytes", 6,
               cells_per_ns(6, cells_before[6], since), 4, 7, 4);
    check_rate("five slots beside 9-cell bulk packets", 4, cells_per_ns(4, cells_before[4], since), 5, 3, 4);
    note($sformatf("bulk paths 13 and 12 got %0.2f and %0.2f Gb/s of cells",
                   cells_per_ns(13, cells_before[13], since) * 256.0, cells_per_ns(12, cells_before[12], since) * 256.0));
    for (int n = 0; n < PORTS; n++) begin
      data_queue[n].delete();
    end
    drain();
  endtask

  // ---------------------------------------------------------------------
  // credits: starved, partial, returned, zero and large grants, grants
  // meeting returns

  task automatic wait_sent(input int path, input longint count, input real limit_ns);
    realtime start;
    start = $realtime;
    while (scoreboard.path_sent[path] < count && $realtime - start < limit_ns) begin
      #10.0;
    end
  endtask

  function automatic void check_unsent(input int low, input int high, input string when);
    for (int p = low; p <= high; p++) begin
      if (scoreboard.path_sent[p] != 0) begin
        fail($sformatf("path %0d sent a 9-cell packet %s", p, when));
      end
    end
  endfunction

  task automatic test_credits();
    realtime granted_at;
    tsch_packet first;
    int other_ports[6] = '{0, 1, 2, 5, 6, 7};
    longint left[6];
    longint sent[6];

    setup_path(0, 0, 3);
    setup_path(1, 1, 3);
    setup_path(2, 2, 4);
    setup_path(3, 5, 4);
    set_credits(3, 0, 1, 0, 1'b0);
    set_credits(4, 0, 1, 0, 1'b0);

    // Paths 4 to 9 take the other six ports through the same first steps,
    // so that every partition's credit return is tried
    foreach (other_ports[i]) begin
      setup_path(4 + i, 7, other_ports[i]);
      set_credits(other_ports[i], 0, 1, 0, 1'b0);
    end
    link_up();

    // No credits: nothing leaves
    first = make_data(0, 0, 256);
    send(first);
    send(make_data(0, 0, 256));
    send(make_data(0, 0, 256));
    foreach (other_ports[i]) begin
      send(make_data(7, 4 + i, 256));
    end
    wait_ns(1500.0);
    if (scoreboard.path_sent[0] != 0) begin
      fail("path 0 sent a packet without credits");
    end
    check_unsent(4, 9, "without credits");

    // Five credits do not cover nine cells
    queue_grant(3, 0, 5);
    foreach (other_ports[i]) begin
      queue_grant(other_ports[i], 4 + i, 5);
    end
    wait_ns(1000.0);
    if (scoreboard.path_sent[0] != 0) begin
      fail("path 0 sent a 9-cell packet on 5 credits");
    end
    check_unsent(4, 9, "on 5 credits");
    foreach (other_ports[i]) begin
      queue_grant(other_ports[i], 4 + i, 4);
    end

    // Eight do not either
    queue_grant(3, 0, 3);
    wait_ns(1000.0);
    if (scoreboard.path_sent[0] != 0) begin
      fail("path 0 sent a 9-cell packet on 8 credits");
    end

    // The ninth: the first packet leaves, in bounded time
    queue_grant(3, 0, 1);
    granted_at = $realtime;
    wait_sent(0, 1, 2000.0);
    if (scoreboard.path_sent[0] != 1) begin
      fail("path 0 did not send its packet after 9 credits");
    end else begin
      note($sformatf("packet left %0.1f ns after its last credits were sent",
                     first.deliver_time - granted_at));
      if (first.deliver_time - granted_at > 1000.0) begin
        fail($sformatf("packet waited %0.1f ns after its credits arrived",
                       first.deliver_time - granted_at));
      end
    end
    wait_ns(1000.0);
    if (scoreboard.path_sent[0] != 1) begin
      fail("path 0 sent more than its credits allow");
    end

    // A grant of zero changes nothing; the rest then leave
    queue_grant(3, 0, 0);
    wait_ns(500.0);
    if (scoreboard.path_sent[0] != 1) begin
      fail("a grant of zero credits released a packet");
    end
    queue_grant(3, 0, 18);
    wait_sent(0, 3, 3000.0);
    for (int p = 4; p <= 9; p++) begin
      if (scoreboard.path_sent[p] != 1) begin
        fail($sformatf("path %0d sent %0d packets on 9 credits, expected 1", p, scoreboard.path_sent[p]));
      end
    end

    // A grant of 16 is a single bit of the balance, for the path that was
    // reported last
    foreach (other_ports[i]) begin
      send(make_data(7, 4 + i, 256));
      queue_grant(other_ports[i], 4 + i, 16);
    end
    for (int p = 4; p <= 9; p++) begin
      wait_sent(p, 2, 3000.0);
      if (scoreboard.path_sent[p] != 2) begin
        fail($sformatf("path %0d sent %0d packets on 25 credits, expected 2", p, scoreboard.path_sent[p]));
      end
    end

    // Large balance: 4080 credits in sixteen grants
    queue_grant(4, 2, 4080);
    for (int i = 0; i < 60; i++) begin
      send(make_data(2, 2, random_length()));
    end
    drain();

    // Single-credit returns against a small partner buffer, so grants and
    // returns meet in the scheduler
    set_credits(3, 9, 1, 0, 1'b1);
    set_credits(4, 3, 2, 0, 1'b1);
    queue_grant(3, 0, 9);
    queue_grant(3, 1, 9);
    queue_grant(4, 3, 3);
    foreach (other_ports[i]) begin
      set_credits(other_ports[i], 9, 1, 0, 1'b1);
    end
    for (int i = 0; i < 50; i++) begin
      send(make_data(0, 0, random_length()));
      send(make_data(1, 1, random_length()));
      send(make_data(5, 3, random_range(0, 92)));
      if (i < 20) begin
        foreach (other_ports[n]) begin
          send(make_data(7, 4 + n, random_range(0, 92)));
        end
      end
    end
    drain();

    // Every returned credit was counted once. With returns stopped, paths 4
    // to 9 send as many 9-cell packets as their partners' grants cover.
    foreach (other_ports[i]) begin
      set_credits(other_ports[i], 9, 1, 0, 1'b0);
      left[i] = credit_granted[other_ports[i]][4 + i] - credit_received[other_ports[i]][4 + i];
      sent[i] = scoreboard.path_sent[4 + i];
      send(make_data(7, 4 + i, 256));
      send(make_data(7, 4 + i, 256));
    end
    wait_ns(3000.0);
    foreach (other_ports[i]) begin
      if (scoreboard.path_sent[4 + i] - sent[i] != (left[i] >= 18 ? 2 : left[i] / 9)) begin
        fail($sformatf("path %0d sent %0d 9-cell packets on %0d credits left", 4 + i,
                       scoreboard.path_sent[4 + i] - sent[i], left[i]));
      end
      queue_grant(other_ports[i], 4 + i, 18);
    end
    drain();
    moved_path();
    report_offsets();
    report_order();
    report_even_paths();
    report_saturation();
    finish_checks(CHECK_EXACT, '1, 16'hD7FF);
  endtask

  // Path 15 enters on port 3 and leaves on port 6, whose partner grants it 60
  // credits, and sends one 4-cell packet there. It then moves to port 1 by the
  // procedure for changing a path under traffic. Port 1's partner has granted
  // it nothing, so its three one-cell packets wait until that partner grants
  // three credits.
  task automatic moved_path();
    queue_grant(6, 15, 60);
    setup_path(15, 3, 6);
    send(make_data(3, 15, 100));
    wait_sent(15, 1, 3000.0);
    if (scoreboard.path_sent[15] != 1) begin
      fail("path 15 did not send its packet on port 6's 60 credits");
    end

    reg_write(4, REG_RX_MAP + 15, rx_hop(3, 15));
    wait_ns(2000.0);
    setup_path(15, 3, 1);
    for (int i = 0; i < 3; i++) begin
      send(make_data(3, 15, 28));
    end
    wait_ns(1500.0);
    if (scoreboard.path_sent[15] != 1) begin
      fail($sformatf("path 15 sent %0d packets on port 1 with credits granted by port 6's partner only",
                     scoreboard.path_sent[15] - 1));
    end
    queue_grant(1, 15, 3);
    wait_sent(15, 4, 3000.0);
    if (scoreboard.path_sent[15] != 4) begin
      fail($sformatf("path 15 sent %0d packets on port 1 after 3 credits from its partner, expected 3",
                     scoreboard.path_sent[15] - 1));
    end
  endtask

  // Partition 0 reports its paths in round robin from the last path it
  // reported. Path 4 leaves on port 0; a grant on port 0 for another path
  // moves the round robin without giving the top a credit (that path leaves
  // elsewhere or is disabled). Each step leaves path 4 the only path waiting,
  // at offset 1 to 16 from the last one reported, and its one credit must
  // come back for its one-cell packet to leave.
  task automatic report_offsets();
    longint left;
    longint sent;
    int cells;

    // A partition reports a path only once its TX_HOP has been written
    // there, so partition 0 takes every path's entry, although only path 4
    // leaves there
    for (int p = 0; p < PATHS; p++) begin
      reg_write(1, REG_TX_HOP + p, tx_hop(p, 0));
    end

    // Path 4 spends the credits it still holds
    left = credit_granted[0][4] - credit_received[0][4];
    sent = scoreboard.path_sent[4];
    while (left > 0) begin
      cells = left > 9 ? 9 : int'(left);
      send(make_data(7, 4, cells == 9 ? 256 : 32 * cells - 4));
      left -= cells;
      sent++;
    end
    wait_sent(4, sent, 3000.0);

    for (int offset = 1; offset <= 16; offset++) begin
      if (offset < 16) begin
        queue_grant(0, (4 - offset) & 15, 1);
        wait_ns(300.0);
      end
      send(make_data(7, 4, 28));
      queue_grant(0, 4, 1);
      sent++;
      wait_sent(4, sent, 2000.0);
      if (scoreboard.path_sent[4] != sent) begin
        fail($sformatf("partition 0 never reported a credit of path 4 at offset %0d of its round robin", offset));
        break;
      end
    end
  endtask

  // Two paths wait in partition 0 while it reports path 11, and the round
  // robin must take path 12, one step on, before path 10, fifteen steps on.
  // Paths 10 to 12 were disabled during report_offsets and took one credit
  // each from its grants, so paths 10 and 12 first spend theirs.
  task automatic report_order();
    tsch_packet ahead;
    tsch_packet behind;

    setup_path(10, 7, 0);
    setup_path(12, 7, 0);
    send(make_data(7, 10, 28));
    send(make_data(7, 12, 28));
    wait_sent(10, 1, 2000.0);
    wait_sent(12, 1, 2000.0);

    behind = make_data(7, 10, 28);
    ahead = make_data(7, 12, 28);
    send(behind);
    send(ahead);
    wait_ns(1000.0);
    if (scoreboard.path_sent[10] != 1 || scoreboard.path_sent[12] != 1) begin
      fail($sformatf("paths 10 and 12 sent %0d and %0d packets before their grants",
                     scoreboard.path_sent[10], scoreboard.path_sent[12]));
    end

    queue_grant(0, 11, 1);
    queue_grant(0, 12, 1);
    queue_grant(0, 10, 1);
    wait_sent(10, 2, 2000.0);
    wait_sent(12, 2, 2000.0);
    if (scoreboard.path_sent[10] != 2 || scoreboard.path_sent[12] != 2) begin
      fail($sformatf("paths 10 and 12 sent %0d and %0d packets after their grants",
                     scoreboard.path_sent[10], scoreboard.path_sent[12]));
    end else if (ahead.deliver_time >= behind.deliver_time) begin
      fail($sformatf("partition 0 reported path 10 before path 12 after path 11 (tx at %0.1f and %0.1f ns)",
                     behind.deliver_time, ahead.deliver_time));
    end
  endtask

  // Partitions 1, 5 and 7 report only odd paths above. Each now reports one
  // credit of an even path, which that path's one-cell packet needs. Path 14
  // first spends on port 0 the credit that port 0 granted it in
  // report_offsets.
  task automatic report_even_paths();
    int ports[3] = '{1, 5, 7};
    int paths[3] = '{10, 14, 12};
    longint sent_before[3];

    setup_path(14, 7, 0);
    send(make_data(7, 14, 28));
    wait_sent(14, 1, 2000.0);
    setup_path(14, 7, 5);
    setup_path(10, 7, 1);
    setup_path(12, 7, 7);

    foreach (ports[i]) begin
      sent_before[i] = scoreboard.path_sent[paths[i]];
      send(make_data(7, paths[i], 28));
      queue_grant(ports[i], paths[i], 1);
    end
    foreach (ports[i]) begin
      wait_sent(paths[i], sent_before[i] + 1, 2000.0);
      if (scoreboard.path_sent[paths[i]] != sent_before[i] + 1) begin
        fail($sformatf("path %0d sent %0d packets on one credit reported by partition %0d",
                       paths[i], scoreboard.path_sent[paths[i]] - sent_before[i], ports[i]));
      end
    end
  endtask

  // Partition 5 reports at most 255 credits at a time. Path 15 moves to port
  // 5 and is granted 4080 credits there, so its balance stays above 255
  // while the round robin also reports path 14's two credits. Path 14's
  // three one-cell packets must take exactly those two, and the third waits
  // for one more.
  task automatic report_saturation();
    longint sent_before;

    setup_path(15, 3, 5);
    queue_grant(5, 15, 4080);
    queue_grant(5, 14, 2);
    sent_before = scoreboard.path_sent[14];
    for (int i = 0; i < 3; i++) begin
      send(make_data(7, 14, 28));
    end
    wait_sent(14, sent_before + 2, 2000.0);
    wait_ns(2000.0);
    if (scoreboard.path_sent[14] != sent_before + 2) begin
      fail($sformatf("path 14 sent %0d packets on the 2 credits that partition 5 reported beside path 15's 4080",
                     scoreboard.path_sent[14] - sent_before));
    end

    queue_grant(5, 14, 1);
    wait_sent(14, sent_before + 3, 2000.0);
    if (scoreboard.path_sent[14] != sent_before + 3) begin
      fail("path 14 did not send its third packet after one more credit");
    end
  endtask

  // ---------------------------------------------------------------------
  // errors: header errors, framing errors, bad grants, ring errors

  function automatic tsch_packet make_bad_grant(input int port, input int path, input int count,
                                                input int length);
    tsch_packet packet;
    logic [63:0] no_filler[$];
    packet = make_packet(port, GRANT_HOP, length);
    if (packet.content.size() > 5) begin
      packet.content[4] = 8'(path);
      packet.content[5] = 8'(count);
    end
    packet.build(no_filler);
    return packet;
  endfunction

  task automatic test_errors();
    logic [31:0] value;
    bit done;
    bit error;
    bit lost;
    tsch_packet list[$];
    tsch_packet packet;
    int path;
    int length;

    ring_access(1'b0, 3, 'h0FF, '0, value, done, error, lost);
    if (lost || !done || !error || value !== 32'd0) begin
      fail($sformatf("partition 2 address 0FF: data %08h done %0d error %0d lost %0d", value, done, error, lost));
    end
    ring_access(1'b0, NODE_TOP, 'h0A3, '0, value, done, error, lost);
    if (lost || !done || !error) begin
      fail($sformatf("top address 0A3: done %0d error %0d lost %0d", done, error, lost));
    end
    ring_access(1'b1, NODE_TOP, REG_SENT + 1, 32'h1234, value, done, error, lost);
    if (lost || !done || error) begin
      fail($sformatf("write to SENT: done %0d error %0d lost %0d", done, error, lost));
    end

    for (int p = 0; p < 4; p++) begin
      setup_path(p, 2 * p, 2 * p + 1);
      set_credits(2 * p + 1, 12, 4, 10);
    end
    link_up();
    for (int n = 0; n < PORTS; n++) begin
      gap_inside_percent[n] = 10;
      gap_between_max[n] = 2;
    end

    for (int p = 0; p < 4; p++) begin
      list.delete();
      for (int i = 0; i < 30; i++) begin
        list.push_back(make_data(2 * p, p, random_length()));
      end
      for (int i = 0; i < 3; i++) begin
        list.push_back(make_packet(2 * p, rx_hop(2 * p, p), random_length(), p, FRAME_GOOD, 0, 1'b1));
        list.push_back(make_packet(2 * p, 'h7F0 + random_range(0, 15), random_length(), p));
        list.push_back(make_packet(2 * p, rx_hop(2 * p + 1, p), random_length(), p));
        list.push_back(make_packet(2 * p, rx_hop(2 * p, p), random_range(257, 511), p));
        list.push_back(make_packet(2 * p, rx_hop(2 * p, p), 256, p, FRAME_SHORT_END, random_range(8, 32)));
        list.push_back(make_packet(2 * p, rx_hop(2 * p, p), 100, p, FRAME_SHORT_END, random_range(1, 3)));
        length = random_range(0, 250);
        list.push_back(make_packet(2 * p, rx_hop(2 * p, p), length, p, FRAME_OVERRUN, random_range(1, 3)));
      end
      list.shuffle();

      // A packet cut by a new start is followed by a good one
      for (int i = 0; i < 3; i++) begin
        length = random_range(40, 256);
        packet = make_packet(2 * p, rx_hop(2 * p, p), length, p, FRAME_NEW_START,
                             random_range(1, packet_words(4 + length) - 1));
        list.insert(4 * i + 2, packet);
        list.insert(4 * i + 3, make_data(2 * p, p, random_length()));
      end
      foreach (list[i]) begin
        send(list[i]);
      end

      // Grants of a wrong length on the egress port's own rx
      send(make_bad_grant(2 * p + 1, p, 200, 12));
      send(make_bad_grant(2 * p + 1, p, 255, 0));
      send(make_bad_grant(2 * p + 1, p, 100, 20));
    end

    // Stay until the good packets behind the bad grants have needed credits
    drain();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 20; i++) begin
        send(make_data(2 * p, p, 256));
      end
    end
    drain();
    reg_read(NODE_TOP, REG_SENT + 1, value);
    finish_checks(CHECK_RELAXED, '1, 16'h000F);
  endtask

  // ---------------------------------------------------------------------
  // truncated: packets that end before their header length must not leak
  // cells; after 240 of them the buffer is whole again

  task automatic test_truncated();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      setup_path(p, p, p + 4);
      set_credits(p + 4, 256, 8, 0);
    end
    link_up();

    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(make_packet(p, rx_hop(p, p), 256, p, FRAME_SHORT_END, random_range(20, 32)));
        if (i % 2 == 0) begin
          send(make_data(p, p, random_range(0, 28)));
        end
      end
    end
    drain();
    reg_read(NODE_TOP, REG_FREE, value);
    if (value[10:0] !== 11'd1024) begin
      fail($sformatf("FREE reads %0d after 240 truncated packets", value[10:0]));
    end

    // Packets above four cells still admitted, back to back
    for (int i = 0; i < 20; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(make_data(p, p, random_range(160, 256)));
      end
    end
    drain();
    finish_checks(CHECK_RELAXED, 8'b0000_1111, 16'h000F);

    // Every cut packet had cells on ing_ already, so each ends in an abort
    for (int p = 0; p < 4; p++) begin
      logic [31:0] drops;
      reg_read(p + 1, REG_RX_ABORTS, value);
      reg_read(p + 1, REG_RX_DROPS, drops);
      if (value[15:0] !== 16'd60 || drops[15:0] !== 16'd0) begin
        fail($sformatf("port %0d: RX_ABORTS %0d RX_DROPS %0d after 60 cut packets, expected 60 and 0",
                       p, value[15:0], drops[15:0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // overload: path limit, full buffer, two ports on one path, overload of
  // one egress port from four ingress ports

  task automatic test_overload();
    logic [31:0] value;
    logic [31:0] drops;
    longint admitted;
    longint dropped;
    int free;

    // Path limit: 20 cells take six 3-cell packets of ten
    setup_path(0, 0, 2, 1'b0, 512, 20);
    set_credits(2, 0, 1, 0, 1'b0);
    loss_allowed = 1'b1;
    for (int i = 0; i < 10; i++) begin
      send(make_data(0, 0, 92));
    end
    while (queued_packets() > 0) #100.0;
    wait_ns(1000.0);
    reg_read(NODE_TOP, REG_DROPS + 0, drops);
    reg_read(NODE_TOP, REG_FREE, value);
    if (drops[15:0] != 16'd4 || value[10:0] != 11'd1006) begin
      fail($sformatf("limit of 20 cells: DROPS %0d FREE %0d, expected 4 and 1006", drops[15:0], value[10:0]));
    end
    queue_grant(2, 0, 60);
    wait_sent(0, 6, 3000.0);
    wait_ns(500.0);
    if (scoreboard.path_sent[0] != 6) begin
      fail($sformatf("path 0 sent %0d packets under a limit of 20 cells, expected 6", scoreboard.path_sent[0]));
    end
    for (int i = 0; i < scoreboard.expected[0][0].size(); i++) begin
      if (scoreboard.expected[0][0][i].seq < 6) begin
        fail($sformatf("packet %0d of path 0 was dropped in place of a later one", scoreboard.expected[0][0][i].seq));
      end
    end

    // Full buffer: 120 packets of 9 cells with no credits, 113 fit
    for (int p = 1; p <= 4; p++) begin
      setup_path(p, p, p + 3);
      set_credits(p + 3, 0, 1, 0, 1'b0);
    end
    for (int i = 0; i < 30; i++) begin
      for (int p = 1; p <= 4; p++) begin
        send(make_data(p, p, 256));
      end
    end
    while (queued_packets() > 0) #100.0;
    wait_ns(1000.0);
    reg_read(NODE_TOP, REG_FREE, value);
    free = value[10:0];
    admitted = 0;
    dropped = 0;
    for (int p = 1; p <= 4; p++) begin
      reg_read(p + 1, REG_RX_PACKETS, value);
      admitted += value[15:0];
      reg_read(NODE_TOP, REG_DROPS + p, value);
      dropped += value[15:0];
    end
    note($sformatf("full buffer: FREE %0d, %0d admitted on rx, %0d admission drops", free, admitted, dropped));
    if (free >= 9 || free != 1024 - 9 * (admitted - dropped) || dropped == 0) begin
      fail($sformatf("full buffer: FREE %0d with %0d packets of 9 cells held", free, admitted - dropped));
    end
    for (int p = 1; p <= 4; p++) begin
      set_credits(p + 3, 64, 8, 0, 1'b1);
      queue_grant(p + 3, p, 64);
    end
    drain();

    // Two ingress ports on one path, and four ports into port 0 at once,
    // beside the path of the two ingress ports
    setup_path(5, 5, 0);
    map_ingress(5, 6);
    set_credits(0, 512, 16, 0);
    queue_grant(0, 5, 512);
    setup_path(6, 0, 0, 1'b0, 256, 40);
    setup_path(7, 1, 0, 1'b0, 1024);
    setup_path(8, 2, 0, 1'b0, 512);
    setup_path(9, 3, 0, 1'b0, 128);
    for (int p = 6; p <= 9; p++) begin
      queue_grant(0, p, 512);
    end
    for (int i = 0; i < 40; i++) begin
      send(make_data(5, 5, random_range(100, 256)));
      send(make_data(6, 5, random_range(100, 256)));
      for (int p = 6; p <= 9; p++) begin
        send(make_data(p - 6, p, random_length()));
      end
    end
    drain();
    finish_checks(CHECK_EXACT, 8'b0111_1111, 16'h03FF);
    note($sformatf("two ports on path 5: %0d delivered, %0d lost", scoreboard.path_sent[5], scoreboard.path_lost[5]));
  endtask

  // ---------------------------------------------------------------------
  // nearfull: reads and writes with the buffer within a few cells of full

  task automatic test_nearfull();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      setup_path(p, p, p + 4);
      set_credits(p + 4, 0, 1, 0, 1'b0);
    end
    setup_path(4, 4, 0, 1'b0, 256);
    setup_path(5, 5, 1, 1'b0, 256);
    setup_path(6, 6, 0, 1'b0, 512);
    setup_path(7, 7, 1, 1'b0, 512);
    set_credits(0, 256, 4, 0);
    set_credits(1, 256, 4, 0);
    link_up();

    // 1008 cells held by paths 0 to 3
    for (int i = 0; i < 28; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(make_data(p, p, 256));
      end
    end
    while (queued_packets() > 0) #100.0;
    wait_ns(800.0);
    reg_read(NODE_TOP, REG_FREE, value);
    if (value[10:0] !== 11'd16) begin
      fail($sformatf("FREE reads %0d with 1008 cells held", value[10:0]));
    end

    // Short packets through the last cells while paths 0 to 3 drain slowly
    loss_allowed = 1'b1;
    for (int i = 0; i < 150; i++) begin
      for (int n = 4; n < 8; n++) begin
        send(make_data(n, n, random_range(0, 60)));
      end
    end
    while (queued_packets() > 0) begin
      for (int p = 0; p < 4; p++) begin
        queue_grant(p + 4, p, 9);
      end
      wait_ns(300.0);
    end
    loss_allowed = 1'b0;
    for (int p = 0; p < 4; p++) begin
      set_credits(p + 4, 64, 8, 0, 1'b1);
      queue_grant(p + 4, p, 64);
    end
    drain();
    finish_checks(CHECK_EXACT, '1, 16'h00FF);
  endtask

  // ---------------------------------------------------------------------
  // Resets of one domain in mid-traffic

  task automatic setup_ring_of_paths(input int cap, input int chunk, input int delay);
    for (int p = 0; p < PORTS; p++) begin
      setup_path(p, p, (p + 3) % PORTS);
      set_credits(p, cap, chunk, delay);
    end
  endtask

  task automatic send_mixed(input int count);
    for (int i = 0; i < count; i++) begin
      for (int n = 0; n < PORTS; n++) begin
        send(make_data(n, n, random_length()));
      end
    end
  endtask

  task automatic wait_port_cycles(input int port, input int count);
    longint target;
    target = port_cycles[port] + count;
    while (port_cycles[port] < target) begin
      #1.0;
    end
  endtask

  // port_reset: each port in turn resets while it receives and sends; the
  // first word after its reset starts a packet that must arrive, a grant
  // follows right behind it, and the partner's fresh grants bound what the
  // port sends.
  task automatic reset_one_port(input int port);
    realtime start;
    tsch_packet first;
    int release_gap;
    int feeder;

    // Long packets into and out of the port, so that both sides are busy
    feeder = (port + 5) % PORTS;
    for (int i = 0; i < 4; i++) begin
      send(make_data(port, port, random_range(100, 256)));
      send(make_data(feeder, feeder, random_range(100, 256)));
    end
    start = $realtime;
    while (!(rx_busy[port] && tx_in_packet[port]) && $realtime - start < 3000.0) begin
      #1.0;
    end
    if (!(rx_busy[port] && tx_in_packet[port])) begin
      note($sformatf("port %0d was not receiving and sending at once; reset anyway", port));
    end
    tx_cut_allowed[port] = 1'b1;
    scoreboard.port_reset(port);
    egress_reset[port] = 1'b1;
    partner_reset(port);
    port_reset_request[port] = 1'b1;
    wait_port_cycles(port, 30);

    // The first rx word after the reset starts a packet of the port's own
    // path. The reset ends when the port's reset synchronizer releases, two
    // port_clk edges after the pin rises, so the word is driven in the first
    // cycle after that. +release_gap=N moves it to N cycles after the pin
    // rises.
    release_gap = 2;
    rx_pause[port] = 1'b1;
    while (rx_busy[port]) #1.0;
    wait_port_cycles(port, gap_between_max[port] + 2);
    first = make_data(port, port, 100);
    data_queue[port].push_front(first);
    void'($value$plusargs("release_gap=%d", release_gap));
    @(negedge port_clk[port]);
    credit_delay[port] = 600;
    port_reset_request[port] = 1'b0;
    if (release_gap > 0) begin
      wait_port_cycles(port, release_gap);
      @(negedge port_clk[port]);
    end
    rx_pause[port] = 1'b0;
    wait_port_cycles(port, 2);
    partner_link_up(port);
    if (first.first_time == 0.0 || first.in_reset) begin
      fail($sformatf("the first packet after the reset of port %0d was not driven in the first cycle", port));
    end
    wait_port_cycles(port, 60);
    tx_cut_allowed[port] = 1'b0;
    wait_ns(500.0);
    egress_reset[port] = 1'b0;
    wait_ns(3000.0);
    credit_delay[port] = 20;
    if (!first.delivered) begin
      wait_ns(2000.0);
    end
    if (!first.delivered) begin
      fail($sformatf("the packet started in the first cycle after the reset of port %0d was not delivered", port));
    end
  endtask

  // Port reset of 20 cycles while the port's partner is reset too
  task automatic port_reset_for_abort(input int port);
    tx_cut_allowed[port] = 1'b1;
    scoreboard.port_reset(port);
    egress_reset[port] = 1'b1;
    partner_reset(port);
    port_reset_request[port] = 1'b1;
    wait_port_cycles(port, 20);
    @(negedge port_clk[port]);
    port_reset_request[port] = 1'b0;
    while (rx_busy[port]) #1.0;
    wait_port_cycles(port, 2);
    partner_link_up(port);
    wait_ns(500.0);
    tx_cut_allowed[port] = 1'b0;
    egress_reset[port] = 1'b0;
  endtask

  // A port reset after the first cells of a 260-byte packet have gone to the
  // buffer ends the packet with an abort, which RX_ABORTS counts once
  task automatic abort_at_port_reset(input int port);
    counters_t counts_before;
    counters_t counts_after;

    drain();
    read_counters(1 << port, '0, counts_before);
    gap_inside_percent[port] = 10;
    send(make_data(port, port, 256));
    while (!rx_busy[port]) #1.0;
    wait_port_cycles(port, 22);
    port_reset_for_abort(port);

    read_counters(1 << port, '0, counts_after);
    expect_count($sformatf("port %0d RX_ABORTS after a port reset inside a packet", port),
                 counts_after.rx_aborts[port], counts_before.rx_aborts[port] + 1);
    expect_count($sformatf("port %0d RX_PACKETS after a port reset inside a packet", port),
                 counts_after.rx_packets[port], counts_before.rx_packets[port]);
    expect_count($sformatf("port %0d RX_DROPS after a port reset inside a packet", port),
                 counts_after.rx_drops[port], counts_before.rx_drops[port]);
  endtask

  // A 260-byte packet ends early on its 9th to 16th word, after its first
  // cells have gone, and the port is reset one cycle later, while the
  // parser's abort still waits in the rx FIFO. The packet ends with one
  // abort, from the FIFO or made at its reset, and RX_ABORTS counts it once.
  task automatic early_end_at_port_reset(input int port);
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;

    drain();
    reg_read(port + 1, REG_RX_ABORTS, aborts_before);
    gap_inside_percent[port] = 0;
    send(make_packet(port, rx_hop(port, port), 256, port, FRAME_SHORT_END, 9 + port));
    while (!rx_busy[port]) #1.0;
    while (rx_busy[port]) #1.0;
    wait_port_cycles(port, 1);
    port_reset_for_abort(port);
    reg_read(port + 1, REG_RX_ABORTS, aborts_after);
    expect_count($sformatf("port %0d RX_ABORTS after an early end on word %0d and a port reset one cycle later",
                           port, 9 + port), aborts_after[15:0], aborts_before[15:0] + 1);
  endtask

  task automatic test_port_reset();
    setup_ring_of_paths(24, 4, 20);
    link_up();
    for (int n = 0; n < PORTS; n++) begin
      gap_inside_percent[n] = 10;
      gap_between_max[n] = 2;
    end

    // Every port in turn, starting with port 5, with traffic on all of them
    for (int k = 0; k < PORTS; k++) begin
      send_mixed(10);
      reset_one_port((5 + 3 * k) % PORTS);
    end
    for (int n = 0; n < PORTS; n++) begin
      abort_at_port_reset((2 + n) % PORTS);
    end
    for (int n = 0; n < PORTS; n++) begin
      early_end_at_port_reset(n);
    end
    drain();
    finish_checks(CHECK_RECOVER, '1, '1);
  endtask

  // core_reset: the buffer, scheduler and registers reset under traffic; a
  // frame meets the reset; then a frame and an rx word in the first cycle
  // after it, and traffic again once the paths are set up anew.
  // Paths p and p + 8 enter on port p and leave together on port p + 4, so
  // that every partition holds the balances of two paths eight apart. Path
  // p + 8 carries one-word packets of 4 payload bytes, which hold the whole
  // tag, so that packets start often on tx when the reset comes.
  task automatic setup_path_pairs(input int cap, input int chunk, input int delay);
    for (int p = 0; p < PORTS; p++) begin
      setup_path(p, p, (p + 4) % PORTS);
      setup_path(p + 8, p, (p + 4) % PORTS);
      set_credits(p, cap, chunk, delay);
    end
  endtask

  task automatic send_pairs(input int count);
    for (int i = 0; i < count; i++) begin
      for (int n = 0; n < PORTS; n++) begin
        send(make_data(n, n, random_length()));
        send(make_data(n, n + 8, 4));
      end
    end
  endtask

  // Short core resets after the links have idled, with port clocks of 78 to
  // 312 MHz. Six paths enter on ports 0 to 5 and leave on ports 4 to 7, 0
  // and 1. Each round sets them up, sends
  // packets of one to nine cells on them, which must all leave whole, and
  // drains. A core reset of 4 to 30 cycles follows, with nothing sent after
  // it. The port sides see so short a reset late, and no cell received
  // before it may reach the buffer afterwards, where its disabled path would
  // count it in DROPS.
  task automatic short_core_reset(input int cycles);
    core_in_reset = 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      tx_cut_allowed[n] = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    scoreboard.core_reset();
    core_epoch++;
    old_epoch_deadline = $realtime + 25.0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    model.core_reset();

    // Grants wait until the port sides have left the FIFO reset
    wait_port_cycles(0, 30);
    core_in_reset = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      tx_cut_allowed[n] = 1'b0;
    end
  endtask

  task automatic short_core_resets();
    int reset_cycles[3] = '{4, 10, 30};
    logic [31:0] value;

    // Ports from 78 to 312 MHz
    for (int n = 0; n < PORTS; n++) begin
      port_half[n] = 6.4 - 0.6 * n + 0.001 * n;
    end
    wait_ns(20.0);

    for (int round = 0; round <= 3; round++) begin
      for (int p = 0; p < 6; p++) begin
        setup_path(p, p, (p + 4) % PORTS);
      end
      for (int i = 0; i < 3; i++) begin
        for (int p = 0; p < 6; p++) begin
          send(make_data(p, p, 32 * random_range(1, 9) - 4 - random_range(0, 27)));
        end
      end
      drain(20000.0);
      if (round == 3) begin
        break;
      end

      note($sformatf("core reset of %0d cycles with the links idle", reset_cycles[round]));
      short_core_reset(reset_cycles[round]);
      wait_ns(1000.0);
      for (int p = 0; p < 6; p++) begin
        reg_read(NODE_TOP, REG_DROPS + p, value);
        if (value[15:0] != 16'd0) begin
          fail($sformatf("%0d-cycle core reset with the links idle: DROPS of path %0d reads %0d, with nothing received since",
                         reset_cycles[round], p, value[15:0]));
        end
      end
    end
    for (int n = 0; n < PORTS; n++) begin
      port_half[n] = 1.6 + 0.001 * n;
    end
    wait_ns(20.0);
  endtask

  // A path moved before a core reset must send after it on the balance of
  // its new egress port alone. Path 12 enters on port 6 and leaves on port 3,
  // slowed to 25 MHz, then moves to port 2. After the reset partition 3
  // still holds 56 credits of the path and would report them after
  // partition 2's 37. The partners grant nothing new, so exactly 37 cells
  // may leave on port 2 before its partner grants again.
  task automatic moved_path_core_reset();
    int path = 12;
    int ingress = 6;
    int old_port = 3;
    int new_port = 2;
    longint sent_before;

    port_half[old_port] = 20.0 + 0.001 * old_port;
    set_credits(old_port, 0, 1, 0, 1'b0);
    set_credits(new_port, 0, 1, 0, 1'b0);
    wait_ns(100.0);

    // 60 credits on the old port, one 4-cell packet
    setup_path(path, ingress, old_port);
    wait_port_cycles(old_port, 5);
    queue_grant(old_port, path, 60);
    sent_before = scoreboard.path_sent[path];
    send(make_data(ingress, path, 100));
    wait_sent(path, sent_before + 1, 5000.0);
    if (scoreboard.path_sent[path] != sent_before + 1) begin
      fail("path 12 did not send its packet on port 3 before the move");
    end

    // Move, 40 credits on the new port, three one-cell packets
    reg_write(ingress + 1, REG_RX_MAP + path, rx_hop(ingress, path));
    wait_ns(2000.0);
    setup_path(path, ingress, new_port);
    wait_port_cycles(old_port, 5);
    queue_grant(new_port, path, 40);
    for (int i = 0; i < 3; i++) begin
      send(make_data(ingress, path, 28));
    end
    wait_sent(path, sent_before + 4, 3000.0);
    if (scoreboard.path_sent[path] != sent_before + 4) begin
      fail($sformatf("path 12 sent %0d of three packets on port 2 before the core reset",
                     scoreboard.path_sent[path] - sent_before - 1));
    end

    // Core reset, then the same set-up again
    wait_ns(3000.0);
    note("core reset of 40 cycles with path 12 moved from port 3 to port 2");
    short_core_reset(40);
    wait_ns(5000.0);
    setup_path(path, ingress, new_port);
    wait_port_cycles(old_port, 5);

    // Six one-cell packets, then the other 31 credits in 9, 9, 9 and 4 cells
    sent_before = scoreboard.path_sent[path];
    for (int i = 0; i < 6; i++) begin
      send(make_data(ingress, path, 28));
    end
    wait_sent(path, sent_before + 6, 40000.0);
    if (scoreboard.path_sent[path] != sent_before + 6) begin
      fail($sformatf("path 12 sent %0d of six packets on port 2 within 40 us after the core reset",
                     scoreboard.path_sent[path] - sent_before));
    end
    for (int i = 0; i < 3; i++) begin
      send(make_data(ingress, path, 256));
    end
    send(make_data(ingress, path, 100));
    wait_sent(path, sent_before + 10, 5000.0);
    if (scoreboard.path_sent[path] != sent_before + 10) begin
      fail($sformatf("path 12 sent %0d packets on the 37 credits of port 2, expected 10",
                     scoreboard.path_sent[path] - sent_before));
    end

    // One cell more waits for a new grant
    send(make_data(ingress, path, 28));
    wait_ns(2000.0);
    if (scoreboard.path_sent[path] > sent_before + 10) begin
      fail("path 12 sent more cells on port 2 than the 37 credits its partition held");
    end
    queue_grant(new_port, path, 1);
    wait_sent(path, sent_before + 11, 3000.0);
    if (scoreboard.path_sent[path] != sent_before + 11) begin
      fail("path 12 did not send its last packet after one more credit on port 2");
    end

    port_half[old_port] = 1.6 + 0.001 * old_port;
    wait_ns(20.0);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit done;
    bit error;
    bit lost;
    tsch_packet first;
    realtime start;
    longint sent_before[PATHS];

    setup_path_pairs(32, 4, 10);
    link_up();
    // The gaps keep each partition's cells within its share of the ingress
    // arbiter, since one-word packets are not a carried size
    for (int n = 0; n < PORTS; n++) begin
      gap_inside_percent[n] = 5;
      gap_between_max[n] = 3;
    end
    send_pairs(60);
    wait_ns(2500.0);

    // Reset asserted between clock edges
    core_in_reset = 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      tx_cut_allowed[n] = 1'b1;
    end
    #0.3;
    core_rst_n = 1'b0;
    scoreboard.core_reset();
    core_epoch++;
    old_epoch_deadline = $realtime + 25.0;

    // A packet may still finish while the reset crosses to the port side
    #25.0;
    model.core_reset();

    // A frame during the reset comes back with error set and done clear
    ring_access(1'b0, NODE_TOP, REG_FREE, '0, value, done, error, lost);
    if (lost || done || !error) begin
      fail($sformatf("frame during the core reset: done %0d error %0d lost %0d", done, error, lost));
    end

    // Release, with a frame and an rx word on port 2 in the first cycle
    for (int n = 0; n < PORTS; n++) begin
      rx_pause[n] = 1'b1;
    end
    for (int n = 0; n < PORTS; n++) begin
      data_queue[n].delete();
    end
    while (any_rx_busy()) #1.0;
    first = make_packet(2, rx_hop(2, 2), 64, 2);
    send(first);
    @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    rx_pause[2] = 1'b0;
    ring_access(1'b0, NODE_TOP, REG_FREE, '0, value, done, error, lost);
    if (lost || !done || error || value !== 32'd1024) begin
      fail($sformatf("frame in the first cycle after the core reset: data %0d done %0d error %0d lost %0d",
                     value, done, error, lost));
    end
    if (status_free !== 11'd1024 || status_idle !== 1'b1) begin
      fail($sformatf("after the core reset: status_idle %b status_free %0d", status_idle, status_free));
    end
    core_in_reset = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      tx_cut_allowed[n] = 1'b0;
    end
    if (first.fate != FATE_DROP) begin
      fail("the rx packet after the core reset was predicted to arrive");
    end

    // Registers are at their reset values
    reg_read(3, REG_RX_MAP + 2, value);
    if (value !== 32'd0) begin
      fail($sformatf("RX_MAP of port 2 path 2 reads %08h after the core reset", value));
    end

    // New set-up; the partners grant nothing more, so traffic needs the
    // balances that the partitions report again. A balance lost in a
    // partition leaves its path with no credit, so each of the 16 paths must
    // send again.
    setup_path_pairs(32, 4, 10);
    for (int n = 0; n < PORTS; n++) begin
      rx_pause[n] = 1'b0;
    end
    for (int p = 0; p < PATHS; p++) begin
      sent_before[p] = scoreboard.path_sent[p];
    end
    send_pairs(20);
    start = $realtime;
    for (int p = 0; p < PATHS; p++) begin
      while (scoreboard.path_sent[p] == sent_before[p] && $realtime - start < 8000.0) begin
        #50.0;
      end
      if (scoreboard.path_sent[p] == sent_before[p]) begin
        fail($sformatf("path %0d to port %0d sent nothing on the balance reported after the core reset",
                       p, model.path_egress(p)));
      end
    end
    drain();
    short_core_resets();
    moved_path_core_reset();
    finish_checks(CHECK_RECOVER, '1, '1);
  endtask

  // ring_reset: a frame in flight is lost, registers keep their values and
  // traffic does not notice; frames at the last edge of a ring reset and at
  // the first edge after it
  task automatic test_ring_reset();
    logic [31:0] value;
    bit done;
    bit error;
    bit lost;

    setup_ring_of_paths(64, 8, 0);
    link_up();
    send_mixed(50);
    wait_ns(1500.0);

    ring.cut_allowed = 1'b1;
    fork
      begin
        ring_access(1'b0, 6, REG_TX_HOP + 2, '0, value, done, error, lost);
        if (!lost) begin
          fail($sformatf("frame in flight during the ring reset came back (done %0d error %0d)", done, error));
        end
      end
      begin
        ring.wait_cycles(40);
        ring.assert_reset();
      end
    join

    // The reset ends two ring_clk edges after the pin rises, when the
    // nodes' reset synchronizers release. A frame whose first byte reaches
    // the top's node at the last edge of the reset is lost whole, and one
    // whose first byte comes at the first edge after it is handled.
    ring_access(1'b0, 4, REG_RX_MAP + 3, '0, value, done, error, lost, 1);
    if (!lost) begin
      fail($sformatf("a frame begun in the last ring cycle of the reset came back (done %0d error %0d)",
                     done, error));
    end
    send_mixed(20);
    wait_ns(500.0);
    ring.assert_reset();
    ring.wait_cycles(6);
    ring_access(1'b0, 4, REG_RX_MAP + 3, '0, value, done, error, lost, 2);
    if (lost || !done || error || value !== model.read(4, REG_RX_MAP + 3)) begin
      fail($sformatf("frame in the first ring cycle after the reset: data %08h done %0d error %0d lost %0d",
                     value, done, error, lost));
    end
    ring.wait_cycles(4);
    ring.cut_allowed = 1'b0;

    for (int p = 0; p < PORTS; p++) begin
      check_config(NODE_TOP, REG_PATH + p);
    end
    check_config(4, REG_RX_MAP + 3);
    check_config(7, REG_TX_HOP + 1);
    check_config(1, REG_RX_MAP + 0);
    check_config(4, REG_TX_HOP + 0);
    drain();
    finish_checks(CHECK_EXACT, '1, 16'h00FF);
  endtask

  // ---------------------------------------------------------------------
  // workload: full load with carried sizes, a saturated window measuring
  // the buffer's write and read rates, then idle with links up

  bit feeding;

  task automatic feed_short(input int port);
    int toggle;
    toggle = 0;
    while (feeding) begin
      while (data_queue[port].size() < 8) begin
        send(make_data(port, toggle ? port + 8 : port, 4));
        toggle = 1 - toggle;
      end
      #10.0;
    end
  endtask

  task automatic test_workload();
    real full_ns;
    real window_ns;
    real idle_ns;
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    logic [31:0] writes[2];
    logic [31:0] reads[2];
    realtime write_time[2];
    realtime read_time[2];
    int words;
    int length;
    real write_gbps;
    real read_gbps;

    full_ns = 10000.0;
    window_ns = 15000.0;
    idle_ns = 5000.0;
    for (int p = 0; p < PORTS; p++) begin
      setup_path(p, p, (p + 1) % PORTS, 1'b0, 1024, 512);
      setup_path(p + 8, p, (p + 5) % PORTS, 1'b0, 1024, 512);
      set_credits(p, 1024, 32, 0);
    end
    link_up();
    wait_ns(500.0);

    // Full load: every port at line rate, carried sizes, nothing dropped
    for (int n = 0; n < PORTS; n++) begin
      words = 0;
      for (int i = 0; words < int'(full_ns / port_period(n)); i++) begin
        length = carried_length();
        send(make_data(n, i % 2 == 0 ? n : n + 8, length));
        words += packet_words(4 + length);
      end
    end
    full_start = $realtime;
    while (queued_packets() > 0) #20.0;
    full_end = $realtime;
    drain();

    // Saturated: one-word packets from every port to all sixteen paths
    loss_allowed = 1'b1;
    feeding = 1'b1;
    for (int n = 0; n < PORTS; n++) begin
      automatic int port = n;
      fork
        feed_short(port);
      join_none
    end
    wait_ns(2000.0);
    // Each count is timed by its frame's first byte, which reaches the
    // register a fixed number of ring cycles later.
    reg_read(NODE_TOP, REG_WRITES, writes[0]);
    write_time[0] = ring.frame_time;
    reg_read(NODE_TOP, REG_READS, reads[0]);
    read_time[0] = ring.frame_time;
    wait_ns(window_ns - ($realtime - write_time[0]));
    reg_read(NODE_TOP, REG_WRITES, writes[1]);
    write_time[1] = ring.frame_time;
    reg_read(NODE_TOP, REG_READS, reads[1]);
    read_time[1] = ring.frame_time;
    feeding = 1'b0;
    #20.0;
    for (int n = 0; n < PORTS; n++) begin
      data_queue[n].delete();
    end
    write_gbps = real'(writes[1] - writes[0]) * 256.0 / (write_time[1] - write_time[0]);
    read_gbps = real'(reads[1] - reads[0]) * 256.0 / (read_time[1] - read_time[0]);
    drain();
    loss_allowed = 1'b0;

    // Idle with links up
    idle_start = $realtime;
    wait_ns(idle_ns);

    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE window_start_ns %0.1f", write_time[0]);
    $display("FIGURE window_end_ns %0.1f", read_time[1]);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE write_gbps %0.2f", write_gbps);
    $display("FIGURE read_gbps %0.2f", read_gbps);
    finish_checks(CHECK_EXACT, '1, '1);
  endtask

  // ---------------------------------------------------------------------
  // Run selection and watchdog

  real watchdog_ns = 2000000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("ERROR %0.1f ns: watchdog", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
      if (error_count > MAX_ERRORS) begin
        $display("BENCH FAIL after %0d errors", error_count);
        $finish;
      end
    end
  end

  // Each run is its own process, so the generated code stays in small pieces
  string test = "smoke";
  bit bench_ready = 1'b0;
  bit test_finished = 1'b0;
  string runs[$] = '{"smoke", "random", "iso", "credits", "errors", "truncated", "overload",
                     "nearfull", "port_reset", "core_reset", "ring_reset", "workload"};

  initial begin
    int seed;
    real limit_us;
    void'($value$plusargs("test=%s", test));
    hop_inverted = test inside {"random", "credits", "errors", "truncated", "core_reset", "ring_reset"};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    limit_us = test == "workload" ? 600.0 : 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    watchdog_ns = limit_us * 1000.0;
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);

    start_bench();
    bench_ready = 1'b1;
    if (runs.find_first_index(name) with (name == test) .size() == 0) begin
      fail($sformatf("no test named %s", test));
      test_finished = 1'b1;
    end
    wait (test_finished);

    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    wait (bench_ready);
    if (test == "smoke") begin
      test_smoke();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "iso") begin
      test_iso();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "credits") begin
      test_credits();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "truncated") begin
      test_truncated();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "overload") begin
      test_overload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "nearfull") begin
      test_nearfull();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "port_reset") begin
      test_port_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "ring_reset") begin
      test_ring_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

endmodule
