// Register file of the partition on core_clk, behind its ring node.
// The HopID map and rewrite table are held here and copied to the port side
// after every write, with a flag per path that its TX_HOP has been written
// since the core reset. The port-side counters arrive in Gray code and are
// converted to binary in the cycle after the read. The node's core side and
// the counter synchronizers run behind the partition's regional gate, which
// the frame node's wake opens for each frame.
module port_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_clk,
  input  logic        core_clk_gated,
  input  logic        core_reset,
  output logic        wake,

  input  logic [15:0] rx_packets_gray,
  input  logic [15:0] rx_drops_gray,
  input  logic [15:0] rx_aborts_gray,
  input  logic [15:0] tx_packets_gray,
  input  logic [15:0] grants_gray,

  output logic [tsch_pkg::PATHS-1:0] map_enable,
  output logic [10:0] map_hop [tsch_pkg::PATHS],
  output logic [10:0] tx_hop [tsch_pkg::PATHS],
  output logic [tsch_pkg::PATHS-1:0] tx_hop_written,
  output logic        update
);

  localparam int PATHS = tsch_pkg::PATHS;
  localparam int COUNTERS = 5;

  // Ring node
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] reg_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] reg_rdata;
  logic        reg_error;

  ring_frame_node u_frame_node (
    .ring_clk  (ring_clk),
    .ring_rst_n(!ring_reset),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .core_clk  (core_clk_gated),
    .core_rst_n(!core_reset),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .wake_clk  (core_clk),
    .wake      (wake)
  );

  // Counter synchronizers
  logic [15:0] counter_gray [COUNTERS];
  logic [15:0] counter_core [COUNTERS];

  assign counter_gray[0] = rx_packets_gray;
  assign counter_gray[1] = rx_drops_gray;
  assign counter_gray[2] = rx_aborts_gray;
  assign counter_gray[3] = tx_packets_gray;
  assign counter_gray[4] = grants_gray;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    for (genvar b = 0; b < 16; b++) begin : g_bit
      tsch_sync u_sync (
        .clk  (core_clk_gated),
        .rst_n(!core_reset),
        .d    (counter_gray[c][b]),
        .q    (counter_core[c][b])
      );
    end
  end

  // Address decode
  logic       table_hit;
  logic       counter_hit;
  logic [3:0] path;
  logic [2:0] counter;

  assign table_hit = reg_addr[15:5] == 11'd0;
  assign counter_hit = reg_addr[15:3] == 13'h004 && reg_addr[2:0] < 3'(COUNTERS);
  assign path = reg_addr[3:0];
  assign counter = reg_addr[2:0];

  // Writes
  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      map_enable     <= '0;
      tx_hop_written <= '0;
      update         <= 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        map_hop[p] <= '0;
        tx_hop[p]  <= '0;
      end
    end else if (reg_valid && reg_write && table_hit) begin
      update <= !update;
      if (!reg_addr[4]) begin
        map_enable[path] <= reg_wdata[31];
        map_hop[path]    <= reg_wdata[10:0];
      end else begin
        tx_hop[path]         <= reg_wdata[10:0];
        tx_hop_written[path] <= 1'b1;
      end
    end
  end

  // Reads
  logic [15:0] counter_value;

  always_comb begin
    case (counter)
      3'd0: counter_value = counter_core[0];
      3'd1: counter_value = counter_core[1];
      3'd2: counter_value = counter_core[2];
      3'd3: counter_value = counter_core[3];
      default: counter_value = counter_core[4];
    endcase
  end

  logic        read_enable;
  logic [15:0] read_value;
  logic        read_counter;
  logic        read_error;

  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      read_enable  <= 1'b0;
      read_value   <= '0;
      read_counter <= 1'b0;
      read_error   <= 1'b0;
    end else if (reg_valid) begin
      read_enable  <= table_hit && !reg_addr[4] && map_enable[path];
      read_counter <= counter_hit;
      read_error   <= !table_hit && !counter_hit;
      if (table_hit && !reg_addr[4]) begin
        read_value <= {5'd0, map_hop[path]};
      end else if (table_hit) begin
        read_value <= {5'd0, tx_hop[path]};
      end else if (counter_hit) begin
        read_value <= counter_value;
      end else begin
        read_value <= '0;
      end
    end
  end

  // Counters leave Gray code here
  always_comb begin
    reg_rdata = {read_enable, 15'd0, read_value};
    if (read_counter) begin
      for (int i = 0; i < 16; i++) begin
        reg_rdata[i] = ^(read_value >> i);
      end
    end
  end

  assign reg_error = read_error;

endmodule
