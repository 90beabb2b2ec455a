// Port-side copy of the HopID map and rewrite table.
// The register file toggles update after each write to them. The copy is
// taken on the receive side's gated clock once the synchronized toggle has
// changed, at least two port cycles after the write, so every bit taken is
// stable. pending opens the gate for it.
module port_config (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        reset,
  input  logic        update,
  output logic        pending,
  input  logic [tsch_pkg::PATHS-1:0] map_enable_core,
  input  logic [10:0] map_hop_core [tsch_pkg::PATHS],
  input  logic [10:0] tx_hop_core [tsch_pkg::PATHS],
  input  logic [tsch_pkg::PATHS-1:0] tx_hop_written_core,
  output logic [tsch_pkg::PATHS-1:0] map_enable,
  output logic [10:0] map_hop [tsch_pkg::PATHS],
  output logic [10:0] tx_hop [tsch_pkg::PATHS],
  output logic [tsch_pkg::PATHS-1:0] tx_hop_written
);

  logic update_port;
  logic update_seen;

  tsch_sync u_update_sync (
    .clk  (clk),
    .rst_n(!reset),
    .d    (update),
    .q    (update_port)
  );

  assign pending = update_port != update_seen;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      update_seen    <= 1'b0;
      map_enable     <= '0;
      tx_hop_written <= '0;
      for (int p = 0; p < tsch_pkg::PATHS; p++) begin
        map_hop[p] <= '0;
        tx_hop[p]  <= '0;
      end
    end else if (pending) begin
      update_seen    <= update_port;
      map_enable     <= map_enable_core;
      map_hop        <= map_hop_core;
      tx_hop         <= tx_hop_core;
      tx_hop_written <= tx_hop_written_core;
    end
  end

endmodule
