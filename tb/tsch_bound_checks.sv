`timescale 1ns/1ps

// Checks bound into the block. The reset checks: no port takes a transfer
// while the logic behind it is in reset. The flops reset synchronously, so "in reset" counts
// from the first edge that sees the reset, and a register behind a clock gate
// from the second, since its gate opens one edge after the reset arrives.

// rx words reach the parser's input registers only out of reset
module tsch_rx_reset_check (
  input logic clk,
  input logic reset,
  input logic in_valid
);

  import tsch_tb_pkg::*;

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && in_valid === 1'b1) begin
      fail($sformatf("%m: an rx word was taken while the receive side was in reset"));
    end
    reset_seen <= reset === 1'b1;
  end

endmodule

// The rx FIFO commits nothing in a port-side reset, its core side reads only
// entries committed since the port side's last reset, and the ing_ stage
// presents nothing in a core reset. An entry committed before a port-side
// reset may still be read until the core side's own reset has begun, since
// the core side learns of the port reset through synchronizers; the packet
// it belongs to then ends with an abort.
module tsch_rx_fifo_reset_check #(
  parameter int POINTER_W = 5,
  parameter int DEPTH = 13
) (
  input logic                 port_clk,
  input logic                 port_reset,
  input logic [POINTER_W-1:0] write_count,
  input logic                 commit,
  input logic [DEPTH-1:0]     write_select,
  input logic                 core_clk,
  input logic                 core_reset,
  input logic                 core_side_reset,
  input logic                 read_clk,
  input logic                 pop,
  input logic [DEPTH-1:0]     read_select,
  input logic                 ing_valid,
  input logic                 ing_take
);

  import tsch_tb_pkg::*;

  logic [1:0] port_reset_seen = '0;
  logic [1:0] core_reset_seen = '0;
  // An entry holds a commit while its two toggles differ; each side writes
  // only its own
  logic [DEPTH-1:0] commit_toggle = '0;
  logic [DEPTH-1:0] read_toggle = '0;
  logic [DEPTH-1:0] committed;

  assign committed = commit_toggle ^ read_toggle;

  // Entries committed before a port-side reset and not yet read
  logic [DEPTH-1:0] stale_mark = '0;
  logic [DEPTH-1:0] stale_drop = '0;
  logic [DEPTH-1:0] stale;

  assign stale = stale_mark ^ stale_drop;

  always @(posedge port_clk) begin
    if (port_reset_seen == 2'b11 && write_count !== '0) begin
      fail($sformatf("%m: the rx FIFO holds %0d entries in a port-side reset", write_count));
    end
    port_reset_seen <= {port_reset_seen[0], port_reset === 1'b1};
    if (port_reset === 1'b1) begin
      commit_toggle <= commit_toggle ^ committed;
      stale_mark    <= stale_mark ^ (committed & ~stale);
    end else if (commit === 1'b1) begin
      commit_toggle <= commit_toggle ^ (write_select & ~committed);
    end
  end

  always @(posedge read_clk) begin
    if (core_side_reset === 1'b1) begin
      stale_drop <= stale_drop ^ stale;
    end else if (pop === 1'b1) begin
      if (((committed | stale) & read_select) == '0) begin
        fail($sformatf("%m: the core side read rx FIFO entry %b, which the port side has not committed since its reset",
                       read_select));
      end
      read_toggle <= read_toggle ^ (read_select & committed);
      stale_drop  <= stale_drop ^ (read_select & stale);
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_seen == 2'b11 && ing_valid !== 1'b0) begin
      fail($sformatf("%m: ing_valid is %b in the partition's core reset", ing_valid));
    end
    if (core_reset_seen[0] && core_reset === 1'b1 && ing_valid === 1'b1 && ing_take === 1'b1) begin
      fail($sformatf("%m: a cell was taken on ing_ in the partition's core reset"));
    end
    core_reset_seen <= {core_reset_seen[0], core_reset === 1'b1};
  end

endmodule

// The top takes no cell on ing_ in its own core reset
module tsch_ing_reset_check #(
  parameter int PORTS = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [PORTS-1:0] ing_valid,
  input logic [PORTS-1:0] ing_take
);

  import tsch_tb_pkg::*;

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b0 && (ing_valid & ing_take) !== '0) begin
      fail($sformatf("%m: ing_take %b met ing_valid %b in the top's core reset", ing_take, ing_valid));
    end
    reset_seen <= rst_n === 1'b0;
  end

endmodule

// A cell on egr_ enters the tx FIFO only when egr_ready was high and the core
// side out of reset at the edge that took it
module tsch_tx_fifo_reset_check (
  input logic core_clk,
  input logic core_side_reset,
  input logic egr_ready,
  input logic input_valid
);

  import tsch_tb_pkg::*;

  logic open_seen = 1'b0;

  always @(posedge core_clk) begin
    if (input_valid === 1'b1 && !open_seen) begin
      fail($sformatf("%m: an egr_ cell was taken while egr_ready was low or the core side in reset"));
    end
    open_seen <= egr_ready === 1'b1 && core_side_reset === 1'b0;
  end

endmodule

// Credit reports leave on crd_ only out of reset and while egr_ready is high
module tsch_credit_reset_check (
  input logic core_clk,
  input logic core_side_reset,
  input logic link_ready,
  input logic crd_valid
);

  import tsch_tb_pkg::*;

  logic open_seen = 1'b0;

  always @(posedge core_clk) begin
    if (crd_valid === 1'b1 && !open_seen) begin
      fail($sformatf("%m: a credit report left on crd_ in reset or with egr_ready low"));
    end
    open_seen <= link_ready === 1'b1 && core_side_reset === 1'b0;
  end

endmodule

// A ring node takes no frame byte in its ring reset, and its core side makes
// no register access in its core reset
module tsch_ring_reset_check (
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic [2:0] byte_count,
  input logic [1:0] ring_state,
  input logic       out_valid,
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       reg_valid
);

  import tsch_tb_pkg::*;

  logic ring_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_reset_seen && (byte_count !== '0 || ring_state !== '0 || out_valid !== 1'b0)) begin
      fail($sformatf("%m: the ring node took a byte or sent one in its ring reset (bytes %0d, state %0d, out %b)",
                     byte_count, ring_state, out_valid));
    end
    ring_reset_seen <= ring_rst_n === 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_reset_seen && reg_valid !== 1'b0) begin
      fail($sformatf("%m: a register access started in the core reset"));
    end
    core_reset_seen <= core_rst_n === 1'b0;
  end

endmodule

// Partition boundary: a credit report carries 1 to 255 credits and leaves
// only while egr_ready is high. Bound to the partition's pins, it also holds
// for a partition netlist.
module tsch_partition_check (
  input logic       core_clk,
  input logic       crd_valid,
  input logic [7:0] crd_count,
  input logic       egr_ready
);

  import tsch_tb_pkg::*;

  always @(posedge core_clk) begin
    if (crd_valid === 1'b1 && crd_count === 8'd0) begin
      fail($sformatf("%m: a credit report of 0 credits on crd_"));
    end
    if (crd_valid === 1'b1 && egr_ready !== 1'b1) begin
      fail($sformatf("%m: a credit report on crd_ with egr_ready %b", egr_ready));
    end
  end

endmodule

bind tsch_port tsch_partition_check u_boundary_check (
  .core_clk (core_free_clk),
  .crd_valid(crd_valid),
  .crd_count(crd_count),
  .egr_ready(egr_ready)
);

bind rx_parse tsch_rx_reset_check u_reset_check (
  .clk     (clk),
  .reset   (reset),
  .in_valid(in_valid)
);

bind rx_fifo tsch_rx_fifo_reset_check #(
  .POINTER_W(POINTER_W),
  .DEPTH    (DEPTH)
) u_reset_check (
  .port_clk    (port_clk_gated),
  .port_reset  (port_reset),
  .write_count (write_count),
  .commit      (commit),
  .write_select(write_select),
  .core_clk    (core_clk),
  .core_reset  (core_reset),
  .core_side_reset(core_side_reset),
  .read_clk    (core_clk_gated),
  .pop         (pop),
  .read_select (read_select),
  .ing_valid   (ing_valid),
  .ing_take    (ing_take)
);

bind ing_select tsch_ing_reset_check #(
  .PORTS(PORTS)
) u_reset_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .ing_valid(ing_valid),
  .ing_take (ing_take)
);

bind tx_fifo tsch_tx_fifo_reset_check u_reset_check (
  .core_clk       (core_clk),
  .core_side_reset(core_side_reset),
  .egr_ready      (egr_ready),
  .input_valid    (input_valid)
);

bind credit_return tsch_credit_reset_check u_reset_check (
  .core_clk       (core_clk),
  .core_side_reset(core_side_reset),
  .link_ready     (link_ready),
  .crd_valid      (crd_valid)
);

bind ring_frame_node tsch_ring_reset_check u_reset_check (
  .ring_clk  (ring_clk),
  .ring_rst_n(ring_rst_n),
  .byte_count(byte_count),
  .ring_state(ring_state),
  .out_valid (out_valid),
  .core_clk  (core_clk),
  .core_rst_n(core_rst_n),
  .reg_valid (reg_valid)
);
