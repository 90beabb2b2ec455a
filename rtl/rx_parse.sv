// Receive parser on port_clk.
// Each packet is checked at its first word (check code, HopID map, length
// and room in the rx FIFO for all of its cells) and then either forwarded
// word by word to the gearbox or discarded up to its rx_end. A packet that
// ends early, runs past its length or is cut by a new start is cancelled, and
// the gearbox turns that into an abort if a cell of it has already gone.
// Credit grants on HopID 0 go to the credit logic. The input registers run
// on the free port clock and the rest on the receive side's gated clock,
// which is open in the cycle after any valid input.
module rx_parse #(
  parameter int DEPTH = tsch_pkg::PORT_FIFO_DEPTH
) (
  input  logic                       clk,
  input  logic                       clk_gated,
  input  logic                       reset,

  input  logic [63:0]                rx_data,
  input  logic                       rx_valid,
  input  logic                       rx_start,
  input  logic                       rx_end,

  input  logic [tsch_pkg::PATHS-1:0] map_enable,
  input  logic [10:0]                map_hop [tsch_pkg::PATHS],
  input  logic [$clog2(DEPTH+1)-1:0] free_entries,
  input  logic                       commit_now,

  output logic                       in_valid,
  output logic                       word_valid,
  output logic [63:0]                word_data,
  output logic                       word_first,
  output logic                       word_last,
  output logic                       word_cancel,
  output logic [3:0]                 word_path,
  output logic [3:0]                 word_cells,
  output logic [8:0]                 word_bytes,

  output logic                       grant_valid,
  output logic [3:0]                 grant_path,
  output logic [7:0]                 grant_count,

  output logic                       event_packet,
  output logic [1:0]                 event_drops,
  output logic                       event_grant
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    DISCARD
  } mode_t;

  // Input registers
  logic [63:0] in_data;
  logic        in_start;
  logic        in_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_start <= rx_start;
      in_end   <= rx_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      in_data <= rx_data;
    end
  end

  // Header fields
  logic [10:0] hop;
  logic [8:0]  length;
  logic [7:0]  hec;
  logic [7:0]  hec_expected;
  logic [8:0]  pkt_bytes;
  logic [5:0]  pkt_words;
  logic [4:0]  pkt_cells;

  assign hop = in_data[10:0];
  assign length = in_data[19:11];
  assign hec = in_data[31:24];
  assign pkt_bytes = length + 9'd4;
  assign pkt_words = 6'(({1'b0, length} + 10'd11) >> 3);
  assign pkt_cells = 5'(({1'b0, length} + 10'd35) >> 5);

  header_crc u_crc (
    .header(in_data[23:0]),
    .crc   (hec_expected)
  );

  // HopID map, lowest path wins
  logic       mapped;
  logic [3:0] mapped_path;

  always_comb begin
    mapped = 1'b0;
    mapped_path = '0;
    for (int p = tsch_pkg::PATHS - 1; p >= 0; p--) begin
      if (map_enable[p] && map_hop[p] == hop) begin
        mapped = 1'b1;
        mapped_path = 4'(p);
      end
    end
  end

  // Room for all cells
  // A cell committed by the gearbox in this cycle is not yet in free_entries.
  logic [5:0] room_needed;
  logic       room_ok;
  assign room_needed = {1'b0, pkt_cells} + {5'd0, commit_now};
  assign room_ok = 6'(free_entries) >= room_needed;

  // Packet state
  mode_t      mode;
  logic [5:0] words_left;
  logic [1:0] slot;
  logic       gone;

  logic start;
  logic word;
  logic header_ok;
  logic is_grant;
  logic grant_ok;
  logic admit;
  logic length_done;
  logic cell_done;
  logic cut;
  logic old_drop;

  assign start = in_valid && in_start;
  assign word = in_valid && !in_start;
  assign header_ok = hec == hec_expected;
  assign is_grant = hop == 11'd0;
  assign grant_ok = header_ok && is_grant && length == 9'd4 && in_end;
  assign admit = header_ok && !is_grant && length <= 9'(tsch_pkg::MAX_PKT_BYTES - 4) && mapped && room_ok;
  assign length_done = words_left == 6'd1;
  assign cell_done = slot == 2'd3;
  assign cut = start && mode == ACCEPT;
  assign old_drop = cut && !gone;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      mode         <= IDLE;
      words_left   <= '0;
      slot         <= '0;
      gone         <= 1'b0;
      word_valid   <= 1'b0;
      word_first   <= 1'b0;
      word_last    <= 1'b0;
      word_cancel  <= 1'b0;
      word_path    <= '0;
      word_cells   <= '0;
      word_bytes   <= '0;
      grant_valid  <= 1'b0;
      grant_path   <= '0;
      grant_count  <= '0;
      event_packet <= 1'b0;
      event_drops  <= '0;
      event_grant  <= 1'b0;
    end else begin
      word_valid   <= 1'b0;
      word_first   <= 1'b0;
      word_last    <= 1'b0;
      word_cancel  <= 1'b0;
      grant_valid  <= 1'b0;
      event_packet <= 1'b0;
      event_drops  <= '0;
      event_grant  <= 1'b0;

      if (start) begin
        // Packet in progress cut by this start
        if (cut) begin
          word_cancel <= 1'b1;
        end

        slot <= 2'd1;
        gone <= 1'b0;
        words_left <= pkt_words - 6'd1;
        word_path <= mapped_path;
        word_cells <= 4'(pkt_cells);
        word_bytes <= pkt_bytes;

        if (grant_ok) begin
          grant_valid <= 1'b1;
          grant_path  <= in_data[35:32];
          grant_count <= in_data[47:40];
          event_grant <= 1'b1;
          event_drops <= {1'b0, old_drop};
          mode        <= IDLE;
        end else if (admit && pkt_words == 6'd1 && in_end) begin
          word_valid   <= 1'b1;
          word_first   <= 1'b1;
          word_last    <= 1'b1;
          event_packet <= 1'b1;
          event_drops  <= {1'b0, old_drop};
          mode         <= IDLE;
        end else if (admit && pkt_words != 6'd1 && !in_end) begin
          word_valid  <= 1'b1;
          word_first  <= 1'b1;
          event_drops <= {1'b0, old_drop};
          mode        <= ACCEPT;
        end else begin
          event_drops <= {old_drop, !old_drop};
          mode        <= in_end ? IDLE : DISCARD;
        end
      end else if (word) begin
        case (mode)
          ACCEPT: begin
            if (length_done && in_end) begin
              word_valid   <= 1'b1;
              word_last    <= 1'b1;
              event_packet <= 1'b1;
              mode         <= IDLE;
            end else if (length_done || in_end) begin
              // Short or overlong
              word_cancel <= 1'b1;
              event_drops <= {1'b0, !gone};
              mode        <= in_end ? IDLE : DISCARD;
            end else begin
              word_valid <= 1'b1;
              words_left <= words_left - 6'd1;
              slot       <= slot + 2'd1;
              if (cell_done) begin
                gone <= 1'b1;
              end
            end
          end

          DISCARD: begin
            if (in_end) begin
              mode <= IDLE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (in_valid) begin
      word_data <= in_data;
    end
  end

endmodule
