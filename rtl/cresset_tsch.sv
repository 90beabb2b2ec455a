// Top of cresset-tsch: eight port partitions around the shared buffer.
// The scheduler region (sched, buf_mgr, ing_select, egr_path) runs behind one
// regional clock gate, and the boundary registers, status, register node and
// gate enables behind an always-on gate beside it. The banks gate their own
// macros, and each partition's core side gets a regional and an always-on
// gate here, at the end of its clock branch. The register ring runs from
// ring_in through the top's node and partitions 0 to 7 back to ring_out.
module cresset_tsch
  import tsch_pkg::*;
(
  input  logic        core_clk,
  // The assertions at the end also sample the reset pin
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        status_idle,
  output logic [10:0] status_free,
  input  logic        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic        p0_clk,
  input  logic        p0_rst_n,
  input  logic [63:0] p0_rx_data,
  input  logic        p0_rx_valid,
  input  logic        p0_rx_start,
  input  logic        p0_rx_end,
  output logic [63:0] p0_tx_data,
  output logic        p0_tx_valid,
  output logic        p0_tx_start,
  output logic        p0_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p0_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p0_scan_out,
  input  logic        p1_clk,
  input  logic        p1_rst_n,
  input  logic [63:0] p1_rx_data,
  input  logic        p1_rx_valid,
  input  logic        p1_rx_start,
  input  logic        p1_rx_end,
  output logic [63:0] p1_tx_data,
  output logic        p1_tx_valid,
  output logic        p1_tx_start,
  output logic        p1_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p1_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p1_scan_out,
  input  logic        p2_clk,
  input  logic        p2_rst_n,
  input  logic [63:0] p2_rx_data,
  input  logic        p2_rx_valid,
  input  logic        p2_rx_start,
  input  logic        p2_rx_end,
  output logic [63:0] p2_tx_data,
  output logic        p2_tx_valid,
  output logic        p2_tx_start,
  output logic        p2_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p2_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p2_scan_out,
  input  logic        p3_clk,
  input  logic        p3_rst_n,
  input  logic [63:0] p3_rx_data,
  input  logic        p3_rx_valid,
  input  logic        p3_rx_start,
  input  logic        p3_rx_end,
  output logic [63:0] p3_tx_data,
  output logic        p3_tx_valid,
  output logic        p3_tx_start,
  output logic        p3_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p3_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p3_scan_out,
  input  logic        p4_clk,
  input  logic        p4_rst_n,
  input  logic [63:0] p4_rx_data,
  input  logic        p4_rx_valid,
  input  logic        p4_rx_start,
  input  logic        p4_rx_end,
  output logic [63:0] p4_tx_data,
  output logic        p4_tx_valid,
  output logic        p4_tx_start,
  output logic        p4_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p4_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p4_scan_out,
  input  logic        p5_clk,
  input  logic        p5_rst_n,
  input  logic [63:0] p5_rx_data,
  input  logic        p5_rx_valid,
  input  logic        p5_rx_start,
  input  logic        p5_rx_end,
  output logic [63:0] p5_tx_data,
  output logic        p5_tx_valid,
  output logic        p5_tx_start,
  output logic        p5_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p5_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p5_scan_out,
  input  logic        p6_clk,
  input  logic        p6_rst_n,
  input  logic [63:0] p6_rx_data,
  input  logic        p6_rx_valid,
  input  logic        p6_rx_start,
  input  logic        p6_rx_end,
  output logic [63:0] p6_tx_data,
  output logic        p6_tx_valid,
  output logic        p6_tx_start,
  output logic        p6_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p6_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p6_scan_out,
  input  logic        p7_clk,
  input  logic        p7_rst_n,
  input  logic [63:0] p7_rx_data,
  input  logic        p7_rx_valid,
  input  logic        p7_rx_start,
  input  logic        p7_rx_end,
  output logic [63:0] p7_tx_data,
  output logic        p7_tx_valid,
  output logic        p7_tx_start,
  output logic        p7_tx_end,
  input  logic [PORT_SCAN_CHAINS-1:0] p7_scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] p7_scan_out
);

  // Partitions n and n + 4 share egress column n
  localparam int COLUMNS = PORTS / 2;

  // Top scan chains are stitched after synthesis
  logic [TOP_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Core clock gates
  logic always_clk;
  logic sched_clk;
  logic sched_enable;

  tsch_clock_gate u_always_gate (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(always_clk)
  );

  tsch_clock_gate u_sched_gate (
    .clk      (core_clk),
    .enable   (sched_enable),
    .scan_en  (scan_en),
    .gated_clk(sched_clk)
  );

  // Own resets
  logic core_reset_n;
  logic ring_reset_n;

  tsch_reset_sync u_core_reset_sync (
    .clk      (always_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n)
  );

  tsch_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // Partition core-side signals
  logic [PORTS-1:0]                   ing_valid;
  logic [PORTS-1:0][CELL_BITS-1:0]    ing_data;
  logic [PORTS-1:0][PATH_W-1:0]       ing_path;
  logic [PORTS-1:0][BYTES_W-1:0]      ing_bytes;
  logic [PORTS-1:0]                   ing_first;
  logic [PORTS-1:0]                   ing_last;
  logic [PORTS-1:0]                   ing_abort;
  logic [PORTS-1:0][PKT_CELLS_W-1:0]  ing_cells;
  logic [PORTS-1:0][PKT_BYTES_W-1:0]  ing_pkt_bytes;
  logic [PORTS-1:0]                   ing_take;

  logic [PORTS-1:0]                   egr_wake;
  logic [PORTS-1:0]                   egr_valid;
  logic [COLUMNS-1:0][CELL_BITS-1:0]  egr_data;
  logic [COLUMNS-1:0][PATH_W-1:0]     egr_path;
  logic [COLUMNS-1:0][BYTES_W-1:0]    egr_bytes;
  logic [COLUMNS-1:0]                 egr_first;
  logic [COLUMNS-1:0]                 egr_last;
  logic [PORTS-1:0]                   egr_free;
  logic [PORTS-1:0]                   egr_ready;

  logic [PORTS-1:0]                   crd_valid;
  logic [PORTS-1:0][PATH_W-1:0]       crd_path;
  logic [PORTS-1:0][7:0]              crd_count;

  logic [PORTS:0][7:0]                ring_data;
  logic [PORTS:0]                     ring_valid;

  // Partition core clock gates
  // The enable is the partition's registered core_wake or egr_wake held here
  // for one cycle, so the gate opens for the edge that loads the partition's
  // egr_ input register and for the tx FIFO write after it. Both come from
  // flops, with one OR between them and the gate, because the gate sees each
  // edge about 300 ps before the registers do.
  logic [PORTS-1:0]                   core_wake;
  logic [PORTS-1:0]                   egr_wake_held;
  logic [PORTS-1:0]                   partition_enable;
  logic [PORTS-1:0]                   partition_clk;
  logic [PORTS-1:0]                   partition_free_clk;

  always_ff @(posedge always_clk) begin
    if (!core_reset_n) begin
      egr_wake_held <= '0;
    end else begin
      egr_wake_held <= egr_wake;
    end
  end

  assign partition_enable = core_wake | egr_wake_held;

  tsch_clock_gate u_port0_gate (
    .clk      (core_clk),
    .enable   (partition_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[0])
  );

  tsch_clock_gate u_port0_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[0])
  );

  tsch_clock_gate u_port1_gate (
    .clk      (core_clk),
    .enable   (partition_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[1])
  );

  tsch_clock_gate u_port1_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[1])
  );

  tsch_clock_gate u_port2_gate (
    .clk      (core_clk),
    .enable   (partition_enable[2]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[2])
  );

  tsch_clock_gate u_port2_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[2])
  );

  tsch_clock_gate u_port3_gate (
    .clk      (core_clk),
    .enable   (partition_enable[3]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[3])
  );

  tsch_clock_gate u_port3_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[3])
  );

  tsch_clock_gate u_port4_gate (
    .clk      (core_clk),
    .enable   (partition_enable[4]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[4])
  );

  tsch_clock_gate u_port4_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[4])
  );

  tsch_clock_gate u_port5_gate (
    .clk      (core_clk),
    .enable   (partition_enable[5]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[5])
  );

  tsch_clock_gate u_port5_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[5])
  );

  tsch_clock_gate u_port6_gate (
    .clk      (core_clk),
    .enable   (partition_enable[6]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[6])
  );

  tsch_clock_gate u_port6_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[6])
  );

  tsch_clock_gate u_port7_gate (
    .clk      (core_clk),
    .enable   (partition_enable[7]),
    .scan_en  (scan_en),
    .gated_clk(partition_clk[7])
  );

  tsch_clock_gate u_port7_gate_on (
    .clk      (core_clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(partition_free_clk[7])
  );

  // Partition 0
  tsch_port u_port0 (
    .port_clk      (p0_clk),
    .port_rst_n    (p0_rst_n),
    .rx_data       (p0_rx_data),
    .rx_valid      (p0_rx_valid),
    .rx_start      (p0_rx_start),
    .rx_end        (p0_rx_end),
    .tx_data       (p0_tx_data),
    .tx_valid      (p0_tx_valid),
    .tx_start      (p0_tx_start),
    .tx_end        (p0_tx_end),
    .core_clk      (partition_clk[0]),
    .core_free_clk (partition_free_clk[0]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .scan_en       (scan_en),
    .scan_in       (p0_scan_in),
    .scan_out      (p0_scan_out),
    .ing_valid     (ing_valid[0]),
    .ing_data      (ing_data[0]),
    .ing_path      (ing_path[0]),
    .ing_bytes     (ing_bytes[0]),
    .ing_first     (ing_first[0]),
    .ing_last      (ing_last[0]),
    .ing_abort     (ing_abort[0]),
    .ing_cells     (ing_cells[0]),
    .ing_pkt_bytes (ing_pkt_bytes[0]),
    .ing_take      (ing_take[0]),
    .egr_wake      (egr_wake[0]),
    .egr_valid     (egr_valid[0]),
    .egr_data      (egr_data[0]),
    .egr_path      (egr_path[0]),
    .egr_bytes     (egr_bytes[0]),
    .egr_first     (egr_first[0]),
    .egr_last      (egr_last[0]),
    .egr_free      (egr_free[0]),
    .egr_ready     (egr_ready[0]),
    .crd_valid     (crd_valid[0]),
    .crd_path      (crd_path[0]),
    .crd_count     (crd_count[0]),
    .core_wake     (core_wake[0])
  );

  // Partition 1
  tsch_port u_port1 (
    .port_clk      (p1_clk),
    .port_rst_n    (p1_rst_n),
    .rx_data       (p1_rx_data),
    .rx_valid      (p1_rx_valid),
    .rx_start      (p1_rx_start),
    .rx_end        (p1_rx_end),
    .tx_data       (p1_tx_data),
    .tx_valid      (p1_tx_valid),
    .tx_start      (p1_tx_start),
    .tx_end        (p1_tx_end),
    .core_clk      (partition_clk[1]),
    .core_free_clk (partition_free_clk[1]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .scan_en       (scan_en),
    .scan_in       (p1_scan_in),
    .scan_out      (p1_scan_out),
    .ing_valid     (ing_valid[1]),
    .ing_data      (ing_data[1]),
    .ing_path      (ing_path[1]),
    .ing_bytes     (ing_bytes[1]),
    .ing_first     (ing_first[1]),
    .ing_last      (ing_last[1]),
    .ing_abort     (ing_abort[1]),
    .ing_cells     (ing_cells[1]),
    .ing_pkt_bytes (ing_pkt_bytes[1]),
    .ing_take      (ing_take[1]),
    .egr_wake      (egr_wake[1]),
    .egr_valid     (egr_valid[1]),
    .egr_data      (egr_data[1]),
    .egr_path      (egr_path[1]),
    .egr_bytes     (egr_bytes[1]),
    .egr_first     (egr_first[1]),
    .egr_last      (egr_last[1]),
    .egr_free      (egr_free[1]),
    .egr_ready     (egr_ready[1]),
    .crd_valid     (crd_valid[1]),
    .crd_path      (crd_path[1]),
    .crd_count     (crd_count[1]),
    .core_wake     (core_wake[1])
  );

  // Partition 2
  tsch_port u_port2 (
    .port_clk      (p2_clk),
    .port_rst_n    (p2_rst_n),
    .rx_data       (p2_rx_data),
    .rx_valid      (p2_rx_valid),
    .rx_start      (p2_rx_start),
    .rx_end        (p2_rx_end),
    .tx_data       (p2_tx_data),
    .tx_valid      (p2_tx_valid),
    .tx_start      (p2_tx_start),
    .tx_end        (p2_tx_end),
    .core_clk      (partition_clk[2]),
    .core_free_clk (partition_free_clk[2]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .scan_en       (scan_en),
    .scan_in       (p2_scan_in),
    .scan_out      (p2_scan_out),
    .ing_valid     (ing_valid[2]),
    .ing_data      (ing_data[2]),
    .ing_path      (ing_path[2]),
    .ing_bytes     (ing_bytes[2]),
    .ing_first     (ing_first[2]),
    .ing_last      (ing_last[2]),
    .ing_abort     (ing_abort[2]),
    .ing_cells     (ing_cells[2]),
    .ing_pkt_bytes (ing_pkt_bytes[2]),
    .ing_take      (ing_take[2]),
    .egr_wake      (egr_wake[2]),
    .egr_valid     (egr_valid[2]),
    .egr_data      (egr_data[2]),
    .egr_path      (egr_path[2]),
    .egr_bytes     (egr_bytes[2]),
    .egr_first     (egr_first[2]),
    .egr_last      (egr_last[2]),
    .egr_free      (egr_free[2]),
    .egr_ready     (egr_ready[2]),
    .crd_valid     (crd_valid[2]),
    .crd_path      (crd_path[2]),
    .crd_count     (crd_count[2]),
    .core_wake     (core_wake[2])
  );

  // Partition 3
  tsch_port u_port3 (
    .port_clk      (p3_clk),
    .port_rst_n    (p3_rst_n),
    .rx_data       (p3_rx_data),
    .rx_valid      (p3_rx_valid),
    .rx_start      (p3_rx_start),
    .rx_end        (p3_rx_end),
    .tx_data       (p3_tx_data),
    .tx_valid      (p3_tx_valid),
    .tx_start      (p3_tx_start),
    .tx_end        (p3_tx_end),
    .core_clk      (partition_clk[3]),
    .core_free_clk (partition_free_clk[3]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .scan_en       (scan_en),
    .scan_in       (p3_scan_in),
    .scan_out      (p3_scan_out),
    .ing_valid     (ing_valid[3]),
    .ing_data      (ing_data[3]),
    .ing_path      (ing_path[3]),
    .ing_bytes     (ing_bytes[3]),
    .ing_first     (ing_first[3]),
    .ing_last      (ing_last[3]),
    .ing_abort     (ing_abort[3]),
    .ing_cells     (ing_cells[3]),
    .ing_pkt_bytes (ing_pkt_bytes[3]),
    .ing_take      (ing_take[3]),
    .egr_wake      (egr_wake[3]),
    .egr_valid     (egr_valid[3]),
    .egr_data      (egr_data[3]),
    .egr_path      (egr_path[3]),
    .egr_bytes     (egr_bytes[3]),
    .egr_first     (egr_first[3]),
    .egr_last      (egr_last[3]),
    .egr_free      (egr_free[3]),
    .egr_ready     (egr_ready[3]),
    .crd_valid     (crd_valid[3]),
    .crd_path      (crd_path[3]),
    .crd_count     (crd_count[3]),
    .core_wake     (core_wake[3])
  );

  // Partition 4
  tsch_port u_port4 (
    .port_clk      (p4_clk),
    .port_rst_n    (p4_rst_n),
    .rx_data       (p4_rx_data),
    .rx_valid      (p4_rx_valid),
    .rx_start      (p4_rx_start),
    .rx_end        (p4_rx_end),
    .tx_data       (p4_tx_data),
    .tx_valid      (p4_tx_valid),
    .tx_start      (p4_tx_start),
    .tx_end        (p4_tx_end),
    .core_clk      (partition_clk[4]),
    .core_free_clk (partition_free_clk[4]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[4]),
    .ring_in_valid (ring_valid[4]),
    .ring_out_data (ring_data[5]),
    .ring_out_valid(ring_valid[5]),
    .scan_en       (scan_en),
    .scan_in       (p4_scan_in),
    .scan_out      (p4_scan_out),
    .ing_valid     (ing_valid[4]),
    .ing_data      (ing_data[4]),
    .ing_path      (ing_path[4]),
    .ing_bytes     (ing_bytes[4]),
    .ing_first     (ing_first[4]),
    .ing_last      (ing_last[4]),
    .ing_abort     (ing_abort[4]),
    .ing_cells     (ing_cells[4]),
    .ing_pkt_bytes (ing_pkt_bytes[4]),
    .ing_take      (ing_take[4]),
    .egr_wake      (egr_wake[4]),
    .egr_valid     (egr_valid[4]),
    .egr_data      (egr_data[0]),
    .egr_path      (egr_path[0]),
    .egr_bytes     (egr_bytes[0]),
    .egr_first     (egr_first[0]),
    .egr_last      (egr_last[0]),
    .egr_free      (egr_free[4]),
    .egr_ready     (egr_ready[4]),
    .crd_valid     (crd_valid[4]),
    .crd_path      (crd_path[4]),
    .crd_count     (crd_count[4]),
    .core_wake     (core_wake[4])
  );

  // Partition 5
  tsch_port u_port5 (
    .port_clk      (p5_clk),
    .port_rst_n    (p5_rst_n),
    .rx_data       (p5_rx_data),
    .rx_valid      (p5_rx_valid),
    .rx_start      (p5_rx_start),
    .rx_end        (p5_rx_end),
    .tx_data       (p5_tx_data),
    .tx_valid      (p5_tx_valid),
    .tx_start      (p5_tx_start),
    .tx_end        (p5_tx_end),
    .core_clk      (partition_clk[5]),
    .core_free_clk (partition_free_clk[5]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[5]),
    .ring_in_valid (ring_valid[5]),
    .ring_out_data (ring_data[6]),
    .ring_out_valid(ring_valid[6]),
    .scan_en       (scan_en),
    .scan_in       (p5_scan_in),
    .scan_out      (p5_scan_out),
    .ing_valid     (ing_valid[5]),
    .ing_data      (ing_data[5]),
    .ing_path      (ing_path[5]),
    .ing_bytes     (ing_bytes[5]),
    .ing_first     (ing_first[5]),
    .ing_last      (ing_last[5]),
    .ing_abort     (ing_abort[5]),
    .ing_cells     (ing_cells[5]),
    .ing_pkt_bytes (ing_pkt_bytes[5]),
    .ing_take      (ing_take[5]),
    .egr_wake      (egr_wake[5]),
    .egr_valid     (egr_valid[5]),
    .egr_data      (egr_data[1]),
    .egr_path      (egr_path[1]),
    .egr_bytes     (egr_bytes[1]),
    .egr_first     (egr_first[1]),
    .egr_last      (egr_last[1]),
    .egr_free      (egr_free[5]),
    .egr_ready     (egr_ready[5]),
    .crd_valid     (crd_valid[5]),
    .crd_path      (crd_path[5]),
    .crd_count     (crd_count[5]),
    .core_wake     (core_wake[5])
  );

  // Partition 6
  tsch_port u_port6 (
    .port_clk      (p6_clk),
    .port_rst_n    (p6_rst_n),
    .rx_data       (p6_rx_data),
    .rx_valid      (p6_rx_valid),
    .rx_start      (p6_rx_start),
    .rx_end        (p6_rx_end),
    .tx_data       (p6_tx_data),
    .tx_valid      (p6_tx_valid),
    .tx_start      (p6_tx_start),
    .tx_end        (p6_tx_end),
    .core_clk      (partition_clk[6]),
    .core_free_clk (partition_free_clk[6]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[6]),
    .ring_in_valid (ring_valid[6]),
    .ring_out_data (ring_data[7]),
    .ring_out_valid(ring_valid[7]),
    .scan_en       (scan_en),
    .scan_in       (p6_scan_in),
    .scan_out      (p6_scan_out),
    .ing_valid     (ing_valid[6]),
    .ing_data      (ing_data[6]),
    .ing_path      (ing_path[6]),
    .ing_bytes     (ing_bytes[6]),
    .ing_first     (ing_first[6]),
    .ing_last      (ing_last[6]),
    .ing_abort     (ing_abort[6]),
    .ing_cells     (ing_cells[6]),
    .ing_pkt_bytes (ing_pkt_bytes[6]),
    .ing_take      (ing_take[6]),
    .egr_wake      (egr_wake[6]),
    .egr_valid     (egr_valid[6]),
    .egr_data      (egr_data[2]),
    .egr_path      (egr_path[2]),
    .egr_bytes     (egr_bytes[2]),
    .egr_first     (egr_first[2]),
    .egr_last      (egr_last[2]),
    .egr_free      (egr_free[6]),
    .egr_ready     (egr_ready[6]),
    .crd_valid     (crd_valid[6]),
    .crd_path      (crd_path[6]),
    .crd_count     (crd_count[6]),
    .core_wake     (core_wake[6])
  );

  // Partition 7
  tsch_port u_port7 (
    .port_clk      (p7_clk),
    .port_rst_n    (p7_rst_n),
    .rx_data       (p7_rx_data),
    .rx_valid      (p7_rx_valid),
    .rx_start      (p7_rx_start),
    .rx_end        (p7_rx_end),
    .tx_data       (p7_tx_data),
    .tx_valid      (p7_tx_valid),
    .tx_start      (p7_tx_start),
    .tx_end        (p7_tx_end),
    .core_clk      (partition_clk[7]),
    .core_free_clk (partition_free_clk[7]),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_data[7]),
    .ring_in_valid (ring_valid[7]),
    .ring_out_data (ring_data[8]),
    .ring_out_valid(ring_valid[8]),
    .scan_en       (scan_en),
    .scan_in       (p7_scan_in),
    .scan_out      (p7_scan_out),
    .ing_valid     (ing_valid[7]),
    .ing_data      (ing_data[7]),
    .ing_path      (ing_path[7]),
    .ing_bytes     (ing_bytes[7]),
    .ing_first     (ing_first[7]),
    .ing_last      (ing_last[7]),
    .ing_abort     (ing_abort[7]),
    .ing_cells     (ing_cells[7]),
    .ing_pkt_bytes (ing_pkt_bytes[7]),
    .ing_take      (ing_take[7]),
    .egr_wake      (egr_wake[7]),
    .egr_valid     (egr_valid[7]),
    .egr_data      (egr_data[3]),
    .egr_path      (egr_path[3]),
    .egr_bytes     (egr_bytes[3]),
    .egr_first     (egr_first[3]),
    .egr_last      (egr_last[3]),
    .egr_free      (egr_free[7]),
    .egr_ready     (egr_ready[7]),
    .crd_valid     (crd_valid[7]),
    .crd_path      (crd_path[7]),
    .crd_count     (crd_count[7]),
    .core_wake     (core_wake[7])
  );

  assign ring_out_data = ring_data[PORTS];
  assign ring_out_valid = ring_valid[PORTS];

  // Partition inputs to the scheduler
  logic [PORTS-1:0]                   egr_free_q;
  logic [PORTS-1:0]                   egr_ready_q;
  logic [PORTS-1:0]                   crd_valid_q;
  logic [PORTS-1:0][PATH_W-1:0]       crd_path_q;
  logic [PORTS-1:0][7:0]              crd_count_q;

  always_ff @(posedge always_clk) begin
    if (!core_reset_n) begin
      egr_free_q <= '0;
      egr_ready_q <= '0;
      crd_valid_q <= '0;
    end else begin
      egr_free_q <= egr_free;
      egr_ready_q <= egr_ready;
      crd_valid_q <= crd_valid;
    end
  end

  // The scheduler reads a credit's path and count only beside its valid, so
  // they load with it and need no reset. Their clock gates then stay shut
  // while no credit returns.
  always_ff @(posedge always_clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (crd_valid[n]) begin
        crd_path_q[n] <= crd_path[n];
        crd_count_q[n] <= crd_count[n];
      end
    end
  end

  // Configuration and counters
  logic [PATHS-1:0]                   cfg_path_enable;
  logic [PATHS-1:0]                   cfg_path_iso;
  logic [PATHS-1:0][PORT_W-1:0]       cfg_path_port;
  logic [PATHS-1:0][11:0]             cfg_path_quantum;
  logic [PATHS-1:0][ADDR_W:0]         cfg_path_limit;
  logic [SLOTS-1:0]                   cfg_slot_valid;
  logic [SLOTS-1:0][PATH_W-1:0]       cfg_slot_path;

  logic                               grant_valid;
  logic [PATH_W-1:0]                  grant_path;
  logic [PORT_W-1:0]                  grant_port;
  logic                               grant_first;
  logic                               grant_last;
  logic                               grant_drop;
  logic                               sent_valid;
  logic [PATH_W-1:0]                  sent_path;
  logic                               reset_drop_valid;
  logic [PATH_W-1:0]                  reset_drop_path;
  logic                               slots_owed;

  logic [PATHS-1:0]                   path_pkt_ready;
  logic [PATHS-1:0][PKT_CELLS_W-1:0]  path_head_cells;
  logic [PATHS-1:0][PKT_BYTES_W-1:0]  path_head_bytes;
  logic                               drop_valid;
  logic [PATH_W-1:0]                  drop_path;
  logic [ADDR_W:0]                    free_cells;
  logic                               buffer_empty;
  logic                               cell_written;

  logic [ADDR_W:0]                    free_cells_q;
  logic                               ring_wake;

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_data[0]),
    .ring_out_valid  (ring_valid[0]),
    .core_clk        (sched_clk),
    .core_rst_n      (core_reset_n),
    .wake_clk        (always_clk),
    .wake            (ring_wake),
    .drop_valid      (drop_valid),
    .drop_path       (drop_path),
    .reset_drop_valid(reset_drop_valid),
    .reset_drop_path (reset_drop_path),
    .sent_valid      (sent_valid),
    .sent_path       (sent_path),
    .free_cells      (free_cells_q),
    .cell_written    (cell_written),
    .cell_read       (read_valid),
    .cfg_path_enable (cfg_path_enable),
    .cfg_path_iso    (cfg_path_iso),
    .cfg_path_port   (cfg_path_port),
    .cfg_path_quantum(cfg_path_quantum),
    .cfg_path_limit  (cfg_path_limit),
    .cfg_slot_valid  (cfg_slot_valid),
    .cfg_slot_path   (cfg_slot_path)
  );

  // Scheduler
  // buf_mgr finds a packet's last cell from its own path state
  logic unused_grant_last;

  assign unused_grant_last = grant_last;

  sched u_sched (
    .clk             (sched_clk),
    .rst_n           (core_reset_n),
    .path_pkt_ready  (path_pkt_ready),
    .path_head_cells (path_head_cells),
    .path_head_bytes (path_head_bytes),
    .egr_free        (egr_free_q),
    .egr_ready       (egr_ready_q),
    .crd_valid       (crd_valid_q),
    .crd_path        (crd_path_q),
    .crd_count       (crd_count_q),
    .cfg_path_enable (cfg_path_enable),
    .cfg_path_iso    (cfg_path_iso),
    .cfg_path_port   (cfg_path_port),
    .cfg_path_quantum(cfg_path_quantum),
    .cfg_slot_valid  (cfg_slot_valid),
    .cfg_slot_path   (cfg_slot_path),
    .grant_valid     (grant_valid),
    .grant_path      (grant_path),
    .grant_port      (grant_port),
    .grant_first     (grant_first),
    .grant_last      (grant_last),
    .grant_drop      (grant_drop),
    .sent_valid      (sent_valid),
    .sent_path       (sent_path),
    .reset_drop_valid(reset_drop_valid),
    .reset_drop_path (reset_drop_path),
    .slots_owed      (slots_owed)
  );

  // Ingress selector
  logic                               cell_valid;
  logic [PORT_W-1:0]                  cell_port;
  logic [PATH_W-1:0]                  cell_path;
  logic [BYTES_W-1:0]                 cell_bytes;
  logic                               cell_first;
  logic                               cell_last;
  logic                               cell_abort;
  logic [PKT_CELLS_W-1:0]             cell_cells;
  logic [PKT_BYTES_W-1:0]             cell_pkt_bytes;
  logic                               stall;
  logic [CELL_BITS-1:0]               unused_cell_data;
  logic                               write_load;
  logic [CELL_BITS-1:0]               write_data;

  ing_select u_ing_select (
    .clk           (sched_clk),
    .rst_n         (core_reset_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_path      (ing_path),
    .ing_bytes     (ing_bytes),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .ing_abort     (ing_abort),
    .ing_cells     (ing_cells),
    .ing_pkt_bytes (ing_pkt_bytes),
    .ing_take      (ing_take),
    .stall         (stall),
    .write_load    (write_load),
    .cell_valid    (cell_valid),
    .cell_port     (cell_port),
    .cell_path     (cell_path),
    .cell_bytes    (cell_bytes),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .cell_abort    (cell_abort),
    .cell_cells    (cell_cells),
    .cell_pkt_bytes(cell_pkt_bytes),
    .cell_data     (unused_cell_data),
    .write_data    (write_data)
  );

  // Buffer manager
  logic [BANKS-1:0]                   bank_data_enable;
  logic [BANKS-1:0]                   bank_data_write;
  logic [BANKS-1:0][INDEX_W-1:0]      bank_data_index;
  logic [BANKS-1:0]                   bank_link_enable;
  logic [BANKS-1:0]                   bank_link_write;
  logic [BANKS-1:0][INDEX_W-1:0]      bank_link_index;
  logic [BANKS-1:0][31:0]             bank_link_wdata;
  logic [BANKS-1:0][31:0]             bank_link_rdata;
  logic [BANKS-1:0][CELL_BITS-1:0]    bank_read_data;

  logic                               read_valid;
  logic                               read_send;
  logic [PORT_W-1:0]                  read_port;
  logic [PATH_W-1:0]                  read_path;
  logic                               read_first;
  logic                               read_last;
  logic [BYTES_W-1:0]                 read_bytes;
  logic [1:0]                         read_bank;

  buf_mgr u_buf_mgr (
    .clk             (sched_clk),
    .rst_n           (core_reset_n),
    .cfg_path_enable (cfg_path_enable),
    .cfg_path_limit  (cfg_path_limit),
    .grant_valid     (grant_valid),
    .grant_path      (grant_path),
    .grant_port      (grant_port),
    .grant_first     (grant_first),
    .grant_drop      (grant_drop),
    .path_pkt_ready  (path_pkt_ready),
    .path_head_cells (path_head_cells),
    .path_head_bytes (path_head_bytes),
    .drop_valid      (drop_valid),
    .drop_path       (drop_path),
    .free_cells      (free_cells),
    .buffer_empty    (buffer_empty),
    .cell_written    (cell_written),
    .cell_valid      (cell_valid),
    .cell_port       (cell_port),
    .cell_path       (cell_path),
    .cell_bytes      (cell_bytes),
    .cell_first      (cell_first),
    .cell_last       (cell_last),
    .cell_abort      (cell_abort),
    .cell_cells      (cell_cells),
    .cell_pkt_bytes  (cell_pkt_bytes),
    .stall           (stall),
    .write_load      (write_load),
    .bank_data_enable(bank_data_enable),
    .bank_data_write (bank_data_write),
    .bank_data_index (bank_data_index),
    .bank_link_enable(bank_link_enable),
    .bank_link_write (bank_link_write),
    .bank_link_index (bank_link_index),
    .bank_link_wdata (bank_link_wdata),
    .bank_link_rdata (bank_link_rdata),
    .read_valid      (read_valid),
    .read_send       (read_send),
    .read_port       (read_port),
    .read_path       (read_path),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_bytes      (read_bytes),
    .read_bank       (read_bank)
  );

  bank u_bank0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .data_enable(bank_data_enable[0]),
    .data_write (bank_data_write[0]),
    .data_index (bank_data_index[0]),
    .write_data (write_data),
    .link_enable(bank_link_enable[0]),
    .link_write (bank_link_write[0]),
    .link_index (bank_link_index[0]),
    .link_wdata (bank_link_wdata[0]),
    .read_data  (bank_read_data[0]),
    .link_rdata (bank_link_rdata[0])
  );

  bank u_bank1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .data_enable(bank_data_enable[1]),
    .data_write (bank_data_write[1]),
    .data_index (bank_data_index[1]),
    .write_data (write_data),
    .link_enable(bank_link_enable[1]),
    .link_write (bank_link_write[1]),
    .link_index (bank_link_index[1]),
    .link_wdata (bank_link_wdata[1]),
    .read_data  (bank_read_data[1]),
    .link_rdata (bank_link_rdata[1])
  );

  bank u_bank2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .data_enable(bank_data_enable[2]),
    .data_write (bank_data_write[2]),
    .data_index (bank_data_index[2]),
    .write_data (write_data),
    .link_enable(bank_link_enable[2]),
    .link_write (bank_link_write[2]),
    .link_index (bank_link_index[2]),
    .link_wdata (bank_link_wdata[2]),
    .read_data  (bank_read_data[2]),
    .link_rdata (bank_link_rdata[2])
  );

  bank u_bank3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .data_enable(bank_data_enable[3]),
    .data_write (bank_data_write[3]),
    .data_index (bank_data_index[3]),
    .write_data (write_data),
    .link_enable(bank_link_enable[3]),
    .link_write (bank_link_write[3]),
    .link_index (bank_link_index[3]),
    .link_wdata (bank_link_wdata[3]),
    .read_data  (bank_read_data[3]),
    .link_rdata (bank_link_rdata[3])
  );

  // Egress pipeline
  egr_path u_egr_path (
    .clk           (sched_clk),
    .rst_n         (core_reset_n),
    .read_valid    (read_valid),
    .read_send     (read_send),
    .read_port     (read_port),
    .read_path     (read_path),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_bytes    (read_bytes),
    .read_bank     (read_bank),
    .bank_read_data(bank_read_data),
    .egr_wake      (egr_wake),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_path_id   (egr_path),
    .egr_bytes     (egr_bytes),
    .egr_first     (egr_first),
    .egr_last      (egr_last)
  );

  // Scheduler region gate
  // The enable flop is loaded one edge ahead from the raw partition outputs,
  // so the gated edge that follows sees the input registers and the cells on
  // ing_. The gate then stays open while the buffer holds cells and for a
  // while after the last grant or take, until the pipelines have drained, and
  // while the register node handles a frame.
  localparam int FLIGHT_CYCLES = 16;

  logic [$clog2(FLIGHT_CYCLES)-1:0] flight_count;
  logic                              partition_event;
  logic                              packet_event;

  assign partition_event = (crd_valid != '0) || (egr_free != '0) || (egr_ready != egr_ready_q);
  assign packet_event = (ing_valid != '0) || (ing_take != '0) || grant_valid;

  always_ff @(posedge always_clk) begin
    if (!core_reset_n) begin
      flight_count <= '1;
      sched_enable <= 1'b1;
    end else begin
      if (packet_event) begin
        flight_count <= '1;
      end else if (flight_count != '0) begin
        flight_count <= flight_count - 1'b1;
      end
      sched_enable <= partition_event || packet_event || !buffer_empty || flight_count != '0 || slots_owed
                      || ring_wake;
    end
  end

  // Status
  always_ff @(posedge always_clk) begin
    if (!core_reset_n) begin
      status_idle <= 1'b0;
      free_cells_q <= (ADDR_W + 1)'(CELLS);
    end else begin
      status_idle <= buffer_empty && !packet_event && flight_count == '0;
      free_cells_q <= free_cells;
    end
  end

  assign status_free = free_cells_q;

  // Grant to egress
  // A cell granted to port n leaves on egr_ five edges after the grant, and
  // the partition stores it two edges later (tx_fifo), seven edges in all
  // against a limit of eight.
  for (genvar n = 0; n < PORTS; n++) begin : g_latency_check
    grant_to_egress: assert property (@(posedge sched_clk) disable iff (!core_reset_n || !core_rst_n)
      $past(core_reset_n, 5) && $past(grant_valid && !grant_drop && grant_port == PORT_W'(n), 5)
      |-> egr_valid[n] && egr_path[n % COLUMNS] == $past(grant_path, 5));

    egress_from_grant: assert property (@(posedge sched_clk) disable iff (!core_reset_n || !core_rst_n)
      egr_valid[n] |-> $past(grant_valid && !grant_drop && grant_port == PORT_W'(n), 5));

    // Credit input register
    credit_to_sched: assert property (@(posedge always_clk) disable iff (!core_reset_n || !core_rst_n)
      crd_valid[n] |=> crd_valid_q[n] && crd_path_q[n] == $past(crd_path[n])
                       && crd_count_q[n] == $past(crd_count[n]));
  end

  // Partition gates against egress
  // Partition n loads its egr_ input register at the edge that samples
  // egr_valid[n] and writes its tx FIFO at the next one. Its regional gate
  // must be open for both. The check also rests while the reset pin is low:
  // at power-up the synchronized reset holds whatever value the flop starts
  // with until the first clock edge, and a start at 1 made the check fire
  // on random start values in gate-level runs.
  for (genvar n = 0; n < PORTS; n++) begin : g_gate_check
    egress_gate_open: assert property (@(posedge always_clk) disable iff (!core_reset_n || !core_rst_n)
      egr_valid[n] || $past(egr_valid[n]) |-> partition_enable[n]);
  end

endmodule
