`timescale 1ns/1ps

// Shared state of the testbench: packet queues, link partners, scoreboard
package tsch_tb_pkg;

  import tsch_ref_model::*;

  localparam int MAX_ERRORS = 20;

  // Reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  // Random numbers (xorshift), the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  tsch_model model = new();

  // Port agents
  tsch_packet data_queue[PORTS][$];
  tsch_packet grant_queue[PORTS][$];
  bit rx_pause[PORTS];
  int gap_inside_percent[PORTS];
  int gap_between_max[PORTS];
  int start_spacing[PORTS];
  bit port_reset_request[PORTS];
  bit port_in_reset[PORTS];
  bit tx_cut_allowed[PORTS];
  bit tx_in_packet[PORTS];
  bit egress_reset[PORTS];
  bit outputs_checked = 1'b0;
  bit rx_busy[PORTS];
  longint port_cycles[PORTS];

  // Core reset seen by the agents
  bit core_in_reset = 1'b1;
  realtime core_reset_end = 0.0;
  int core_epoch = 0;
  realtime old_epoch_deadline = 0.0;

  // Link partners: grants since the link came up, against cells received
  int credit_cap[PORTS][PATHS];
  longint credit_granted[PORTS][PATHS];
  longint credit_received[PORTS][PATHS];
  int credit_pending[PORTS][PATHS];
  int credit_idle[PORTS][PATHS];
  bit credit_auto[PORTS];
  int credit_chunk[PORTS];
  int credit_delay[PORTS];
  bit grant_hold[PORTS];
  longint grants_driven[PORTS];

  // Sequence numbers per ingress port and path
  int next_seq[PORTS][PATHS];

  // Loss allowed for packets sent now (overload phases)
  bit loss_allowed = 1'b0;

  function automatic void agents_init();
    for (int n = 0; n < PORTS; n++) begin
      data_queue[n].delete();
      grant_queue[n].delete();
      rx_pause[n] = 1'b0;
      gap_inside_percent[n] = 0;
      gap_between_max[n] = 0;
      start_spacing[n] = 0;
      port_reset_request[n] = 1'b1;
      tx_cut_allowed[n] = 1'b1;
      egress_reset[n] = 1'b0;
      credit_auto[n] = 1'b1;
      credit_chunk[n] = 8;
      credit_delay[n] = 0;
      grant_hold[n] = 1'b0;
      grants_driven[n] = 0;
      for (int p = 0; p < PATHS; p++) begin
        credit_cap[n][p] = 64;
        next_seq[n][p] = 0;
      end
      partner_reset(n);
    end
  endfunction

  // Packet building
  function automatic tsch_packet make_packet(input int port, input int hop, input int length,
                                             input int path_tag = -1,
                                             input framing_e framing = FRAME_GOOD,
                                             input int cut_words = 0,
                                             input bit bad_check = 1'b0);
    tsch_packet packet;
    logic [31:0] header;
    logic [63:0] filler[$];
    int seq;
    packet = new();
    packet.ingress = port;
    packet.hop = hop;
    packet.length = length;
    packet.framing = framing;
    packet.cut_words = cut_words;
    packet.bad_check = bad_check;
    seq = 0;
    if (path_tag >= 0) begin
      seq = next_seq[port][path_tag];
      next_seq[port][path_tag] = (seq + 1) & 16'hFFFF;
    end
    packet.seq = seq;
    packet.flags = seq & 15;
    header = make_header(hop, length > 511 ? 511 : length, packet.flags);
    if (bad_check) begin
      header[31:24] = header[31:24] ^ (8'h01 << random_range(0, 7));
    end
    packet.content = new[4 + (length > MAX_LENGTH ? MAX_LENGTH : length)];
    for (int b = 0; b < 4; b++) begin
      packet.content[b] = header[8*b +: 8];
    end
    for (int b = 4; b < packet.content.size(); b++) begin
      packet.content[b] = 8'(random_word());
    end

    // Tag: sequence, ingress and path in the first payload bytes
    if (packet.content.size() > 4) packet.content[4] = seq[7:0];
    if (packet.content.size() > 5) packet.content[5] = seq[15:8];
    if (packet.content.size() > 6) packet.content[6] = 8'(port);
    if (packet.content.size() > 7) packet.content[7] = 8'(path_tag);

    filler.push_back({random_word(), random_word()});
    filler.push_back({random_word(), random_word()});
    packet.build(filler);
    return packet;
  endfunction

  // A well-formed data packet on a path mapped at this port
  function automatic tsch_packet make_data(input int port, input int path, input int length);
    int hop;
    hop = int'(model.rx_map[port][path][10:0]);
    return make_packet(port, hop, length, path);
  endfunction

  function automatic tsch_packet make_grant(input int port, input int path, input int count,
                                            input int length = 4);
    tsch_packet packet;
    logic [31:0] header;
    logic [63:0] no_filler[$];
    packet = new();
    packet.ingress = port;
    packet.hop = GRANT_HOP;
    packet.length = length;
    packet.framing = FRAME_GOOD;
    header = make_header(GRANT_HOP, length, 0);
    packet.content = new[4 + length];
    for (int b = 0; b < packet.content.size(); b++) begin
      packet.content[b] = 8'h00;
    end
    for (int b = 0; b < 4; b++) begin
      packet.content[b] = header[8*b +: 8];
    end
    packet.content[4] = 8'(path & 15);
    packet.content[5] = 8'(count);
    packet.build(no_filler);
    return packet;
  endfunction

  function automatic void send(input tsch_packet packet);
    data_queue[packet.ingress].push_back(packet);
  endfunction

  function automatic bit any_rx_busy();
    for (int n = 0; n < PORTS; n++) begin
      if (rx_busy[n]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int queued_packets();
    int total;
    total = 0;
    for (int n = 0; n < PORTS; n++) begin
      total += data_queue[n].size() + int'(rx_busy[n]);
    end
    return total;
  endfunction

  // Link partner
  function automatic void partner_reset(input int port);
    grant_queue[port].delete();
    for (int p = 0; p < PATHS; p++) begin
      credit_granted[port][p] = 0;
      credit_received[port][p] = 0;
      credit_pending[port][p] = 0;
      credit_idle[port][p] = 0;
    end
  endfunction

  function automatic void queue_grant(input int port, input int path, input int count);
    int part;
    while (count > 0) begin
      part = count > 255 ? 255 : count;
      grant_queue[port].push_back(make_grant(port, path, part));
      count -= part;
    end
  endfunction

  // Grants every path leaving on the port its partner's buffer
  function automatic void partner_link_up(input int port);
    for (int p = 0; p < PATHS; p++) begin
      if (model.path_enabled(p) && model.path_egress(p) == port && credit_cap[port][p] > 0) begin
        queue_grant(port, p, credit_cap[port][p]);
      end
    end
  endfunction

  class tsch_scoreboard;
    tsch_packet expected[PATHS][PORTS][$];
    tsch_packet packets[$];

    longint rx_deliver[PORTS];
    longint rx_drop[PORTS];
    longint rx_cut[PORTS];
    longint rx_grant[PORTS];
    longint rx_reset_hit[PORTS];
    longint tx_packets[PORTS];
    longint path_sent[PATHS];
    longint path_cells[PATHS];
    longint path_lost[PATHS];
    longint port_cells[PORTS];
    longint delivered_total;
    longint lost_total;

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PATHS; p++) begin
        for (int n = 0; n < PORTS; n++) begin
          expected[p][n].delete();
        end
        path_sent[p] = 0;
        path_cells[p] = 0;
        path_lost[p] = 0;
      end
      for (int n = 0; n < PORTS; n++) begin
        rx_deliver[n] = 0;
        rx_drop[n] = 0;
        rx_cut[n] = 0;
        rx_grant[n] = 0;
        rx_reset_hit[n] = 0;
        tx_packets[n] = 0;
        port_cells[n] = 0;
      end
      packets.delete();
      delivered_total = 0;
      lost_total = 0;
    endfunction

    // A packet has been driven whole on rx
    function void received(tsch_packet packet);
      int grant_to;
      model.predict(packet);
      packet.epoch = core_epoch;
      packet.droppable = loss_allowed || packet.in_reset
                         || (packet.fate == FATE_DELIVER && egress_reset[packet.egress]);
      if (packet.in_reset) begin
        rx_reset_hit[packet.ingress]++;
        if (packet.fate == FATE_DELIVER) begin
          expected[packet.path][packet.ingress].push_back(packet);
        end
        return;
      end
      case (packet.fate)
        FATE_DELIVER: begin
          rx_deliver[packet.ingress]++;
          expected[packet.path][packet.ingress].push_back(packet);
          packets.push_back(packet);
        end
        FATE_DROP: rx_drop[packet.ingress]++;
        FATE_CUT: rx_cut[packet.ingress]++;
        FATE_GRANT: begin
          rx_grant[packet.ingress]++;
          grant_to = model.grant_path(packet);
          credit_granted[packet.ingress][grant_to] += model.grant_count(packet);
        end
        default: ;
      endcase
    endfunction

    // Every packet not yet delivered that involves the port may be lost
    function void port_reset(input int port);
      for (int p = 0; p < PATHS; p++) begin
        for (int n = 0; n < PORTS; n++) begin
          for (int i = 0; i < expected[p][n].size(); i++) begin
            if (n == port || expected[p][n][i].egress == port) begin
              expected[p][n][i].droppable = 1'b1;
            end
          end
        end
      end
    endfunction

    function void core_reset();
      for (int p = 0; p < PATHS; p++) begin
        for (int n = 0; n < PORTS; n++) begin
          for (int i = 0; i < expected[p][n].size(); i++) begin
            expected[p][n][i].droppable = 1'b1;
          end
        end
      end
    endfunction

    function bit same_words(input logic [63:0] a[$], input logic [63:0] b[$]);
      if (a.size() != b.size()) return 1'b0;
      foreach (a[i]) begin
        if (a[i] !== b[i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // A packet has left a port whole; returns its path or -1
    function int transmitted(input int port, input logic [63:0] words[$], input realtime now);
      int path;
      int hop;
      int best_port;
      int best_index;
      tsch_packet packet;
      logic [31:0] header;
      int length;

      header = words[0][31:0];
      hop = int'(header[10:0]);
      length = int'(header[19:11]);
      path = model.tx_path(port, hop);
      tx_packets[port]++;
      if (path < 0) begin
        fail($sformatf("port %0d sent a packet with HopID %0d that no path of this port uses (header %08h)",
                       port, hop, header));
        return -1;
      end
      if (header[31:24] !== header_check(header[23:0])) begin
        fail($sformatf("port %0d path %0d: check code %02h, expected %02h", port, path,
                       header[31:24], header_check(header[23:0])));
      end
      if (words.size() != packet_words(4 + length)) begin
        fail($sformatf("port %0d path %0d: %0d words for a length of %0d", port, path,
                       words.size(), length));
      end

      // Earliest matching packet over the path's ingress streams
      best_port = -1;
      best_index = 0;
      for (int n = 0; n < PORTS; n++) begin
        for (int i = 0; i < expected[path][n].size(); i++) begin
          if (best_port >= 0 && i >= best_index) break;
          if (same_words(expected[path][n][i].expect_words, words)) begin
            best_port = n;
            best_index = i;
            break;
          end
        end
      end
      if (best_port < 0) begin
        fail($sformatf("port %0d path %0d: packet matches nothing sent (header %08h, %0d words)",
                       port, path, header, words.size()));
        for (int n = 0; n < PORTS; n++) begin
          if (expected[path][n].size() > 0) begin
            show_difference(expected[path][n][0], words);
          end
        end
        return path;
      end

      // Packets skipped on this stream were dropped
      for (int i = 0; i < best_index; i++) begin
        packet = expected[path][best_port].pop_front();
        lose(packet);
      end
      packet = expected[path][best_port].pop_front();
      if (packet.epoch != core_epoch && now > old_epoch_deadline) begin
        fail($sformatf("port %0d path %0d: packet %0d from port %0d sent before the core reset left after it",
                       port, path, packet.seq, packet.ingress));
      end
      if (packet.egress != port) begin
        fail($sformatf("path %0d: packet left on port %0d, its egress is %0d", path, port, packet.egress));
      end
      packet.delivered = 1'b1;
      packet.deliver_time = now;
      path_sent[path]++;
      path_cells[path] += packet.cells();
      port_cells[port] += packet.cells();
      delivered_total++;
      return path;
    endfunction

    // The oldest packet awaited on a stream, word by word against what came
    function void show_difference(tsch_packet packet, input logic [63:0] words[$]);
      int count;
      count = packet.expect_words.size() > words.size() ? packet.expect_words.size() : words.size();
      $display("  oldest awaited: packet %0d from port %0d, %0d bytes", packet.seq, packet.ingress, packet.bytes());
      for (int w = 0; w < count && w < 40; w++) begin
        $display("  word %2d expected %016h got %016h%s", w,
                 w < packet.expect_words.size() ? packet.expect_words[w] : 64'h0,
                 w < words.size() ? words[w] : 64'h0,
                 (w < packet.expect_words.size() && w < words.size()
                  && packet.expect_words[w] === words[w]) ? "" : "  <<");
      end
    endfunction

    function void lose(tsch_packet packet);
      path_lost[packet.path]++;
      lost_total++;
      if (!packet.droppable) begin
        fail($sformatf("path %0d: packet %0d from port %0d (%0d bytes) was lost or overtaken",
                       packet.path, packet.seq, packet.ingress, packet.bytes()));
      end
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int p = 0; p < PATHS; p++) begin
        for (int n = 0; n < PORTS; n++) begin
          total += expected[p][n].size();
        end
      end
      return total;
    endfunction

    function int pending_firm();
      int total;
      total = 0;
      for (int p = 0; p < PATHS; p++) begin
        for (int n = 0; n < PORTS; n++) begin
          for (int i = 0; i < expected[p][n].size(); i++) begin
            total += int'(!expected[p][n][i].droppable);
          end
        end
      end
      return total;
    endfunction

    // Packets still waiting at the end were dropped
    function void close();
      tsch_packet packet;
      for (int p = 0; p < PATHS; p++) begin
        for (int n = 0; n < PORTS; n++) begin
          while (expected[p][n].size() > 0) begin
            packet = expected[p][n].pop_front();
            if (!packet.droppable) begin
              fail($sformatf("path %0d: packet %0d from port %0d (%0d bytes) was never delivered",
                             p, packet.seq, n, packet.bytes()));
            end
            path_lost[p]++;
            lost_total++;
          end
        end
      end
    endfunction
  endclass

  tsch_scoreboard scoreboard = new();

  // Counters read through the ring at the end of a run
  typedef struct {
    longint rx_packets[PORTS];
    longint rx_drops[PORTS];
    longint rx_aborts[PORTS];
    longint tx_packets[PORTS];
    longint grants[PORTS];
    longint drops[PATHS];
    longint sent[PATHS];
  } counters_t;

endpackage
