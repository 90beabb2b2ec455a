// Reset of the port FIFOs as one unit.
// Each side raises its own flag while its domain reset is asserted and keeps
// it until the other side has shown, through a synchronizer, that it has
// cleared its own state behind the flag. Each side's FIFO reset covers its
// own flag and the other side's, so both pointers are clear before either
// side runs again. link_ready rises only after both sides have left reset.
module fifo_reset (
  input  logic port_clk,
  input  logic port_reset,
  input  logic core_clk,
  input  logic core_reset,
  input  logic gate_enable,
  output logic port_side_reset,
  output logic port_core_reset,
  output logic core_side_reset,
  output logic core_reset_request,
  output logic link_ready
);

  logic port_flag;
  logic port_ack;
  logic port_held;
  logic core_flag;
  logic core_ack;
  logic core_flag_port;
  logic core_flag_cleared;
  logic port_flag_core;
  logic port_flag_cleared;
  logic port_held_core;

  // Port side
  // Neither synchronizer here is reset by the port reset. The core flag must
  // be seen while the port is in reset, and an acknowledge that is already
  // high lets the port side run in the first cycle after its reset ends. The
  // core side has seen the port flag by then, because a port reset lasts at
  // least two port_clk edges and core_clk is the faster clock.
  tsch_sync u_core_flag_sync (
    .clk  (port_clk),
    .rst_n(1'b1),
    .d    (core_flag),
    .q    (core_flag_port)
  );

  tsch_sync u_port_ack_sync (
    .clk  (port_clk),
    .rst_n(1'b1),
    .d    (port_flag_cleared),
    .q    (port_ack)
  );

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      port_flag <= 1'b1;
    end else if (port_ack) begin
      port_flag <= 1'b0;
    end
  end

  assign port_side_reset = port_reset || (port_flag && !port_ack) || core_flag_port;
  assign port_core_reset = core_flag_port;

  always_ff @(posedge port_clk) begin
    port_held <= port_side_reset;
  end

  // Port side cleared
  // The gated port clocks pass an edge only if their enables, loaded from
  // port_side_reset at the edge before, are high, so the gated pointers and
  // copies may clear one edge after the core flag arrives. The core side is
  // answered from that edge, when port_held shows both gates open.
  always_ff @(posedge port_clk) begin
    core_flag_cleared <= core_flag_port && port_held;
  end

  // Core side
  tsch_sync u_port_flag_sync (
    .clk  (core_clk),
    .rst_n(!core_reset),
    .d    (port_flag),
    .q    (port_flag_core)
  );

  tsch_sync u_core_ack_sync (
    .clk  (core_clk),
    .rst_n(!core_reset),
    .d    (core_flag_cleared),
    .q    (core_ack)
  );

  tsch_sync u_port_held_sync (
    .clk  (core_clk),
    .rst_n(!core_reset),
    .d    (port_held),
    .q    (port_held_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_flag <= 1'b1;
    end else if (core_ack) begin
      core_flag <= 1'b0;
    end
  end

  // The core side's reset one cycle ahead, for the rx FIFO's read
  assign core_reset_request = core_flag || port_flag_core;

  // Core side cleared
  // Likewise the port side is answered from an edge that the regional gate
  // passed with the core side's reset on.
  always_ff @(posedge core_clk) begin
    port_flag_cleared <= port_flag_core && core_side_reset && gate_enable;
  end

  // Ready after both sides run
  // core_ack falls one port cycle before port_held_core, so link_ready
  // cannot rise for a cycle between the two while the port side still holds.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_side_reset <= 1'b1;
      link_ready      <= 1'b0;
    end else begin
      core_side_reset <= core_reset_request;
      link_ready      <= !core_side_reset && !core_flag && !port_flag_core && !core_ack && !port_held_core;
    end
  end

endmodule
