// Event counters of the port side, kept in Gray code for the register file
module port_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_packet,
  input  logic [1:0]  rx_drops,
  input  logic        rx_abort,
  input  logic        tx_packet,
  input  logic        grant,
  output logic [15:0] rx_packets_gray,
  output logic [15:0] rx_drops_gray,
  output logic [15:0] rx_aborts_gray,
  output logic [15:0] tx_packets_gray,
  output logic [15:0] grants_gray
);

  logic [15:0] rx_packets_count;
  logic [15:0] rx_drops_count;
  logic [15:0] rx_aborts_count;
  logic [15:0] tx_packets_count;
  logic [15:0] grants_count;

  // Two drops in one cycle
  // A cut packet and the start that cut it can both be dropped. The second
  // drop is counted in the next cycle, so that the Gray value steps by one.
  logic drop_pending;
  logic drop_step;

  assign drop_step = rx_drops != 2'd0 || drop_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= rx_drops == 2'd2 || (drop_pending && rx_drops != 2'd0);
    end
  end

  // Binary counts
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_packets_count <= '0;
      rx_drops_count   <= '0;
      rx_aborts_count  <= '0;
      tx_packets_count <= '0;
      grants_count     <= '0;
    end else begin
      rx_packets_count <= rx_packets_count + 16'(rx_packet);
      rx_drops_count   <= rx_drops_count + 16'(drop_step);
      rx_aborts_count  <= rx_aborts_count + 16'(rx_abort);
      tx_packets_count <= tx_packets_count + 16'(tx_packet);
      grants_count     <= grants_count + 16'(grant);
    end
  end

  // Gray registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_packets_gray <= '0;
      rx_drops_gray   <= '0;
      rx_aborts_gray  <= '0;
      tx_packets_gray <= '0;
      grants_gray     <= '0;
    end else begin
      rx_packets_gray <= rx_packets_count ^ (rx_packets_count >> 1);
      rx_drops_gray   <= rx_drops_count ^ (rx_drops_count >> 1);
      rx_aborts_gray  <= rx_aborts_count ^ (rx_aborts_count >> 1);
      tx_packets_gray <= tx_packets_count ^ (tx_packets_count >> 1);
      grants_gray     <= grants_count ^ (grants_count >> 1);
    end
  end

endmodule
