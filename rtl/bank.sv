// One buffer bank: four 64-bit data macros, one link macro and their registers.
// Commands arrive a cycle before the macro edge. The address and enable
// registers sit behind an always-on gate, and the macros and the read capture
// behind the bank's own gate, which opens for an access and for the capture
// edge after a read. The cell's write data comes already registered, from the
// one register that serves all four banks.
module bank
  import tsch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  data_enable,
  input  logic                  data_write,
  input  logic [INDEX_W-1:0]    data_index,
  input  logic [CELL_BITS-1:0]  write_data,

  input  logic                  link_enable,
  input  logic                  link_write,
  input  logic [INDEX_W-1:0]    link_index,
  input  logic [31:0]           link_wdata,

  output logic [CELL_BITS-1:0]  read_data,
  output logic [31:0]           link_rdata
);

  localparam int SLICES = CELL_BITS / 64;

  logic control_clk;
  logic macro_clk;

  // Always-on and regional gates
  tsch_clock_gate u_gate_on (
    .clk      (clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  logic gate_enable;

  tsch_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  // Macro inputs, loaded one edge before the access
  logic                 data_ce;
  logic                 data_we;
  logic [INDEX_W-1:0]   data_addr;
  logic                 link_ce;
  logic                 link_we;
  logic [INDEX_W-1:0]   link_addr;
  logic [31:0]          link_wd;
  logic                 capture;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      data_ce <= 1'b0;
      data_we <= 1'b0;
      link_ce <= 1'b0;
      link_we <= 1'b0;
      capture <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      data_ce <= data_enable;
      data_we <= data_write;
      link_ce <= link_enable;
      link_we <= link_write;
      capture <= data_ce & ~data_we;
      gate_enable <= data_enable | link_enable | (data_ce & ~data_we);
    end
  end

  always_ff @(posedge control_clk) begin
    if (data_enable) begin
      data_addr <= data_index;
    end
    if (link_enable) begin
      link_addr <= link_index;
    end
    if (link_write) begin
      link_wd <= link_wdata;
    end
  end

  // Macros
  logic [CELL_BITS-1:0] macro_rdata;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    tsch_sram_256x64 u_data (
      .clk   (macro_clk),
      .enable(data_ce),
      .write (data_we),
      .addr  (data_addr),
      .wdata (write_data[s * 64 +: 64]),
      .rdata (macro_rdata[s * 64 +: 64])
    );
  end

  tsch_sram_256x32 u_link (
    .clk   (macro_clk),
    .enable(link_ce),
    .write (link_we),
    .addr  (link_addr),
    .wdata (link_wd),
    .rdata (link_rdata)
  );

  // Read capture, one edge after the access
  always_ff @(posedge macro_clk) begin
    if (capture) begin
      read_data <= macro_rdata;
    end
  end

endmodule
