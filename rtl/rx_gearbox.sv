// Receive gearbox on port_clk.
// Words of an accepted packet are written straight into the slots of the
// rx FIFO entry being filled, and the entry is committed with its cell
// description after its fourth word or the packet's last word. A cancelled
// packet with a cell already committed ends with an abort. When the cut comes
// with the first word of the next packet, the abort rides on that packet's
// first cell (abort_first) so that one cut never needs two entries at once.
module rx_gearbox (
  input  logic        clk,
  input  logic        reset,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_cancel,
  input  logic [3:0]  word_path,
  input  logic [3:0]  word_cells,
  input  logic [8:0]  word_bytes,

  output logic        write_word,
  output logic [1:0]  write_slot,
  output logic [63:0] write_data,
  output logic        commit,
  output logic        commit_has_cell,
  output logic        commit_abort,
  output logic        commit_first,
  output logic        commit_last,
  output logic [3:0]  commit_path,
  output logic [5:0]  commit_bytes,
  output logic [3:0]  commit_cells,
  output logic [8:0]  commit_pkt_bytes
);

  logic [1:0] slot;
  logic [3:0] path;
  logic [3:0] cells;
  logic [8:0] pkt_bytes;
  logic       first_pending;
  logic       abort_pending;
  logic       gone;

  logic       abort_needed;
  logic [1:0] slot_now;
  logic       first_now;
  logic [8:0] bytes_now;
  logic [5:0] last_bytes;

  assign abort_needed = word_cancel && (gone || abort_pending);
  assign slot_now = word_first ? 2'd0 : slot;
  assign first_now = word_first || first_pending;
  assign bytes_now = word_first ? word_bytes : pkt_bytes;
  assign last_bytes = {1'b0, bytes_now[4:0]} == 6'd0 ? 6'd32 : {1'b0, bytes_now[4:0]};

  // FIFO write port
  assign write_word = word_valid;
  assign write_slot = slot_now;
  assign write_data = word_data;

  assign commit = (word_valid && (word_last || slot_now == 2'd3)) || (!word_valid && abort_needed);
  assign commit_has_cell = word_valid;
  assign commit_abort = word_valid ? (word_first ? abort_needed : (first_pending && abort_pending)) : 1'b1;
  assign commit_first = word_valid && first_now;
  assign commit_last = word_valid && word_last;
  assign commit_path = word_first ? word_path : path;
  assign commit_bytes = word_last ? last_bytes : 6'd32;
  assign commit_cells = word_first ? word_cells : cells;
  assign commit_pkt_bytes = bytes_now;

  // Packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      slot          <= '0;
      path          <= '0;
      cells         <= '0;
      pkt_bytes     <= '0;
      first_pending <= 1'b0;
      abort_pending <= 1'b0;
      gone          <= 1'b0;
    end else if (word_valid) begin
      if (word_first) begin
        path          <= word_path;
        cells         <= word_cells;
        pkt_bytes     <= word_bytes;
        abort_pending <= abort_needed && !commit;
      end else if (commit) begin
        abort_pending <= 1'b0;
      end

      if (commit) begin
        slot          <= 2'd0;
        first_pending <= 1'b0;
        gone          <= !word_last;
      end else begin
        slot          <= slot_now + 2'd1;
        first_pending <= first_now;
        gone          <= word_first ? 1'b0 : gone;
      end
    end else if (word_cancel) begin
      slot          <= 2'd0;
      first_pending <= 1'b0;
      abort_pending <= 1'b0;
      gone          <= 1'b0;
    end
  end

endmodule
