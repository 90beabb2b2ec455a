// Transmit header rewrite on port_clk. The first word of a packet gets its
// path's HopID and a new check code, and bytes past the packet's end are sent
// as zero.
module tx_rewrite (
  input  logic        clk,
  input  logic        reset,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [3:0]  word_path,
  input  logic [3:0]  word_bytes,
  input  logic [10:0] tx_hop [tsch_pkg::PATHS],

  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_start,
  output logic        tx_end
);

  // Header
  logic [23:0] header;
  logic [7:0]  hec;

  assign header = {word_data[23:11], tx_hop[word_path]};

  header_crc u_crc (
    .header(header),
    .crc   (hec)
  );

  // Byte mask of the last word
  logic [63:0] mask;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mask[8*k +: 8] = (!word_last || 4'(k) < word_bytes) ? 8'hff : 8'h00;
    end
  end

  logic [63:0] rewritten;

  assign rewritten = word_first ? {word_data[63:32], hec, header} : word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
      tx_end   <= 1'b0;
    end else begin
      tx_data  <= word_valid ? rewritten & mask : '0;
      tx_valid <= word_valid;
      tx_start <= word_valid && word_first;
      tx_end   <= word_valid && word_last;
    end
  end

endmodule
