// Event counters of the port side, kept in Gray code for the register file
module port_counters #(
  parameter int ABORT_W = $clog2(2 * tsch_pkg::PORT_FIFO_DEPTH)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               rx_packet,
  input  logic [1:0]         rx_drops,
  input  logic [ABORT_W-1:0] abort_gray,
  input  logic               tx_packet,
  input  logic               grant,
  output logic [15:0]        rx_packets_gray,
  output logic [15:0]        rx_drops_gray,
  output logic [15:0]        rx_aborts_gray,
  output logic [15:0]        tx_packets_gray,
  output logic [15:0]        grants_gray
);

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

  // Aborts counted on the core side
  // RX_ABORTS follows the rx FIFO's count of aborts loaded for ing_, one
  // step per cycle while its low bits lag the synchronized count. Both are
  // cleared by the core reset alone.
  logic [ABORT_W-1:0] abort_gray_port;
  logic [ABORT_W-1:0] abort_count_port;
  logic [ABORT_W-1:0] aborts_counted;
  logic               abort_step;

  for (genvar i = 0; i < ABORT_W; i++) begin : g_abort_sync
    tsch_sync u_sync (
      .clk  (clk),
      .rst_n(!reset),
      .d    (abort_gray[i]),
      .q    (abort_gray_port[i])
    );
  end

  always_comb begin
    for (int i = 0; i < ABORT_W; i++) begin
      abort_count_port[i] = ^(abort_gray_port >> i);
    end
  end

  assign aborts_counted = ABORT_W'(gray_value(rx_aborts_gray));
  assign abort_step = abort_count_port != aborts_counted;

  // Gray counts
  // Each count is held in Gray code alone and steps only on its event, so
  // that its clock gate stays shut while the link idles.
  logic [4:0] step;

  assign step = {grant, tx_packet, abort_step, drop_step, rx_packet};

  function automatic logic [15:0] gray_step(input logic [15:0] code);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(code >> i);
    end
    value = value + 16'd1;
    return value ^ (value >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_packets_gray <= '0;
    end else if (step[0]) begin
      rx_packets_gray <= gray_step(rx_packets_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_drops_gray <= '0;
    end else if (step[1]) begin
      rx_drops_gray <= gray_step(rx_drops_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_aborts_gray <= '0;
    end else if (step[2]) begin
      rx_aborts_gray <= gray_step(rx_aborts_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_packets_gray <= '0;
    end else if (step[3]) begin
      tx_packets_gray <= gray_step(tx_packets_gray);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grants_gray <= '0;
    end else if (step[4]) begin
      grants_gray <= gray_step(grants_gray);
    end
  end

  // Counts step by one
  // The register file synchronizes each bit on its own.
  function automatic logic [15:0] gray_value(input logic [15:0] code);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(code >> i);
    end
    return value;
  endfunction

  logic [4:0][15:0] counts_gray;

  assign counts_gray = {grants_gray, tx_packets_gray, rx_aborts_gray, rx_drops_gray, rx_packets_gray};

  for (genvar c = 0; c < 5; c++) begin : g_step_check
    counter_one_step: assert property (@(posedge clk) disable iff (reset)
      $past(!reset) |-> gray_value(counts_gray[c]) - gray_value($past(counts_gray[c])) <= 16'd1);
  end

endmodule
