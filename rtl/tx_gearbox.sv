// Transmit gearbox on port_clk. It sends the head cell of the tx FIFO as
// 64-bit words, one per cycle, and frees the entry after its last word.
module tx_gearbox (
  input  logic        clk,
  input  logic        reset,

  input  logic        available,
  output logic [1:0]  read_word,
  input  logic [63:0] head_data,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [3:0]  head_path,
  input  logic [5:0]  head_bytes,
  output logic        pop,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_first,
  output logic        word_last,
  output logic [3:0]  word_path,
  output logic [3:0]  word_bytes,

  output logic        cell_sent,
  output logic [3:0]  cell_path,
  output logic        event_packet
);

  logic [1:0] word_index;
  logic [1:0] last_index;
  logic       cell_done;
  logic [5:0] remaining;

  assign last_index = 2'((head_bytes - 6'd1) >> 3);
  assign cell_done = word_index == last_index;
  assign remaining = head_bytes - {1'b0, word_index, 3'd0};
  assign read_word = word_index;
  assign pop = available && cell_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_index   <= '0;
      word_valid   <= 1'b0;
      word_first   <= 1'b0;
      word_last    <= 1'b0;
      word_path    <= '0;
      word_bytes   <= '0;
      cell_sent    <= 1'b0;
      cell_path    <= '0;
      event_packet <= 1'b0;
    end else begin
      word_valid   <= available;
      cell_sent    <= pop;
      event_packet <= pop && head_last;
      if (available) begin
        word_index <= cell_done ? 2'd0 : word_index + 2'd1;
        word_first <= head_first && word_index == 2'd0;
        word_last  <= head_last && cell_done;
        word_path  <= head_path;
        word_bytes <= remaining > 6'd8 ? 4'd8 : 4'(remaining);
        cell_path  <= head_path;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (available) begin
      word_data <= head_data;
    end
  end

endmodule
