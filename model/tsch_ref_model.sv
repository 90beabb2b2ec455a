`timescale 1ns/1ps

// Packet-level reference model of cresset-tsch
package tsch_ref_model;

  localparam int PORTS = 8;
  localparam int PATHS = 16;
  localparam int SLOTS = 64;
  localparam int CELLS = 1024;
  localparam int MAX_LENGTH = 256;
  localparam int GRANT_HOP = 0;

  // Register map
  localparam int NODE_TOP = 0;
  localparam int REG_PATH = 'h000;
  localparam int REG_SLOT = 'h040;
  localparam int REG_DROPS = 'h080;
  localparam int REG_SENT = 'h090;
  localparam int REG_FREE = 'h0A0;
  localparam int REG_WRITES = 'h0A1;
  localparam int REG_READS = 'h0A2;
  localparam int REG_RX_MAP = 'h000;
  localparam int REG_TX_HOP = 'h010;
  localparam int REG_RX_PACKETS = 'h020;
  localparam int REG_RX_DROPS = 'h021;
  localparam int REG_RX_ABORTS = 'h022;
  localparam int REG_TX_PACKETS = 'h023;
  localparam int REG_GRANTS = 'h024;

  localparam logic [31:0] PATH_MASK = 32'h7FFF_FF73;
  localparam logic [31:0] SLOT_MASK = 32'h0000_001F;
  localparam logic [31:0] RX_MAP_MASK = 32'h8000_07FF;
  localparam logic [31:0] TX_HOP_MASK = 32'h0000_07FF;

  typedef enum int {
    FRAME_GOOD,
    FRAME_SHORT_END,
    FRAME_OVERRUN,
    FRAME_NEW_START
  } framing_e;

  // What the block must do with a received packet
  typedef enum int {
    FATE_DELIVER,
    FATE_GRANT,
    FATE_DROP,
    FATE_CUT
  } fate_e;

  // Header check code: CRC-8, polynomial 0x07, initial value 0, bit 23 first
  function automatic logic [7:0] header_check(input logic [23:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] make_header(input int hop, input int length, input int flags);
    logic [23:0] fields;
    fields = {flags[3:0], length[8:0], hop[10:0]};
    return {header_check(fields), fields};
  endfunction

  function automatic int packet_words(input int bytes);
    return (bytes + 7) / 8;
  endfunction

  function automatic int packet_cells(input int bytes);
    return (bytes + 31) / 32;
  endfunction

  class tsch_packet;
    int ingress;
    int seq;
    int hop;
    int length;
    int flags;
    bit bad_check;
    framing_e framing;
    int cut_words;

    // Bytes of the packet as its header describes it, and the words driven
    byte unsigned content[];
    logic [63:0] words[$];
    bit start_flag[$];
    bit end_flag[$];

    // Prediction
    fate_e fate;
    int path;
    int egress;
    logic [63:0] expect_words[$];

    // Bookkeeping
    realtime first_time;
    realtime last_time;
    realtime deliver_time;
    bit in_reset;
    bit droppable;
    bit delivered;
    int epoch;

    function new();
      path = -1;
      egress = -1;
    endfunction

    function int bytes();
      return 4 + length;
    endfunction

    function int cells();
      return packet_cells(4 + length);
    endfunction

    // Words and flags for the framing, with random bytes past the packet's end
    function void build(input logic [63:0] filler[$]);
      int count;
      int total;
      logic [63:0] word;
      total = packet_words(content.size());
      words.delete();
      start_flag.delete();
      end_flag.delete();
      case (framing)
        FRAME_SHORT_END: count = cut_words;
        FRAME_NEW_START: count = cut_words;
        FRAME_OVERRUN: count = total + cut_words;
        default: count = total;
      endcase
      for (int w = 0; w < count; w++) begin
        word = filler.size() > 0 ? filler[w % filler.size()] : 64'h0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < content.size()) begin
            word[8*b +: 8] = content[8*w + b];
          end
        end
        words.push_back(word);
        start_flag.push_back(w == 0);
        end_flag.push_back(w == count - 1 && framing != FRAME_NEW_START);
      end
    endfunction
  endclass

  class tsch_model;
    logic [31:0] path_reg[PATHS];
    logic [31:0] slot_reg[SLOTS];
    logic [31:0] rx_map[PORTS][PATHS];
    logic [31:0] tx_hop[PORTS][PATHS];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int p = 0; p < PATHS; p++) begin
        path_reg[p] = '0;
        for (int n = 0; n < PORTS; n++) begin
          rx_map[n][p] = '0;
          tx_hop[n][p] = '0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_reg[s] = '0;
      end
    endfunction

    // Register map
    function bit address_exists(input int node, input int address);
      if (node == NODE_TOP) begin
        return address < 'h010
            || (address >= 'h040 && address < 'h080)
            || (address >= 'h080 && address < 'h0A0)
            || (address >= 'h0A0 && address <= 'h0A2);
      end
      return address < 'h025;
    endfunction

    function bit is_config(input int node, input int address);
      if (node == NODE_TOP) begin
        return address < 'h010 || (address >= 'h040 && address < 'h080);
      end
      return address < 'h020;
    endfunction

    function logic [31:0] config_mask(input int node, input int address);
      if (node == NODE_TOP) begin
        return address < 'h010 ? PATH_MASK : SLOT_MASK;
      end
      return address < 'h010 ? RX_MAP_MASK : TX_HOP_MASK;
    endfunction

    function void write(input int node, input int address, input logic [31:0] data);
      if (!is_config(node, address)) begin
        return;
      end
      data = data & config_mask(node, address);
      if (node == NODE_TOP) begin
        if (address < 'h010) begin
          path_reg[address] = data;
        end else begin
          slot_reg[address - 'h040] = data;
        end
      end else if (address < 'h010) begin
        rx_map[node - 1][address] = data;
      end else begin
        tx_hop[node - 1][address - 'h010] = data;
      end
    endfunction

    function logic [31:0] read(input int node, input int address);
      if (node == NODE_TOP) begin
        if (address < 'h010) return path_reg[address];
        if (address >= 'h040 && address < 'h080) return slot_reg[address - 'h040];
        if (address == REG_FREE) return CELLS;
        return '0;
      end
      if (address < 'h010) return rx_map[node - 1][address];
      if (address < 'h020) return tx_hop[node - 1][address - 'h010];
      return '0;
    endfunction

    // Path fields
    function bit path_enabled(input int path);
      return path_reg[path][0];
    endfunction

    function bit path_iso(input int path);
      return path_reg[path][1];
    endfunction

    function int path_egress(input int path);
      return int'(path_reg[path][6:4]);
    endfunction

    function int path_limit(input int path);
      return int'(path_reg[path][30:20]);
    endfunction

    // RX_MAP lookup, lowest path first
    function int lookup(input int port, input int hop);
      for (int p = 0; p < PATHS; p++) begin
        if (rx_map[port][p][31] && int'(rx_map[port][p][10:0]) == hop) begin
          return p;
        end
      end
      return -1;
    endfunction

    // Path of a transmitted packet from its port and rewritten HopID
    function int tx_path(input int port, input int hop);
      for (int p = 0; p < PATHS; p++) begin
        if (path_enabled(p) && path_egress(p) == port && int'(tx_hop[port][p][10:0]) == hop) begin
          return p;
        end
      end
      return -1;
    endfunction

    function void predict(tsch_packet packet);
      packet.path = -1;
      packet.egress = -1;
      packet.expect_words.delete();
      if (packet.bad_check || packet.length > MAX_LENGTH) begin
        packet.fate = FATE_DROP;
        return;
      end
      if (packet.hop == GRANT_HOP) begin
        packet.fate = (packet.length == 4 && packet.framing == FRAME_GOOD) ? FATE_GRANT : FATE_DROP;
        return;
      end
      packet.path = lookup(packet.ingress, packet.hop);
      if (packet.path < 0) begin
        packet.fate = FATE_DROP;
        return;
      end
      if (packet.framing != FRAME_GOOD) begin
        packet.fate = FATE_CUT;
        return;
      end
      packet.fate = FATE_DELIVER;
      packet.egress = path_egress(packet.path);
      expect_tx(packet);
    endfunction

    // Transmitted words: egress HopID, new check code, zero past the end
    function void expect_tx(tsch_packet packet);
      byte unsigned out[];
      logic [31:0] header;
      logic [63:0] word;
      out = packet.content;
      header = {out[3], out[2], out[1], out[0]};
      header[10:0] = tx_hop[packet.egress][packet.path][10:0];
      header[31:24] = header_check(header[23:0]);
      for (int b = 0; b < 4; b++) begin
        out[b] = header[8*b +: 8];
      end
      packet.expect_words.delete();
      for (int w = 0; w < packet_words(out.size()); w++) begin
        word = '0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < out.size()) begin
            word[8*b +: 8] = out[8*w + b];
          end
        end
        packet.expect_words.push_back(word);
      end
    endfunction

    // Grant word fields
    function int grant_path(tsch_packet packet);
      return int'(packet.words[0][35:32]);
    endfunction

    function int grant_count(tsch_packet packet);
      return int'(packet.words[0][47:40]);
    endfunction
  endclass

endpackage
