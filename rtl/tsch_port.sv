// Port partition of cresset-tsch.
// Received packets are checked, cut into cells and passed through the rx
// FIFO to the top on ing_. Cells from the top on egr_ go through the tx FIFO
// and leave on tx with the path's HopID. Link credits return on crd_, and the
// partition's registers sit behind its node on the register ring.
module tsch_port #(
  parameter int PORT_FIFO_DEPTH = tsch_pkg::PORT_FIFO_DEPTH
) (
  input  logic                                  port_clk,
  input  logic                                  port_rst_n,
  input  logic [63:0]                           rx_data,
  input  logic                                  rx_valid,
  input  logic                                  rx_start,
  input  logic                                  rx_end,
  output logic [63:0]                           tx_data,
  output logic                                  tx_valid,
  output logic                                  tx_start,
  output logic                                  tx_end,

  input  logic                                  core_clk,
  input  logic                                  core_free_clk,
  input  logic                                  core_rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic [7:0]                            ring_in_data,
  input  logic                                  ring_in_valid,
  output logic [7:0]                            ring_out_data,
  output logic                                  ring_out_valid,
  input  logic                                  scan_en,
  input  logic [tsch_pkg::PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [tsch_pkg::PORT_SCAN_CHAINS-1:0] scan_out,

  output logic                                  ing_valid,
  output logic [tsch_pkg::CELL_BITS-1:0]        ing_data,
  output logic [tsch_pkg::PATH_W-1:0]           ing_path,
  output logic [tsch_pkg::BYTES_W-1:0]          ing_bytes,
  output logic                                  ing_first,
  output logic                                  ing_last,
  output logic                                  ing_abort,
  output logic [tsch_pkg::PKT_CELLS_W-1:0]      ing_cells,
  output logic [tsch_pkg::PKT_BYTES_W-1:0]      ing_pkt_bytes,
  input  logic                                  ing_take,

  input  logic                                  egr_wake,
  input  logic                                  egr_valid,
  input  logic [tsch_pkg::CELL_BITS-1:0]        egr_data,
  input  logic [tsch_pkg::PATH_W-1:0]           egr_path,
  input  logic [tsch_pkg::BYTES_W-1:0]          egr_bytes,
  input  logic                                  egr_first,
  input  logic                                  egr_last,
  output logic                                  egr_free,
  output logic                                  egr_ready,

  output logic                                  crd_valid,
  output logic [tsch_pkg::PATH_W-1:0]           crd_path,
  output logic [7:0]                            crd_count,

  output logic                                  core_wake
);

  localparam int DEPTH = PORT_FIFO_DEPTH;
  localparam int PATHS = tsch_pkg::PATHS;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [tsch_pkg::PORT_SCAN_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // Reset synchronizers
  logic port_rst_sync_n;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  tsch_reset_sync u_port_reset_sync (
    .clk      (port_clk),
    .rst_n_in (port_rst_n),
    .rst_n_out(port_rst_sync_n)
  );

  tsch_reset_sync u_core_reset_sync (
    .clk      (core_free_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  tsch_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_rst_sync_n)
  );

  logic port_reset;
  logic core_reset;
  logic ring_reset;

  assign port_reset = !port_rst_sync_n;
  assign core_reset = !core_rst_sync_n;
  assign ring_reset = !ring_rst_sync_n;

  // FIFO reset unit
  logic port_side_reset;
  logic port_core_reset;
  logic core_side_reset;
  logic core_reset_request;
  logic link_ready;
  logic gate_enable;

  fifo_reset u_fifo_reset (
    .port_clk       (port_clk),
    .port_reset     (port_reset),
    .core_clk       (core_free_clk),
    .core_reset     (core_reset),
    .gate_enable    (gate_enable),
    .port_side_reset(port_side_reset),
    .port_core_reset(port_core_reset),
    .core_side_reset(core_side_reset),
    .core_reset_request(core_reset_request),
    .link_ready     (link_ready)
  );

  // Regional gate wake, one cycle ahead
  // The top gates core_clk for this partition and brings the free-running
  // clock in on core_free_clk. Its gate opens on core_wake or on its own copy
  // of egr_wake_held, so egr_wake opens it for the edge that takes the cell
  // into the egr_ input register, and egr_wake_held for the tx FIFO write
  // after it.
  logic egr_wake_held;
  logic read_wake;
  logic ring_wake;

  always_ff @(posedge core_free_clk) begin
    if (core_reset) begin
      egr_wake_held <= 1'b0;
      core_wake     <= 1'b1;
    end else begin
      egr_wake_held <= egr_wake;
      core_wake     <= core_side_reset || egr_wake_held || read_wake || ring_wake;
    end
  end

  // The gate's enable for the next edge, as the top forms it
  assign gate_enable = core_wake || egr_wake_held;

  // Port clock gates
  // Each side's gate closes while its pipeline is empty. The input capture
  // registers, the FIFO pointer synchronizers, the credit balances, the
  // counters and these enables stay on the free-running clock.
  logic port_rx_clk;
  logic port_tx_clk;
  logic rx_gate_enable;
  logic tx_gate_enable;
  logic rx_capture_valid;
  logic config_pending;
  logic tx_available;
  logic tx_word_valid;

  always_ff @(posedge port_clk) begin
    rx_gate_enable <= port_side_reset || rx_valid || rx_capture_valid || config_pending;
    tx_gate_enable <= port_side_reset || tx_available || tx_word_valid || tx_valid;
  end

  tsch_clock_gate u_rx_gate (
    .clk      (port_clk),
    .enable   (rx_gate_enable),
    .scan_en  (scan_en),
    .gated_clk(port_rx_clk)
  );

  tsch_clock_gate u_tx_gate (
    .clk      (port_clk),
    .enable   (tx_gate_enable),
    .scan_en  (scan_en),
    .gated_clk(port_tx_clk)
  );

  // Register ring node and port-side copies
  logic [PATHS-1:0] map_enable_core;
  logic [10:0]      map_hop_core [PATHS];
  logic [10:0]      tx_hop_core [PATHS];
  logic [PATHS-1:0] tx_hop_written_core;
  logic             config_update;
  logic [PATHS-1:0] map_enable;
  logic [10:0]      map_hop [PATHS];
  logic [10:0]      tx_hop [PATHS];
  logic [PATHS-1:0] tx_hop_written;

  logic [15:0] rx_packets_gray;
  logic [15:0] rx_drops_gray;
  logic [15:0] rx_aborts_gray;
  logic [15:0] tx_packets_gray;
  logic [15:0] grants_gray;

  port_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_free_clk),
    .core_clk_gated (core_clk),
    .core_reset     (core_reset),
    .wake           (ring_wake),
    .rx_packets_gray(rx_packets_gray),
    .rx_drops_gray  (rx_drops_gray),
    .rx_aborts_gray (rx_aborts_gray),
    .tx_packets_gray(tx_packets_gray),
    .grants_gray    (grants_gray),
    .map_enable     (map_enable_core),
    .map_hop        (map_hop_core),
    .tx_hop         (tx_hop_core),
    .tx_hop_written (tx_hop_written_core),
    .update         (config_update)
  );

  port_config u_config (
    .clk            (port_clk),
    .clk_gated      (port_rx_clk),
    .reset          (port_core_reset),
    .update         (config_update),
    .pending        (config_pending),
    .map_enable_core(map_enable_core),
    .map_hop_core   (map_hop_core),
    .tx_hop_core    (tx_hop_core),
    .tx_hop_written_core(tx_hop_written_core),
    .map_enable     (map_enable),
    .map_hop        (map_hop),
    .tx_hop         (tx_hop),
    .tx_hop_written (tx_hop_written)
  );

  // Receive
  logic [$clog2(DEPTH+1)-1:0] free_entries;
  logic        commit;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_cancel;
  logic [3:0]  word_path;
  logic [3:0]  word_cells;
  logic [8:0]  word_bytes;
  logic        grant_valid;
  logic [3:0]  grant_path;
  logic [7:0]  grant_count;
  logic        rx_packet_event;
  logic [1:0]  rx_drop_events;
  logic [$clog2(2*DEPTH)-1:0] abort_gray;
  logic        grant_event;

  rx_parse #(
    .DEPTH(DEPTH)
  ) u_rx_parse (
    .clk         (port_clk),
    .clk_gated   (port_rx_clk),
    .reset       (port_side_reset),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_start    (rx_start),
    .rx_end      (rx_end),
    .map_enable  (map_enable),
    .map_hop     (map_hop),
    .free_entries(free_entries),
    .commit_now  (commit),
    .in_valid    (rx_capture_valid),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_cancel (word_cancel),
    .word_path   (word_path),
    .word_cells  (word_cells),
    .word_bytes  (word_bytes),
    .grant_valid (grant_valid),
    .grant_path  (grant_path),
    .grant_count (grant_count),
    .event_packet(rx_packet_event),
    .event_drops (rx_drop_events),
    .event_grant (grant_event)
  );

  logic        write_word;
  logic [1:0]  write_slot;
  logic [63:0] write_data;
  logic        commit_has_cell;
  logic        commit_abort;
  logic        commit_first;
  logic        commit_last;
  logic [3:0]  commit_path;
  logic [5:0]  commit_bytes;
  logic [3:0]  commit_cells;
  logic [8:0]  commit_pkt_bytes;

  rx_gearbox u_rx_gearbox (
    .clk             (port_rx_clk),
    .reset           (port_side_reset),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_cancel     (word_cancel),
    .word_path       (word_path),
    .word_cells      (word_cells),
    .word_bytes      (word_bytes),
    .write_word      (write_word),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .commit          (commit),
    .commit_has_cell (commit_has_cell),
    .commit_abort    (commit_abort),
    .commit_first    (commit_first),
    .commit_last     (commit_last),
    .commit_path     (commit_path),
    .commit_bytes    (commit_bytes),
    .commit_cells    (commit_cells),
    .commit_pkt_bytes(commit_pkt_bytes)
  );

  rx_fifo #(
    .DEPTH(DEPTH)
  ) u_rx_fifo (
    .port_clk        (port_clk),
    .port_clk_gated  (port_rx_clk),
    .port_reset      (port_side_reset),
    .write_word      (write_word),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .commit          (commit),
    .commit_has_cell (commit_has_cell),
    .commit_abort    (commit_abort),
    .commit_first    (commit_first),
    .commit_last     (commit_last),
    .commit_path     (commit_path),
    .commit_bytes    (commit_bytes),
    .commit_cells    (commit_cells),
    .commit_pkt_bytes(commit_pkt_bytes),
    .free_entries    (free_entries),
    .core_clk        (core_free_clk),
    .core_clk_gated  (core_clk),
    .core_reset      (core_reset),
    .core_side_reset (core_side_reset),
    .core_reset_request(core_reset_request),
    .gate_enable     (gate_enable),
    .read_wake       (read_wake),
    .abort_gray      (abort_gray),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_path        (ing_path),
    .ing_bytes       (ing_bytes),
    .ing_first       (ing_first),
    .ing_last        (ing_last),
    .ing_abort       (ing_abort),
    .ing_cells       (ing_cells),
    .ing_pkt_bytes   (ing_pkt_bytes),
    .ing_take        (ing_take)
  );

  // Transmit
  logic [1:0]  tx_read_word;
  logic [63:0] tx_head_data;
  logic        tx_head_first;
  logic        tx_head_last;
  logic [3:0]  tx_head_path;
  logic [5:0]  tx_head_bytes;
  logic        tx_pop;

  tx_fifo #(
    .DEPTH(DEPTH)
  ) u_tx_fifo (
    .core_clk       (core_free_clk),
    .core_clk_gated (core_clk),
    .core_side_reset(core_side_reset),
    .link_ready     (link_ready),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_path       (egr_path),
    .egr_bytes      (egr_bytes),
    .egr_first      (egr_first),
    .egr_last       (egr_last),
    .egr_free       (egr_free),
    .egr_ready      (egr_ready),
    .port_clk       (port_clk),
    .port_clk_gated (port_tx_clk),
    .port_reset     (port_side_reset),
    .available      (tx_available),
    .read_word      (tx_read_word),
    .head_data      (tx_head_data),
    .head_first     (tx_head_first),
    .head_last      (tx_head_last),
    .head_path      (tx_head_path),
    .head_bytes     (tx_head_bytes),
    .pop            (tx_pop)
  );

  logic [63:0] tx_word_data;
  logic        tx_word_first;
  logic        tx_word_last;
  logic [3:0]  tx_word_path;
  logic [3:0]  tx_word_bytes;
  logic        cell_sent;
  logic [3:0]  cell_path;
  logic        tx_packet_event;

  tx_gearbox u_tx_gearbox (
    .clk         (port_tx_clk),
    .reset       (port_side_reset),
    .available   (tx_available),
    .read_word   (tx_read_word),
    .head_data   (tx_head_data),
    .head_first  (tx_head_first),
    .head_last   (tx_head_last),
    .head_path   (tx_head_path),
    .head_bytes  (tx_head_bytes),
    .pop         (tx_pop),
    .word_valid  (tx_word_valid),
    .word_data   (tx_word_data),
    .word_first  (tx_word_first),
    .word_last   (tx_word_last),
    .word_path   (tx_word_path),
    .word_bytes  (tx_word_bytes),
    .cell_sent   (cell_sent),
    .cell_path   (cell_path),
    .event_packet(tx_packet_event)
  );

  tx_rewrite u_tx_rewrite (
    .clk       (port_tx_clk),
    .reset     (port_side_reset),
    .word_valid(tx_word_valid),
    .word_data (tx_word_data),
    .word_first(tx_word_first),
    .word_last (tx_word_last),
    .word_path (tx_word_path),
    .word_bytes(tx_word_bytes),
    .tx_hop    (tx_hop),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_start  (tx_start),
    .tx_end    (tx_end)
  );

  // Credits and counters
  credit_return u_credit_return (
    .port_clk       (port_clk),
    .port_reset     (port_reset),
    .port_core_reset(port_core_reset),
    .grant_valid    (grant_valid),
    .grant_path     (grant_path),
    .grant_count    (grant_count),
    .cell_sent      (cell_sent),
    .cell_path      (cell_path),
    .tx_hop_written (tx_hop_written),
    .core_clk       (core_free_clk),
    .core_side_reset(core_side_reset),
    .link_ready     (egr_ready),
    .crd_valid      (crd_valid),
    .crd_path       (crd_path),
    .crd_count      (crd_count)
  );

  port_counters #(
    .ABORT_W($clog2(2*DEPTH))
  ) u_counters (
    .clk            (port_clk),
    .reset          (port_core_reset),
    .rx_packet      (rx_packet_event),
    .rx_drops       (rx_drop_events),
    .abort_gray     (abort_gray),
    .tx_packet      (tx_packet_event),
    .grant          (grant_event),
    .rx_packets_gray(rx_packets_gray),
    .rx_drops_gray  (rx_drops_gray),
    .rx_aborts_gray (rx_aborts_gray),
    .tx_packets_gray(tx_packets_gray),
    .grants_gray    (grants_gray)
  );

endmodule
