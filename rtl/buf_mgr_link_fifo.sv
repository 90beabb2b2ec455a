// Link write queue of one bank's link macro, oldest entry in slot 0.
// An index can be queued twice when a tail is relinked after an abort, so the
// lookup returns the youngest match, and entries leave in order.
module buf_mgr_link_fifo #(
  parameter int DEPTH = 4,
  parameter int WORD_W = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [7:0]             push_index,
  input  logic [WORD_W-1:0]      push_word,
  input  logic                   pop,

  output logic                   head_valid,
  output logic [7:0]             head_index,
  output logic [WORD_W-1:0]      head_word,
  output logic                   full,

  input  logic [7:0]             lookup_index,
  output logic [DEPTH-1:0]       lookup_match,
  input  logic [DEPTH-1:0]       select,
  output logic [WORD_W-1:0]      select_word
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]            count;
  logic [DEPTH-1:0]              valid;
  logic [DEPTH-1:0][7:0]         index;
  logic [DEPTH-1:0][WORD_W-1:0]  word;
  logic [COUNT_W-1:0]            push_slot;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      valid[s] = COUNT_W'(s) < count;
    end
  end

  assign head_valid = count != '0;
  assign head_index = index[0];
  assign head_word = word[0];
  assign full = count == COUNT_W'(DEPTH);
  assign push_slot = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (push && push_slot == COUNT_W'(s)) begin
        index[s] <= push_index;
        word[s] <= push_word;
      end else if (pop) begin
        index[s] <= index[(s + 1) % DEPTH];
        word[s] <= word[(s + 1) % DEPTH];
      end
    end
  end

  // Youngest match
  always_comb begin
    lookup_match = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (valid[s] && index[s] == lookup_index) begin
        lookup_match = '0;
        lookup_match[s] = 1'b1;
      end
    end
  end

  always_comb begin
    select_word = '0;
    for (int s = 0; s < DEPTH; s++) begin
      select_word = select_word | (word[s] & {WORD_W{select[s]}});
    end
  end

endmodule
