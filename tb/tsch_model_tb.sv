`timescale 1ns/1ps

// Directed runs from the counterexamples of the buffer models
module tsch_model_tb;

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
  // offset in phase, so no two ports are in step.
  for (genvar n = 0; n < PORTS; n++) begin : g_clock
    initial begin
      port_clk[n] = 1'b0;
      #(0.41 * n + 0.1);
      forever #(1.6 + 0.001 * n) port_clk[n] = ~port_clk[n];
    end
  end

  function automatic real port_period(input int port);
    return 2.0 * (1.6 + 0.001 * port);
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

  // Path set-up, as in the main bench
  function automatic int rx_hop(input int port, input int path);
    return 'h100 + 16 * port + path;
  endfunction

  function automatic int tx_hop(input int path, input int egress);
    return 'h400 + 8 * path + egress;
  endfunction

  task automatic setup_path(input int path, input int ingress, input int egress,
                            input bit iso = 1'b0, input int quantum = 512, input int limit = 1024);
    logic [31:0] value;
    value = 32'h1 | (32'(iso) << 1) | (32'(egress) << 4) | (32'(quantum) << 8) | (32'(limit) << 20);
    reg_write(NODE_TOP, REG_PATH + path, value);
    reg_write(egress + 1, REG_TX_HOP + path, tx_hop(path, egress));
    reg_write(ingress + 1, REG_RX_MAP + path, 32'h8000_0000 | rx_hop(ingress, path));
  endtask

  task automatic set_slots(input int path, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      reg_write(NODE_TOP, REG_SLOT + (first + i * (SLOTS / count)) % SLOTS, 32'h10 | path);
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

  task automatic link_up();
    for (int n = 0; n < PORTS; n++) begin
      partner_link_up(n);
    end
  endtask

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

  task automatic wait_port_cycles(input int port, input int count);
    longint target;
    target = port_cycles[port] + count;
    while (port_cycles[port] < target) begin
      #0.2;
    end
  endtask

  task automatic wait_driven(input tsch_packet packet, input real limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while (packet.last_time == 0.0 && $realtime - start < limit_ns) begin
      #1.0;
    end
    if (packet.last_time == 0.0) begin
      fail($sformatf("packet %0d on port %0d was not driven within %0.0f ns", packet.seq,
                     packet.ingress, limit_ns));
    end
  endtask

  task automatic wait_queues_empty();
    while (queued_packets() > 0) begin
      #20.0;
    end
  endtask

  // Waits for every packet that must arrive and for the buffer to stay idle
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
    end
  endtask

  // Packet starts and words on every port's tx pins
  int tx_starts[PORTS];
  int tx_word[PORTS];
  realtime tx_start_time[PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : g_watch
    initial begin
      tx_starts[n] = 0;
      tx_word[n] = 0;
      tx_start_time[n] = 0.0;
    end

    always @(posedge port_clk[n]) begin
      if (tx_valid[n] === 1'b1) begin
        if (tx_start[n] === 1'b1) begin
          tx_starts[n]++;
          tx_word[n] = 0;
          tx_start_time[n] = $realtime;
        end else begin
          tx_word[n]++;
        end
      end
    end
  end

  // Port reset from the bench. The partner starts again from zero and the
  // packets in flight through the port may be lost. The tx pins are checked
  // again from the second edge after the release, when nothing may be on
  // its way out.
  task automatic pulse_port_reset(input int port, input int cycles);
    tx_cut_allowed[port] = 1'b1;
    scoreboard.port_reset(port);
    egress_reset[port] = 1'b1;
    partner_reset(port);
    @(negedge port_clk[port]);
    port_reset_request[port] = 1'b1;
    wait_port_cycles(port, cycles);
    @(negedge port_clk[port]);
    port_reset_request[port] = 1'b0;
    wait_port_cycles(port, 2);
    tx_cut_allowed[port] = 1'b0;
  endtask

  // Counters
  function automatic longint counter_delta(input logic [31:0] later, input logic [31:0] earlier);
    return longint'(later - earlier);
  endfunction

  task automatic read_drops(input int path, output logic [31:0] value);
    reg_read(NODE_TOP, REG_DROPS + path, value);
    value = {16'h0, value[15:0]};
  endtask

  // End of a run: the buffer is empty and idle, every cell written was read
  // (less those of aborted packets), every packet that had to arrive did,
  // and SENT agrees with the packets seen on tx. A port reset cuts packets
  // in the tx FIFO that SENT has counted, so after one SENT may be higher.
  task automatic finish_run(input bit [PATHS-1:0] paths, input longint aborted_cells = 0,
                            input bit after_reset = 1'b0);
    logic [31:0] value;
    logic [31:0] writes;
    logic [31:0] reads;
    reg_read(NODE_TOP, REG_FREE, value);
    if (value[10:0] !== 11'd1024) begin
      fail($sformatf("FREE reads %0d after the run, expected 1024", value[10:0]));
    end
    if (status_idle !== 1'b1 || status_free !== 11'd1024) begin
      fail($sformatf("status_idle %b status_free %0d after the run", status_idle, status_free));
    end
    reg_read(NODE_TOP, REG_WRITES, writes);
    reg_read(NODE_TOP, REG_READS, reads);
    note($sformatf("WRITES %0d READS %0d", writes, reads));
    if (counter_delta(writes, reads) != aborted_cells) begin
      fail($sformatf("WRITES %0d and READS %0d differ by %0d, expected %0d cells of aborted packets",
                     writes, reads, counter_delta(writes, reads), aborted_cells));
    end
    for (int p = 0; p < PATHS; p++) begin
      if (!paths[p]) continue;
      reg_read(NODE_TOP, REG_SENT + p, value);
      if (after_reset && value[15:0] >= 16'(scoreboard.path_sent[p])) begin
        note($sformatf("path %0d SENT reads %0d, %0d packets seen on tx", p, value[15:0],
                       scoreboard.path_sent[p]));
      end else if (value[15:0] !== 16'(scoreboard.path_sent[p])) begin
        fail($sformatf("path %0d SENT reads %0d, %0d packets seen on tx", p, value[15:0],
                       scoreboard.path_sent[p]));
      end
    end
    scoreboard.close();
    note($sformatf("%0d packets delivered, %0d lost (allowed), %0d ring frames",
                   scoreboard.delivered_total, scoreboard.lost_total, ring.frames));
  endtask

  // ---------------------------------------------------------------------
  // reset_locked: port 5 resets while a 9-cell packet holds its lock. The
  // rest of that packet must be read and dropped, so the path carries on.

  task automatic test_reset_locked();
    localparam int PORT = 5;
    localparam int PATH = 3;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int starts;
    tsch_packet after[2];

    setup_path(PATH, 1, PORT);
    set_credits(PORT, 512, 16, 0);
    link_up();
    wait_ns(500.0);

    for (int round = 0; round < 8; round++) begin
      read_drops(PATH, drops_before);

      // While packet k leaves, packet k + 1 is granted as entries free
      starts = tx_starts[PORT];
      for (int i = 0; i < 4; i++) begin
        send(make_data(1, PATH, 256));
      end
      while (tx_starts[PORT] < starts + 2) begin
        #1.0;
      end
      wait_port_cycles(PORT, 2 + 4 * round);
      pulse_port_reset(PORT, 20);
      wait_port_cycles(PORT, 2);
      partner_link_up(PORT);
      wait_queues_empty();
      drain();
      egress_reset[PORT] = 1'b0;

      // The path must still work
      for (int i = 0; i < 2; i++) begin
        after[i] = make_data(1, PATH, 256);
        send(after[i]);
      end
      drain();
      for (int i = 0; i < 2; i++) begin
        if (!after[i].delivered) begin
          fail($sformatf("round %0d: packet %0d after the reset was not delivered", round, i));
        end
      end
      if (status_free !== 11'd1024) begin
        fail($sformatf("round %0d: status_free %0d after the reset", round, status_free));
      end
      read_drops(PATH, drops_after);
      note($sformatf("round %0d: reset %0d words into a packet, %0d packets dropped", round,
                     2 + 4 * round, counter_delta(drops_after, drops_before)));
    end
    finish_run(16'h1 << PATH, 0, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // reset_in_flight: port 5 resets with cells on their way to its tx FIFO,
  // at every word of a cell and one port cycle later, three times over.
  // Then 16 cells and more wait for credits and go out at once, so a FIFO
  // that took a stale cell would overflow or send it.

  task automatic test_reset_in_flight();
    localparam int PORT = 5;
    int position;
    int delay;
    int starts;
    tsch_packet burst[$];

    setup_path(3, 1, PORT);
    setup_path(4, 2, PORT);
    set_credits(PORT, 512, 16, 0);
    link_up();
    wait_ns(500.0);

    for (int round = 0; round < 24; round++) begin
      position = round % 4;
      delay = (round / 4) % 2;

      // Backlog, all driven before the reset
      starts = tx_starts[PORT];
      for (int i = 0; i < 3; i++) begin
        send(make_data(1, 3, 256));
        send(make_data(2, 4, 256));
      end
      wait_queues_empty();
      while (tx_starts[PORT] == starts) begin
        #1.0;
      end

      // A word at the chosen place in a cell, then the shortest reset
      @(posedge port_clk[PORT]);
      while (!(tx_valid[PORT] === 1'b1 && tx_word[PORT] % 4 == position)) begin
        @(posedge port_clk[PORT]);
      end
      wait_port_cycles(PORT, delay);
      grant_hold[PORT] = 1'b1;
      pulse_port_reset(PORT, 1);
      partner_link_up(PORT);
      wait_port_cycles(PORT, 30);
      egress_reset[PORT] = 1'b0;

      // Burst behind held credits
      burst.delete();
      for (int i = 0; i < 2; i++) begin
        burst.push_back(make_data(1, 3, 252));
        burst.push_back(make_data(2, 4, 252));
      end
      foreach (burst[i]) begin
        send(burst[i]);
      end
      wait_queues_empty();
      wait_ns(400.0);
      grant_hold[PORT] = 1'b0;
      drain();
      foreach (burst[i]) begin
        if (!burst[i].delivered) begin
          fail($sformatf("round %0d: packet %0d of the burst after the reset was not delivered", round, i));
        end
      end
      if (status_free !== 11'd1024) begin
        fail($sformatf("round %0d: status_free %0d after the reset", round, status_free));
      end
    end
    finish_run(16'h0018, 0, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // reset_credits: port 5 resets, its partner grants 8 credits for path 3,
  // and a few port cycles after the grant word the port resets again. After
  // the second reset the partner grants 8 again, and path 3 may send exactly
  // 8 cells. The partner in the agent fails the run at a ninth.

  task automatic test_reset_credits();
    localparam int PORT = 5;
    localparam int PATH = 3;
    tsch_packet grant;
    longint cells_before;

    setup_path(PATH, 1, PORT);
    set_credits(PORT, 0, 1, 0, 1'b0);
    link_up();

    for (int round = 0; round < 8; round++) begin
      // One-cell packets waiting on credits
      for (int i = 0; i < 40; i++) begin
        send(make_data(1, PATH, 20));
      end
      wait_queues_empty();
      wait_ns(300.0);

      pulse_port_reset(PORT, 4);
      wait_port_cycles(PORT, 4);
      grant = make_grant(PORT, PATH, 8);
      grant_queue[PORT].push_back(grant);
      wait_driven(grant);
      wait_port_cycles(PORT, round);
      pulse_port_reset(PORT, 4);
      wait_port_cycles(PORT, 4);

      cells_before = scoreboard.path_cells[PATH];
      grant = make_grant(PORT, PATH, 8);
      grant_queue[PORT].push_back(grant);
      wait_driven(grant);
      wait_ns(1500.0);
      note($sformatf("round %0d: second reset %0d port cycles after the grant word, %0d cells sent after it",
                     round, round, scoreboard.path_cells[PATH] - cells_before));
      if (scoreboard.path_cells[PATH] - cells_before != 8) begin
        fail($sformatf("round %0d: path %0d sent %0d cells on a fresh grant of 8", round, PATH,
                       scoreboard.path_cells[PATH] - cells_before));
      end
    end

    // Leftovers go out on ample credits
    egress_reset[PORT] = 1'b0;
    set_credits(PORT, 64, 8, 0, 1'b1);
    queue_grant(PORT, PATH, 1000);
    drain();
    finish_run(16'h1 << PATH, 0, 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // iso_continue: a 9-cell packet of an isochronous path with one slot in
  // 64, alone on port 2. Once its first cell has its slot, the other eight
  // follow at the path's spacing. Waiting for a slot per cell would add at
  // least 8 x 64 core cycles before the packet could start on tx.
  // iso_after_idle: the same with the block idle between the packets. The
  // eight slots that a packet is charged beyond its own are repaid in the
  // 1.5 us before the next one, so it too needs at most one slot.

  // Time from each packet's last rx word to its tx_start
  task automatic iso_packets(input int count, input real limit, output real longest);
    localparam int PORT = 2;
    localparam int PATH = 2;
    tsch_packet packet;
    int starts;
    real latency;
    longest = 0.0;
    for (int i = 0; i < count; i++) begin
      starts = tx_starts[PORT];
      packet = make_data(3, PATH, 256);
      send(packet);
      wait_driven(packet);
      while (tx_starts[PORT] == starts && $realtime - packet.last_time < 5000.0) begin
        #1.0;
      end
      latency = tx_start_time[PORT] - packet.last_time;
      if (tx_starts[PORT] == starts) begin
        fail($sformatf("packet %0d did not start on port %0d", i, PORT));
      end else if (latency > limit) begin
        fail($sformatf("packet %0d started %0.1f ns after its last rx word, limit %0.1f ns", i, latency, limit));
      end
      if (latency > longest) begin
        longest = latency;
      end
      wait_ns(1500.0);
    end
  endtask

  task automatic test_iso(input bit idle_between);
    localparam int PATH = 2;
    localparam int PARKED = 5;
    real longest;
    real limit;

    setup_path(PATH, 3, 2, 1'b1, 512, 90);
    set_slots(PATH, 8, 1);
    set_credits(2, 1024, 16, 0);
    link_up();

    // A cell parked without credits keeps the buffer from going empty, and
    // with it the scheduler's clock and calendar running
    if (!idle_between) begin
      setup_path(PARKED, 4, 6);
      set_credits(6, 0, 1, 0, 1'b0);
      send(make_data(4, PARKED, 20));
    end
    wait_ns(500.0);

    // Slot wait, nine grants five cycles apart, the pipeline and the port's
    // own crossings fit in 272 core cycles. A slot per cell needs 512 more.
    limit = 272.0 * core_period;
    iso_packets(10, limit, longest);
    note($sformatf("longest time from the last rx word to tx_start: %0.1f ns (%0.0f core cycles)",
                   longest, longest / core_period));
    if (!idle_between) begin
      queue_grant(6, PARKED, 8);
    end
    drain();
    finish_run(idle_between ? 16'h1 << PATH : 16'h1 << PATH | 16'h1 << PARKED);
  endtask

  // ---------------------------------------------------------------------
  // link_last_read: path 4 holds one packet of one or two cells and is
  // granted, and the next packet arrives 0 to 5 port cycles after it, so its
  // cell is linked while the last cell of the first is in the read pipeline.

  task automatic test_link_last_read();
    localparam int PATH = 4;
    tsch_packet first;
    tsch_packet second;
    int gap;

    setup_path(PATH, 1, 3);
    set_credits(3, 1024, 16, 0);
    link_up();
    wait_ns(500.0);

    for (int round = 0; round < 48; round++) begin
      gap = round % 6;
      first = make_data(1, PATH, (round / 6) % 2 == 0 ? 4 : 40);
      second = make_data(1, PATH, 4);
      send(first);
      wait_driven(first);
      wait_port_cycles(1, gap);
      @(negedge port_clk[1]);
      send(second);
      wait_driven(second);
      wait_ns(400.0);
      if (!first.delivered || !second.delivered) begin
        fail($sformatf("round %0d: packets delivered %b %b with a gap of %0d port cycles", round,
                       first.delivered, second.delivered, gap));
      end
    end

    // Still usable with longer packets
    for (int i = 0; i < 8; i++) begin
      send(make_data(1, PATH, 256));
    end
    drain();
    finish_run(16'h1 << PATH);
  endtask

  // ---------------------------------------------------------------------
  // reservation: 1,008 cells held for port 5, which has no credits. Then
  // ports 1 and 2 start a 9-cell packet together with 16 cells free, and
  // exactly one of them may be admitted.

  task automatic test_reservation();
    localparam int PORT = 5;
    logic [31:0] free;
    logic [31:0] value_free_after;
    logic [31:0] drops_before[2];
    logic [31:0] drops_after[2];
    longint dropped;
    tsch_packet racer[2];

    setup_path(1, 1, PORT);
    setup_path(2, 2, PORT);
    set_credits(PORT, 0, 1, 0, 1'b0);

    for (int i = 0; i < 56; i++) begin
      send(make_data(1, 1, 256));
      send(make_data(2, 2, 256));
    end
    wait_queues_empty();
    wait_ns(1000.0);
    reg_read(NODE_TOP, REG_FREE, free);
    if (free[10:0] < 11'd9 || free[10:0] > 11'd17) begin
      fail($sformatf("FREE reads %0d with 112 packets held, expected 9 to 17", free[10:0]));
    end
    read_drops(1, drops_before[0]);
    read_drops(2, drops_before[1]);

    loss_allowed = 1'b1;
    racer[0] = make_data(1, 1, 256);
    racer[1] = make_data(2, 2, 256);
    @(negedge port_clk[1]);
    send(racer[0]);
    send(racer[1]);
    wait_driven(racer[0]);
    wait_driven(racer[1]);
    loss_allowed = 1'b0;
    note($sformatf("the two packets started %0.3f ns apart", racer[1].first_time - racer[0].first_time));
    wait_ns(1000.0);

    read_drops(1, drops_after[0]);
    read_drops(2, drops_after[1]);
    dropped = counter_delta(drops_after[0], drops_before[0]) + counter_delta(drops_after[1], drops_before[1]);
    reg_read(NODE_TOP, REG_FREE, value_free_after);
    note($sformatf("FREE %0d before the two packets, %0d after, %0d dropped", free[10:0],
                   value_free_after[10:0], dropped));
    if (dropped != 1) begin
      fail($sformatf("%0d of the two packets were dropped at %0d free cells, expected exactly 1",
                     dropped, free[10:0]));
    end
    if (value_free_after[10:0] != free[10:0] - 11'd9) begin
      fail($sformatf("FREE reads %0d after one more packet of 9 cells, expected %0d",
                     value_free_after[10:0], free[10:0] - 11'd9));
    end

    queue_grant(PORT, 1, 540);
    queue_grant(PORT, 2, 540);
    drain();
    if (racer[0].delivered == racer[1].delivered) begin
      fail($sformatf("packets delivered %b %b, expected exactly one", racer[0].delivered, racer[1].delivered));
    end
    finish_run(16'h0006);
  endtask

  // ---------------------------------------------------------------------
  // two_partitions: ports 1 and 6 both map one HopID to path 4. While port
  // 1's 9-cell packet is arriving, port 6 sends a 1-cell packet on it. Port
  // 6's packet must be dropped and counted, and port 1's must leave whole.

  task automatic test_two_partitions();
    localparam int PATH = 4;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    tsch_packet long_packet[$];
    tsch_packet short_packet[$];
    tsch_packet packet;

    setup_path(PATH, 1, 3);
    reg_write(6 + 1, REG_RX_MAP + PATH, 32'h8000_0000 | rx_hop(1, PATH));
    set_credits(3, 1024, 16, 0);
    link_up();
    wait_ns(500.0);
    read_drops(PATH, drops_before);

    for (int round = 0; round < 16; round++) begin
      packet = make_data(1, PATH, 256);
      long_packet.push_back(packet);
      send(packet);
      while (packet.first_time == 0.0) begin
        #1.0;
      end
      wait_port_cycles(1, 10 + round);
      packet = make_data(6, PATH, 4);
      short_packet.push_back(packet);
      @(negedge port_clk[6]);
      send(packet);
      wait_driven(packet);
      packet.droppable = 1'b1;
      wait_driven(long_packet[round]);
      wait_ns(300.0);
    end
    drain();

    read_drops(PATH, drops_after);
    if (counter_delta(drops_after, drops_before) != 16) begin
      fail($sformatf("DROPS of path %0d counts %0d, expected the 16 packets from port 6", PATH,
                     counter_delta(drops_after, drops_before)));
    end
    foreach (short_packet[i]) begin
      if (short_packet[i].delivered) begin
        fail($sformatf("the packet from port 6 in round %0d was delivered inside port 1's packet", i));
      end
    end
    foreach (long_packet[i]) begin
      if (!long_packet[i].delivered) begin
        fail($sformatf("port 1's packet in round %0d was not delivered", i));
      end
    end
    if (tx_starts[3] != 16) begin
      fail($sformatf("port 3 started %0d packets, expected 16", tx_starts[3]));
    end
    finish_run(16'h1 << PATH);
  endtask

  // ---------------------------------------------------------------------
  // cut_packets: 250 packets with a header length of 256 end at their sixth
  // word, after their first cell has gone to the top. Every abort returns
  // the cell and the reservation, and a 9-cell packet is admitted after them.

  task automatic test_cut_packets();
    localparam int PATH = 1;
    tsch_packet packet;
    logic [31:0] aborts;
    logic [31:0] rx_drops;
    logic [31:0] drops;
    int stuck;

    setup_path(PATH, 1, 4);
    set_credits(4, 256, 8, 0);
    link_up();
    wait_ns(500.0);

    stuck = 0;
    for (int i = 0; i < 250; i++) begin
      packet = make_packet(1, rx_hop(1, PATH), 256, PATH, FRAME_SHORT_END, 6);
      send(packet);
      wait_driven(packet);
      wait_ns(120.0);
      if (status_free !== 11'd1024) begin
        stuck++;
        if (stuck <= 5) begin
          fail($sformatf("status_free %0d after cut packet %0d", status_free, i));
        end
      end
    end

    packet = make_data(1, PATH, 256);
    send(packet);
    drain();
    if (!packet.delivered) begin
      fail("the 9-cell packet after 250 cut packets was not delivered");
    end
    reg_read(1 + 1, REG_RX_ABORTS, aborts);
    reg_read(1 + 1, REG_RX_DROPS, rx_drops);
    read_drops(PATH, drops);
    note($sformatf("RX_ABORTS %0d RX_DROPS %0d DROPS %0d", aborts[15:0], rx_drops[15:0], drops[15:0]));
    if (aborts[15:0] !== 16'd250 || rx_drops[15:0] !== 16'd0 || drops[15:0] !== 16'd250) begin
      fail($sformatf("RX_ABORTS %0d RX_DROPS %0d DROPS %0d after 250 cut packets, expected 250, 0 and 250",
                     aborts[15:0], rx_drops[15:0], drops[15:0]));
    end
    finish_run(16'h1 << PATH, 250);
  endtask

  // ---------------------------------------------------------------------
  // link_queue: 16 paths of one-word packets build up their heads behind
  // held credits, then every partner grants at once while every port keeps
  // sending. Reads then run in every cycle beside the writes, and a link
  // word lost or written out of order would lose or reorder cells.

  task automatic test_link_queue();
    for (int p = 0; p < PATHS; p++) begin
      setup_path(p, p % PORTS, (p + 1) % PORTS);
    end
    for (int n = 0; n < PORTS; n++) begin
      set_credits(n, 1024, 32, 0);
      grant_hold[n] = 1'b1;
    end
    link_up();

    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < PATHS; p++) begin
        send(make_data(p % PORTS, p, random_range(0, 28)));
      end
    end
    wait_queues_empty();
    wait_ns(500.0);
    if (status_free !== 11'd1024 - 11'd384) begin
      fail($sformatf("status_free %0d with 384 cells held, expected 640", status_free));
    end

    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PATHS; p++) begin
        send(make_data(p % PORTS, p, random_range(0, 28)));
      end
    end
    for (int n = 0; n < PORTS; n++) begin
      grant_hold[n] = 1'b0;
    end
    drain();
    finish_run('1);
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

  string test = "reset_locked";
  bit bench_ready = 1'b0;
  bit test_finished = 1'b0;
  string runs[$] = '{"reset_locked", "reset_in_flight", "reset_credits", "iso_continue", "iso_after_idle",
                     "link_last_read", "reservation", "two_partitions", "cut_packets",
                     "link_queue"};

  initial begin
    int seed;
    real limit_us;
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    limit_us = 400.0;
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
    if (test == "reset_locked") begin
      test_reset_locked();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "reset_in_flight") begin
      test_reset_in_flight();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "reset_credits") begin
      test_reset_credits();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "iso_continue") begin
      test_iso(1'b0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "iso_after_idle") begin
      test_iso(1'b1);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "link_last_read") begin
      test_link_last_read();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "reservation") begin
      test_reservation();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "two_partitions") begin
      test_two_partitions();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "cut_packets") begin
      test_cut_packets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test == "link_queue") begin
      test_link_queue();
      test_finished = 1'b1;
    end
  end

endmodule
