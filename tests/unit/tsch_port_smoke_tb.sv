// Smoke test of one port partition. It covers ring writes and reads, packets
// from rx through ing_ and back through egr_ to tx, credit grants, drops,
// aborts, admission with a full FIFO, a ring, core and port reset, short core
// resets on slow port clocks and aborts at a port reset, also just after a
// packet's early end. The partition's core clocks come through a copy of the
// top's two gates.
`timescale 1ns / 1ps

module tsch_port_smoke_tb;

  localparam int DEPTH = tsch_pkg::PORT_FIFO_DEPTH;

  // Clocks
  logic port_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // The last sections slow the port clock down
  real port_half = 1.6;
  int  port_edges = 0;

  always #(port_half) port_clk = !port_clk;

  always @(posedge port_clk) begin
    port_edges++;
  end
  always #0.588 core_clk = !core_clk;
  always #4.0 ring_clk = !ring_clk;

  logic port_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Partition
  logic [63:0]  rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_start = 1'b0;
  logic         rx_end = 1'b0;
  logic [63:0]  tx_data;
  logic         tx_valid;
  logic         tx_start;
  logic         tx_end;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [5:0]   scan_out;
  logic         ing_valid;
  logic [255:0] ing_data;
  logic [3:0]   ing_path;
  logic [5:0]   ing_bytes;
  logic         ing_first;
  logic         ing_last;
  logic         ing_abort;
  logic [3:0]   ing_cells;
  logic [8:0]   ing_pkt_bytes;
  logic         ing_take = 1'b0;
  logic         egr_wake = 1'b0;
  logic         egr_valid = 1'b0;
  logic [255:0] egr_data = '0;
  logic [3:0]   egr_path = '0;
  logic [5:0]   egr_bytes = '0;
  logic         egr_first = 1'b0;
  logic         egr_last = 1'b0;
  logic         egr_free;
  logic         egr_ready;
  logic         crd_valid;
  logic [3:0]   crd_path;
  logic [7:0]   crd_count;
  logic         core_wake;

  // The top's gates for this partition: the regional one opens on core_wake
  // or on egr_wake held for one cycle, the other always
  logic partition_clk;
  logic partition_free_clk;
  logic egr_wake_held = 1'b0;
  logic gate_enable;

  always @(posedge partition_free_clk) begin
    egr_wake_held <= egr_wake;
  end

  assign gate_enable = core_wake || egr_wake_held;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK (core_clk),
    .ENA (gate_enable),
    .SE  (1'b0),
    .GCLK(partition_clk)
  );

  ICGx1_ASAP7_75t_R u_gate_on (
    .CLK (core_clk),
    .ENA (1'b1),
    .SE  (1'b0),
    .GCLK(partition_free_clk)
  );

  tsch_port u_dut (
    .port_clk      (port_clk),
    .port_rst_n    (port_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .rx_end        (rx_end),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_start      (tx_start),
    .tx_end        (tx_end),
    .core_clk      (partition_clk),
    .core_free_clk (partition_free_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_path      (ing_path),
    .ing_bytes     (ing_bytes),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .ing_abort     (ing_abort),
    .ing_cells     (ing_cells),
    .ing_pkt_bytes (ing_pkt_bytes),
    .ing_take      (ing_take),
    .egr_wake      (egr_wake),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_path      (egr_path),
    .egr_bytes     (egr_bytes),
    .egr_first     (egr_first),
    .egr_last      (egr_last),
    .egr_free      (egr_free),
    .egr_ready     (egr_ready),
    .crd_valid     (crd_valid),
    .crd_path      (crd_path),
    .crd_count     (crd_count),
    .core_wake     (core_wake)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Header check code
  function automatic logic [7:0] crc8(input logic [23:0] header);
    logic [7:0] state;
    state = '0;
    for (int i = 23; i >= 0; i--) begin
      state = {state[6:0], 1'b0} ^ ((state[7] ^ header[i]) ? 8'h07 : 8'h00);
    end
    return state;
  endfunction

  function automatic logic [31:0] make_header(input logic [10:0] hop, input logic [8:0] length,
                                              input logic [3:0] flags);
    logic [23:0] low;
    low = {flags, length, hop};
    return {crc8(low), low};
  endfunction

  // Packets are kept as byte queues
  typedef logic [7:0] bytes_t[$];

  function automatic bytes_t make_packet(input logic [10:0] hop, input int length, input int seed);
    bytes_t packet;
    logic [31:0] header;
    header = make_header(hop, 9'(length), 4'(seed));
    for (int k = 0; k < 4; k++) begin
      packet.push_back(header[8*k +: 8]);
    end
    for (int k = 0; k < length; k++) begin
      packet.push_back(8'(seed * 37 + k * 11 + 5));
    end
    return packet;
  endfunction

  // rx driver: words_sent below the packet's word count cuts it short
  task automatic send_rx(input bytes_t packet, input int words_sent = -1, input bit gaps = 1'b0,
                         input bit open_end = 1'b0, input bit back_to_back = 1'b0);
    int words;
    words = (packet.size() + 7) / 8;
    if (words_sent < 0) begin
      words_sent = words;
    end
    for (int w = 0; w < words_sent; w++) begin
      if (gaps && w % 3 == 2) begin
        @(negedge port_clk);
        rx_valid = 1'b0;
        rx_start = 1'b0;
        rx_end = 1'b0;
      end
      @(negedge port_clk);
      rx_data = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * w + k < packet.size()) begin
          rx_data[8*k +: 8] = packet[8*w+k];
        end
      end
      rx_valid = 1'b1;
      rx_start = w == 0;
      rx_end = w == words_sent - 1 && !open_end;
    end
    if (open_end || back_to_back) begin
      return;
    end
    @(negedge port_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
  endtask

  // Top model on ing_: takes every cell, never in two cycles in a row
  typedef struct {
    logic [255:0] data;
    logic [3:0]   path;
    logic [5:0]   bytes;
    logic         first;
    logic         last;
    logic         abort;
    logic [3:0]   cells;
    logic [8:0]   pkt_bytes;
  } cell_t;

  cell_t taken[$];
  bit    take_enable = 1'b1;

  always @(negedge core_clk) begin
    if (outputs_settled && ing_valid && !ing_take && take_enable) begin
      ing_take <= 1'b1;
      taken.push_back('{ing_data, ing_path, ing_bytes, ing_first, ing_last, ing_abort, ing_cells,
                        ing_pkt_bytes});
    end else begin
      ing_take <= 1'b0;
    end
  end

  // Top model on egr_: counts free tx FIFO entries
  int free_entries = 0;
  int free_pulses = 0;
  bit ready_seen = 1'b0;

  always @(posedge core_clk) begin
    if (egr_ready && !ready_seen) begin
      free_entries = DEPTH;
    end
    ready_seen = egr_ready;
    if (egr_free) begin
      free_entries++;
      free_pulses++;
    end
  end

  task automatic send_egr(input cell_t cells[$]);
    foreach (cells[i]) begin
      while (free_entries == 0) begin
        @(negedge core_clk);
      end
      free_entries--;
      @(negedge core_clk);
      egr_wake = 1'b1;
      @(negedge core_clk);
      egr_wake = 1'b0;
      egr_valid = 1'b1;
      egr_data = cells[i].data;
      egr_path = cells[i].path;
      egr_bytes = cells[i].bytes;
      egr_first = cells[i].first;
      egr_last = cells[i].last;
      @(negedge core_clk);
      egr_valid = 1'b0;
    end
  endtask

  // The regional gate must be open at the edge that takes a cell into the
  // egr_ input register and at the tx FIFO write after it
  bit egr_valid_seen = 1'b0;

  always @(posedge core_clk) begin
    if (outputs_settled && (egr_valid || egr_valid_seen) && !gate_enable) begin
      fail("the regional gate is shut at an egr_ load or tx FIFO write");
    end
    egr_valid_seen = egr_valid;
  end

  // tx monitor
  bytes_t sent[$];
  bytes_t current;
  bit     in_packet = 1'b0;

  // Outputs are settled from the first edge of each clock in reset on
  bit outputs_settled = 1'b0;

  always @(posedge port_clk) begin
    if (outputs_settled && in_packet && !tx_valid) begin
      fail("tx packet has a gap between its words");
    end
    if (outputs_settled && tx_valid) begin
      if (tx_start) begin
        current = {};
        in_packet = 1'b1;
      end
      for (int k = 0; k < 8; k++) begin
        current.push_back(tx_data[8*k +: 8]);
      end
      if (tx_end) begin
        sent.push_back(current);
        in_packet = 1'b0;
      end
    end
  end

  // crd_ monitor
  int credits [16];
  int credit_reports = 0;

  always @(posedge core_clk) begin
    if (outputs_settled && crd_valid) begin
      credits[crd_path] += int'(crd_count);
      credit_reports++;
    end
  end

  // Ring access through the partition's own node (node byte 0)
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [7:0] command, output logic [31:0] data);
    logic [7:0] frame [8];
    logic [7:0] back [8];
    int count;
    int waited;
    frame = '{{7'd0, write}, 8'd0, address[15:8], address[7:0], value[31:24], value[23:16],
              value[15:8], value[7:0]};
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    count = 0;
    waited = 0;
    while (count < 8 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid) begin
        back[count] = ring_out_data;
        count++;
      end
    end
    if (count < 8) begin
      fail("ring frame did not come back");
    end
    command = back[0];
    data = {back[4], back[5], back[6], back[7]};
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] command;
    logic [31:0] data;
    ring_access(1'b1, address, value, command, data);
    if (command != 8'h81) begin
      fail($sformatf("ring write to %h returned command %h", address, command));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value,
                           output logic [7:0] command);
    ring_access(1'b0, address, 32'd0, command, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic [7:0] command;
    ring_read(address, value, command);
    if (command != 8'h80 || value != expected) begin
      fail($sformatf("register %h read %h (command %h), expected %h", address, value, command,
                     expected));
    end
  endtask

  // Cell checks against the packet
  task automatic check_cells(input bytes_t packet, input int first_index, input logic [3:0] path);
    int cells;
    cells = (packet.size() + 31) / 32;
    for (int c = 0; c < cells; c++) begin
      cell_t entry;
      int bytes;
      entry = taken[first_index+c];
      bytes = packet.size() - 32 * c > 32 ? 32 : packet.size() - 32 * c;
      if (entry.abort || entry.path != path || entry.first != (c == 0) || entry.last != (c == cells - 1)
          || int'(entry.bytes) != bytes) begin
        fail($sformatf("cell %0d of a %0d-byte packet: path %0d bytes %0d first %b last %b abort %b",
                       c, packet.size(), entry.path, entry.bytes, entry.first, entry.last, entry.abort));
      end
      if (c == 0 && (int'(entry.cells) != cells || int'(entry.pkt_bytes) != packet.size())) begin
        fail($sformatf("first cell gives %0d cells and %0d bytes", entry.cells, entry.pkt_bytes));
      end
      for (int k = 0; k < bytes; k++) begin
        if (entry.data[8*k +: 8] !== packet[32*c+k]) begin
          fail($sformatf("cell %0d byte %0d of a %0d-byte packet is %h, expected %h", c, k,
                         packet.size(), entry.data[8*k +: 8], packet[32*c+k]));
          break;
        end
      end
    end
  endtask

  function automatic bytes_t rewrite(input bytes_t packet, input logic [10:0] hop);
    bytes_t result;
    logic [31:0] header;
    logic [23:0] low;
    result = packet;
    low = {packet[2], packet[1], packet[0]};
    low[10:0] = hop;
    header = {crc8(low), low};
    for (int k = 0; k < 4; k++) begin
      result[k] = header[8*k +: 8];
    end
    while (result.size() % 8 != 0) begin
      result.push_back(8'h00);
    end
    return result;
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Test sequence
  localparam logic [10:0] RX_HOP = 11'h123;
  localparam logic [10:0] TX_HOP = 11'h456;
  localparam logic [10:0] TX_HOP_OTHER = 11'h457;
  localparam int PATH = 3;

  // Short core resets on a slow port clock
  // The port side sees a short core reset late, after the reset has ended.
  // Every cell received before the reset must stay out of ing_ after it, a
  // packet on the old map sent as the reset ends must be dropped, and a
  // grant whose first word comes at the seventh port edge after the end
  // must count.
  task automatic short_core_resets();
    int lengths_before[3] = '{60, 100, 28};
    int reset_cycles[4] = '{4, 9, 20, 42};
    int first_index;
    int cells;
    bytes_t packet;
    bytes_t grant;
    int release_edge;

    port_half = 10.0;
    repeat (4) @(posedge port_clk);
    foreach (reset_cycles[r]) begin
      ring_write(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});
      first_index = taken.size();
      cells = 0;
      foreach (lengths_before[i]) begin
        packet = make_packet(RX_HOP, lengths_before[i], 50 + i);
        send_rx(packet);
        cells += (packet.size() + 31) / 32;
      end
      wait_core(200);
      if (taken.size() != first_index + cells) begin
        fail($sformatf("port clock 50 MHz: %0d cells taken before the core reset, expected %0d",
                       taken.size() - first_index, cells));
      end

      first_index = taken.size();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_core(reset_cycles[r]);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (2) @(posedge core_clk);
      release_edge = port_edges;
      send_rx(make_packet(RX_HOP, 0, 60 + r));

      // A grant from the seventh port cycle after the reset ends is taken
      if (r == 0) begin
        while (port_edges < release_edge + 6) begin
          @(posedge port_clk);
        end
        grant = make_packet(11'd0, 4, 0);
        grant[4] = 8'h05;
        grant[5] = 8'd1;
        send_rx(grant);
      end
      wait_core(400);
      if (r == 0) begin
        expect_register(16'h0024, 32'd1);
      end
      if (taken.size() != first_index) begin
        fail($sformatf("%0d-cycle core reset, port clock 50 MHz: %0d cells on ing_ after it (first: path %0d, %0d bytes, first %b, abort %b)",
                       reset_cycles[r], taken.size() - first_index, taken[first_index].path,
                       taken[first_index].bytes, taken[first_index].first, taken[first_index].abort));
      end
    end
    port_half = 1.6;
    repeat (4) @(posedge port_clk);
  endtask

  // egr_free after a short core reset
  // Seven one-cell packets pass the tx FIFO at 156 MHz, then the core side is
  // reset for 4 cycles. No entry may be returned until a cell is sent again,
  // and packets of one to nine cells must then leave whole.
  task automatic egress_after_core_reset();
    cell_t cells[$];
    bytes_t packets_out[$];
    bytes_t packet;
    int free_before_ready;
    int free_after_ready;
    int pulses;

    port_half = 3.2;
    repeat (4) @(posedge port_clk);
    ring_write(16'h0010 + 16'(PATH), {21'd0, TX_HOP});
    sent = {};
    for (int i = 0; i < 7; i++) begin
      packet = make_packet(RX_HOP, 20, 70 + i);
      cells.push_back(packet_cell(packet, 0));
    end
    send_egr(cells);
    wait_core(400);
    if (sent.size() != 7) begin
      fail($sformatf("%0d one-cell packets sent on tx before the core reset, expected 7", sent.size()));
    end

    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    free_before_ready = 0;
    free_after_ready = 0;
    while (!egr_ready) begin
      @(posedge core_clk);
      free_before_ready += int'(egr_free);
    end
    repeat (400) begin
      @(posedge core_clk);
      free_after_ready += int'(egr_free);
    end
    if (free_before_ready != 0 || free_after_ready != 0) begin
      fail($sformatf("4-cycle core reset, port clock 156 MHz: %0d egr_free pulses before egr_ready rose and %0d after, with no cell sent",
                     free_before_ready, free_after_ready));
    end

    ring_write(16'h0010 + 16'(PATH), {21'd0, TX_HOP});
    sent = {};
    cells = {};
    packets_out = {};
    for (int n = 1; n <= 9; n++) begin
      packet = make_packet(RX_HOP, 32 * n - 4, 80 + n);
      packets_out.push_back(packet);
      for (int c = 0; c < n; c++) begin
        cells.push_back(packet_cell(packet, c));
      end
    end
    pulses = free_pulses;
    send_egr(cells);
    wait_core(2000);
    if (sent.size() != packets_out.size()) begin
      fail($sformatf("after the core reset %0d packets of one to nine cells left on tx, expected %0d",
                     sent.size(), packets_out.size()));
    end else begin
      foreach (packets_out[i]) begin
        if (!same_bytes(sent[i], rewrite(packets_out[i], TX_HOP))) begin
          fail($sformatf("after the core reset the %0d-cell packet left changed", i + 1));
        end
      end
    end
    if (free_pulses - pulses != cells.size() || free_entries != DEPTH) begin
      fail($sformatf("after the core reset: %0d egr_free pulses for %0d cells, %0d entries counted free",
                     free_pulses - pulses, cells.size(), free_entries));
    end
    port_half = 1.6;
    repeat (4) @(posedge port_clk);
  endtask

  // Abort at a port reset
  // The first cells of a 260-byte packet have gone on ing_ when the port is
  // reset, so the packet ends with an abort and counts in RX_ABORTS.
  task automatic abort_at_port_reset();
    logic [31:0] packets_before;
    logic [31:0] drops_before;
    logic [31:0] aborts_before;
    logic [7:0]  command;
    int          first_index;

    ring_write(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});
    ring_read(16'h0020, packets_before, command);
    ring_read(16'h0021, drops_before, command);
    ring_read(16'h0022, aborts_before, command);
    first_index = taken.size();
    send_rx(make_packet(RX_HOP, 256, 90), 20, 1'b1, 1'b1);
    @(negedge port_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
    port_rst_n = 1'b0;
    repeat (20) @(negedge port_clk);
    port_rst_n = 1'b1;
    wait_core(300);
    if (taken.size() < first_index + 2 || !taken[first_index].first || !taken[$].abort
        || taken[$].path != 4'(PATH)) begin
      fail("the packet cut by a port reset after 20 words did not end with an abort on ing_");
    end
    expect_register(16'h0020, packets_before);
    expect_register(16'h0021, drops_before);
    expect_register(16'h0022, aborts_before + 32'd1);
  endtask

  // Aborts just before a port reset
  // A 260-byte packet ends early on its 9th to 20th word, after its first
  // cells have gone, and the port is reset 0 to 7 cycles after that word for
  // 10 cycles. Or a new start follows its 5th to 12th word, and the reset
  // comes after 1 to 4 words of the new packet, while the abort waits in the
  // gearbox for the new packet's first cell. The top takes each cell at once,
  // or holds ing_take low from the packet's first word until egr_ready rises
  // again. Wherever the reset finds the abort, ing_ must carry one for the
  // packet and RX_ABORTS must step by one.
  task automatic reset_after_abort(input int delay);
    @(negedge port_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
    repeat (delay) @(negedge port_clk);
    port_rst_n = 1'b0;
    repeat (10) @(negedge port_clk);
    port_rst_n = 1'b1;
    while (!egr_ready) begin
      @(posedge core_clk);
    end
    take_enable = 1'b1;
    wait_core(60);
  endtask

  task automatic check_one_abort(input string round, input int first_index,
                                 inout logic [31:0] aborts_before, inout int misses);
    logic [31:0] aborts_after;
    logic [7:0]  command;
    int          aborts;
    bit          malformed;

    // One first cell, then cells, then one abort on the path
    aborts = 0;
    malformed = 1'b0;
    for (int i = first_index; i < taken.size(); i++) begin
      aborts += int'(taken[i].abort);
      if (taken[i].path != 4'(PATH) || taken[i].last || taken[i].first != (i == first_index)
          || taken[i].abort != (i == taken.size() - 1)) begin
        malformed = 1'b1;
      end
    end
    ring_read(16'h0022, aborts_after, command);
    if (taken.size() < first_index + 2 || malformed || aborts != 1
        || aborts_after != aborts_before + 32'd1) begin
      misses++;
      fail($sformatf("%s: %0d transfers on ing_ with %0d aborts, RX_ABORTS stepped by %0d", round,
                     taken.size() - first_index, aborts, aborts_after - aborts_before));
    end
    aborts_before = aborts_after;
  endtask

  task automatic aborts_at_port_reset();
    logic [31:0] aborts_before;
    logic [7:0]  command;
    int          first_index;
    int          rounds;
    int          misses;
    string       top;

    ring_write(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});
    ring_read(16'h0022, aborts_before, command);
    rounds = 0;
    misses = 0;
    for (int hold = 0; hold < 2; hold++) begin
      top = hold ? "holding ing_take low" : "taking at once";
      for (int last_word = 9; last_word <= 20; last_word++) begin
        for (int delay = 0; delay < 8; delay++) begin
          first_index = taken.size();
          take_enable = hold == 0;
          send_rx(make_packet(RX_HOP, 256, rounds), last_word, 1'b0, 1'b0, 1'b1);
          reset_after_abort(delay);
          check_one_abort($sformatf("end on word %0d, port reset %0d cycles later, top %s", last_word,
                                    delay, top), first_index, aborts_before, misses);
          rounds++;
        end
      end
      for (int cut_word = 5; cut_word <= 12; cut_word++) begin
        for (int words = 1; words <= 4; words++) begin
          first_index = taken.size();
          take_enable = hold == 0;
          send_rx(make_packet(RX_HOP, 256, rounds), cut_word, 1'b0, 1'b1);
          send_rx(make_packet(RX_HOP, 256, rounds + 1), words, 1'b0, 1'b1);
          reset_after_abort(0);
          check_one_abort($sformatf("new start after word %0d, port reset after %0d words of it, top %s",
                                    cut_word, words, top), first_index, aborts_before, misses);
          rounds++;
        end
      end
    end
    if (misses != 0) begin
      $display("aborts at a port reset: %0d of %0d rounds missed", misses, rounds);
    end
  endtask

  function automatic cell_t packet_cell(input bytes_t packet, input int index);
    cell_t entry;
    int cells;
    int bytes;
    cells = (packet.size() + 31) / 32;
    bytes = packet.size() - 32 * index > 32 ? 32 : packet.size() - 32 * index;
    entry.data = '0;
    for (int k = 0; k < bytes; k++) begin
      entry.data[8*k +: 8] = packet[32*index+k];
    end
    entry.path = 4'(PATH);
    entry.bytes = 6'(bytes);
    entry.first = index == 0;
    entry.last = index == cells - 1;
    entry.abort = 1'b0;
    entry.cells = 4'(cells);
    entry.pkt_bytes = 9'(packet.size());
    return entry;
  endfunction

  bytes_t packets[$];
  int     lengths[4] = '{0, 28, 60, 256};

  initial begin
    logic [31:0] value;
    logic [7:0]  command;
    int          first_index;
    int          cell_total;
    cell_t       loop[$];
    bytes_t      grant;
    bytes_t      packet;
    int          reports_before;
    int          admitted;
    bytes_t      burst[$];
    int          burst_cells;
    int          cell_total_burst;
    logic [31:0] random;
    int          small_cells;

    repeat (4) @(posedge ring_clk);
    outputs_settled = 1'b1;
    port_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    if ($isunknown({ing_valid, ing_first, ing_last, ing_abort, ing_path, egr_free, egr_ready,
                    crd_valid, tx_valid, tx_start, tx_end, ring_out_valid, scan_out, core_wake})) begin
      fail("a control output is unknown after reset");
    end

    // Ring: map, rewrite table and an address that names no register
    ring_write(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});
    ring_write(16'h0010 + 16'(PATH), {21'd0, TX_HOP});
    expect_register(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});
    expect_register(16'h0010 + 16'(PATH), {21'd0, TX_HOP});
    ring_read(16'h0030, value, command);
    if (command != 8'hc0) begin
      fail($sformatf("read of 0x030 returned command %h, expected error and done", command));
    end
    if (!egr_ready) begin
      fail("egr_ready is low after reset");
    end

    // Ring reset alone keeps the registers
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    expect_register(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});

    // Credit grants for the test path and for path 5. Path 5's credits are
    // held until its TX_HOP is written.
    grant = make_packet(11'd0, 4, 0);
    grant[4] = 8'h03;
    grant[5] = 8'd40;
    send_rx(grant);
    grant = make_packet(11'd0, 4, 0);
    grant[4] = 8'h05;
    grant[5] = 8'd17;
    send_rx(grant);
    wait_core(200);
    if (credits[PATH] != 40 || credits[5] != 0) begin
      fail($sformatf("credits returned before path 5's TX_HOP was written: path 3 %0d, path 5 %0d",
                     credits[PATH], credits[5]));
    end
    ring_write(16'h0010 + 16'd5, {21'd0, TX_HOP_OTHER});
    wait_core(200);
    if (credits[PATH] != 40 || credits[5] != 17) begin
      fail($sformatf("credits returned: path 3 %0d, path 5 %0d", credits[PATH], credits[5]));
    end

    // Packets in
    first_index = taken.size();
    foreach (lengths[i]) begin
      packet = make_packet(RX_HOP, lengths[i], i + 1);
      packets.push_back(packet);
      send_rx(packet, -1, i == 3);
    end
    wait_core(300);
    cell_total = 0;
    foreach (packets[i]) begin
      check_cells(packets[i], first_index + cell_total, 4'(PATH));
      cell_total += (packets[i].size() + 31) / 32;
    end
    if (taken.size() != first_index + cell_total) begin
      fail($sformatf("%0d cells taken, expected %0d", taken.size() - first_index, cell_total));
    end

    // Drops: bad check code, unmapped HopID, and a grant of the wrong length
    packet = make_packet(RX_HOP, 40, 9);
    packet[3] = packet[3] ^ 8'h01;
    send_rx(packet);
    send_rx(make_packet(11'h7ff, 40, 9));
    send_rx(make_packet(11'd0, 12, 9));
    wait_core(200);
    if (taken.size() != first_index + cell_total) begin
      fail("a dropped packet reached ing_");
    end

    // Short packet after its first cell: ends with an abort
    packet = make_packet(RX_HOP, 100, 7);
    send_rx(packet, 6);
    wait_core(200);
    if (taken.size() != first_index + cell_total + 2) begin
      fail($sformatf("short packet gave %0d transfers, expected a cell and an abort",
                     taken.size() - first_index - cell_total));
    end else if (!taken[$].abort || taken[$].first || taken[$].last || taken[$].path != 4'(PATH)
                 || !taken[$-1].first || taken[$-1].last) begin
      fail("short packet did not end with an abort on its path");
    end

    // Counters
    expect_register(16'h0020, 32'd4);
    expect_register(16'h0021, 32'd3);
    expect_register(16'h0022, 32'd1);
    expect_register(16'h0024, 32'd2);

    // Loop back: cells of the four packets to egr_
    for (int i = 0; i < cell_total; i++) begin
      loop.push_back(taken[first_index+i]);
    end
    free_pulses = 0;
    send_egr(loop);
    wait_core(600);
    if (sent.size() != packets.size()) begin
      fail($sformatf("%0d packets sent on tx, expected %0d", sent.size(), packets.size()));
    end else begin
      foreach (packets[i]) begin
        if (!same_bytes(sent[i], rewrite(packets[i], TX_HOP))) begin
          fail($sformatf("tx packet %0d differs", i));
        end
      end
    end
    if (free_pulses != cell_total) begin
      fail($sformatf("%0d egr_free pulses, expected %0d", free_pulses, cell_total));
    end
    expect_register(16'h0023, 32'd4);

    // Burst of back-to-back packets of random lengths, looped back
    grant = make_packet(11'd0, 4, 0);
    grant[4] = 8'h03;
    grant[5] = 8'd255;
    send_rx(grant);
    first_index = taken.size();
    burst = {};
    burst_cells = 0;
    random = 32'h1234_5678;
    for (int i = 0; i < 24; i++) begin
      random = random * 32'd1103515245 + 32'd12345;
      packet = make_packet(RX_HOP, i < 6 ? i : int'(random[24:16]) % 257, 40 + i);
      burst.push_back(packet);
      burst_cells += (packet.size() + 31) / 32;
      send_rx(packet, -1, 1'b0, 1'b0, 1'b1);
    end
    @(negedge port_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
    wait_core(600);
    if (taken.size() != first_index + burst_cells) begin
      fail($sformatf("burst: %0d cells taken, expected %0d", taken.size() - first_index,
                     burst_cells));
    end else begin
      cell_total_burst = 0;
      foreach (burst[i]) begin
        check_cells(burst[i], first_index + cell_total_burst, 4'(PATH));
        cell_total_burst += (burst[i].size() + 31) / 32;
      end
      loop = {};
      for (int i = 0; i < burst_cells; i++) begin
        loop.push_back(taken[first_index+i]);
      end
      sent = {};
      send_egr(loop);
      wait_core(2000);
      if (sent.size() != burst.size()) begin
        fail($sformatf("burst: %0d packets sent on tx, expected %0d", sent.size(), burst.size()));
      end else begin
        foreach (burst[i]) begin
          if (!same_bytes(sent[i], rewrite(burst[i], TX_HOP))) begin
            fail($sformatf("burst: tx packet %0d differs", i));
          end
        end
      end
    end

    // Packet cut by a new start after its first cell: the abort comes
    // before the first cell of the new packet
    first_index = taken.size();
    send_rx(make_packet(RX_HOP, 100, 11), 5, 1'b0, 1'b1);
    packet = make_packet(RX_HOP, 0, 12);
    send_rx(packet);
    wait_core(200);
    if (taken.size() != first_index + 3) begin
      fail($sformatf("cut packet gave %0d transfers, expected 3", taken.size() - first_index));
    end else begin
      if (!taken[first_index].first || !taken[first_index+1].abort
          || taken[first_index+1].path != 4'(PATH)) begin
        fail("cut packet did not end with an abort");
      end
      check_cells(packet, first_index + 2, 4'(PATH));
    end
    expect_register(16'h0022, 32'd2);

    // Admission: with ing_ stalled, a packet without room for all of its
    // cells is dropped whole. Two cells wait in the ing_ registers.
    take_enable = 1'b0;
    first_index = taken.size();
    admitted = 0;
    while (DEPTH - (9 * admitted > 2 ? 9 * admitted - 2 : 0) >= 9) begin
      send_rx(make_packet(RX_HOP, 256, 20 + admitted));
      admitted++;
      wait_core(100);
    end
    send_rx(make_packet(RX_HOP, 256, 30));
    wait_core(100);
    packet = make_packet(RX_HOP, 28, 31);
    send_rx(packet);
    wait_core(100);
    take_enable = 1'b1;
    wait_core(400);
    small_cells = DEPTH - (9 * admitted - 2) >= 1 ? 1 : 0;
    if (taken.size() != first_index + 9 * admitted + small_cells) begin
      fail($sformatf("with a full FIFO %0d cells were taken, expected %0d",
                     taken.size() - first_index, 9 * admitted + small_cells));
    end else if (small_cells == 1) begin
      check_cells(packet, first_index + 9 * admitted, 4'(PATH));
    end
    expect_register(16'h0021, 32'(5 - small_cells));

    // Core reset: a ring access times out while it lasts, registers are back
    // at 0, and each path's balance is reported again once its TX_HOP is
    // written
    core_rst_n = 1'b0;
    wait_core(4);
    credits = '{default: 0};
    reports_before = credit_reports;
    ring_read(16'h0000 + 16'(PATH), value, command);
    if (command != 8'h40) begin
      fail($sformatf("ring read during a core reset returned command %h, expected 40", command));
    end
    core_rst_n = 1'b1;
    wait_core(400);
    if (credit_reports != reports_before) begin
      fail($sformatf("%0d credit reports after a core reset before any TX_HOP was written",
                     credit_reports - reports_before));
    end
    ring_write(16'h0010 + 16'(PATH), {21'd0, TX_HOP});
    ring_write(16'h0010 + 16'd5, {21'd0, TX_HOP_OTHER});
    wait_core(400);
    if (credits[PATH] != 40 + 255 - cell_total - burst_cells || credits[5] != 17) begin
      fail($sformatf("after a core reset: path 3 %0d (expected %0d), path 5 %0d (expected 17)",
                     credits[PATH], 40 + 255 - cell_total - burst_cells, credits[5]));
    end
    expect_register(16'h0000 + 16'(PATH), 32'd0);
    expect_register(16'h0020, 32'd0);
    if (!egr_ready) begin
      fail("egr_ready is low after a core reset");
    end
    ring_write(16'h0000 + 16'(PATH), {1'b1, 20'd0, RX_HOP});

    // Port reset in the middle of a packet whose first cells have gone
    first_index = taken.size();
    reports_before = credit_reports;
    send_rx(make_packet(RX_HOP, 256, 13), 12, 1'b0, 1'b1);
    port_rst_n = 1'b0;
    rx_valid = 1'b0;
    wait_core(20);
    if (egr_ready) begin
      fail("egr_ready is high during a port reset");
    end
    wait_core(200);
    if (taken.size() < first_index + 2 || !taken[first_index].first || !taken[$].abort
        || taken[$].path != 4'(PATH)) begin
      fail("packet cut by a port reset did not end with an abort");
    end

    // First word after the port reset ends (two port_clk edges after the pin)
    first_index = taken.size();
    @(negedge port_clk);
    port_rst_n = 1'b1;
    @(negedge port_clk);
    packet = make_packet(RX_HOP, 4, 14);
    send_rx(packet);
    wait_core(200);
    if (taken.size() != first_index + 1) begin
      fail("first packet after a port reset was not taken");
    end else begin
      check_cells(packet, first_index, 4'(PATH));
    end
    if (!egr_ready) begin
      fail("egr_ready did not rise after a port reset");
    end

    // Balances were cleared by the port reset, so a core reset reports nothing
    core_rst_n = 1'b0;
    wait_core(4);
    core_rst_n = 1'b1;
    wait_core(20);
    ring_write(16'h0010 + 16'(PATH), {21'd0, TX_HOP});
    ring_write(16'h0010 + 16'd5, {21'd0, TX_HOP_OTHER});
    wait_core(400);
    if (credit_reports != reports_before) begin
      fail("credits were reported after a port reset");
    end

    // With nothing to do the partition lets its regional gate close
    if (core_wake) begin
      fail("core_wake is high while the partition idles");
    end

    abort_at_port_reset();
    aborts_at_port_reset();
    short_core_resets();
    egress_after_core_reset();

    if (errors == 0) begin
      $display("PASS tsch_port_smoke_tb");
    end else begin
      $display("FAIL tsch_port_smoke_tb: %0d errors", errors);
      $fatal(1, "tsch_port_smoke_tb failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FAIL tsch_port_smoke_tb: time-out");
  end

endmodule
