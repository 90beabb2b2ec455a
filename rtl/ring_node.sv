// Top register node: path and calendar configuration, packet and cell counters.
// The frame node takes frames off the ring and performs one access at a time
// on core_clk. Registers reset only with the core reset, so they keep their
// values through a ring reset. core_clk is the scheduler region's gated
// clock: the frame node's wake opens it for each frame, and the counters'
// events come from that region, which is clocked whenever it raises one.
module ring_node
  import tsch_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic [7:0]                        ring_in_data,
  input  logic                              ring_in_valid,
  output logic [7:0]                        ring_out_data,
  output logic                              ring_out_valid,

  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              wake_clk,
  output logic                              wake,

  input  logic                              drop_valid,
  input  logic [PATH_W-1:0]                 drop_path,
  input  logic                              reset_drop_valid,
  input  logic [PATH_W-1:0]                 reset_drop_path,
  input  logic                              sent_valid,
  input  logic [PATH_W-1:0]                 sent_path,
  input  logic [ADDR_W:0]                   free_cells,
  input  logic                              cell_written,
  input  logic                              cell_read,

  output logic [PATHS-1:0]                  cfg_path_enable,
  output logic [PATHS-1:0]                  cfg_path_iso,
  output logic [PATHS-1:0][PORT_W-1:0]      cfg_path_port,
  output logic [PATHS-1:0][11:0]            cfg_path_quantum,
  output logic [PATHS-1:0][ADDR_W:0]        cfg_path_limit,
  output logic [SLOTS-1:0]                  cfg_slot_valid,
  output logic [SLOTS-1:0][PATH_W-1:0]      cfg_slot_path
);

  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  ring_frame_node u_frame (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .wake_clk  (wake_clk),
    .wake      (wake)
  );

  // Bits 31 and 7 of a PATH write have no field
  logic [1:0] unused_wdata;

  assign unused_wdata = {reg_wdata[31], reg_wdata[7]};

  // Address decode
  localparam logic [15:0] FREE_ADDR = 16'h00A0;
  localparam logic [15:0] WRITES_ADDR = 16'h00A1;
  localparam logic [15:0] READS_ADDR = 16'h00A2;

  logic [PATH_W-1:0] path_index;
  logic [5:0]        slot_index;
  logic              path_hit;
  logic              slot_hit;
  logic              drops_hit;
  logic              sent_hit;
  logic              free_hit;
  logic              writes_hit;
  logic              reads_hit;

  assign path_index = reg_addr[PATH_W-1:0];
  assign slot_index = reg_addr[5:0];
  assign path_hit = reg_addr[15:4] == 12'h000;
  assign slot_hit = reg_addr[15:6] == 10'h001;
  assign drops_hit = reg_addr[15:4] == 12'h008;
  assign sent_hit = reg_addr[15:4] == 12'h009;
  assign free_hit = reg_addr == FREE_ADDR;
  assign writes_hit = reg_addr == WRITES_ADDR;
  assign reads_hit = reg_addr == READS_ADDR;

  // Configuration registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_path_enable <= '0;
      cfg_path_iso <= '0;
      cfg_path_port <= '0;
      cfg_path_quantum <= '0;
      cfg_path_limit <= '0;
      cfg_slot_valid <= '0;
      cfg_slot_path <= '0;
    end else if (reg_valid && reg_write) begin
      if (path_hit) begin
        cfg_path_enable[path_index] <= reg_wdata[0];
        cfg_path_iso[path_index] <= reg_wdata[1];
        cfg_path_port[path_index] <= reg_wdata[6:4];
        cfg_path_quantum[path_index] <= reg_wdata[19:8];
        cfg_path_limit[path_index] <= reg_wdata[30:20];
      end
      if (slot_hit) begin
        cfg_slot_valid[slot_index] <= reg_wdata[4];
        cfg_slot_path[slot_index] <= reg_wdata[3:0];
      end
    end
  end

  // Counters
  logic [PATHS-1:0][15:0] drops;
  logic [PATHS-1:0][15:0] sent;
  logic [31:0]            writes;
  logic [31:0]            reads;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drops <= '0;
      sent <= '0;
      writes <= '0;
      reads <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        automatic logic admission = drop_valid && drop_path == PATH_W'(p);
        automatic logic port_reset = reset_drop_valid && reset_drop_path == PATH_W'(p);
        drops[p] <= drops[p] + 16'(admission) + 16'(port_reset);
        if (sent_valid && sent_path == PATH_W'(p)) begin
          sent[p] <= sent[p] + 16'd1;
        end
      end
      if (cell_written) begin
        writes <= writes + 32'd1;
      end
      if (cell_read) begin
        reads <= reads + 32'd1;
      end
    end
  end

  // Read data, sampled by the frame node one cycle after the access
  // The register groups are exclusive, so their words are ORed rather than
  // chained by priority, which keeps the address-to-data path short.
  logic [31:0] path_word;
  logic [31:0] slot_word;
  logic [31:0] count_word;
  logic [31:0] status_word;

  assign path_word = {1'b0,
                      cfg_path_limit[path_index],
                      cfg_path_quantum[path_index],
                      1'b0,
                      cfg_path_port[path_index],
                      2'b00,
                      cfg_path_iso[path_index],
                      cfg_path_enable[path_index]};
  assign slot_word = {27'd0, cfg_slot_valid[slot_index], cfg_slot_path[slot_index]};
  assign count_word = {16'd0, reg_addr[4] ? sent[path_index] : drops[path_index]};
  assign status_word = ({32{free_hit}} & {21'd0, free_cells})
                       | ({32{writes_hit}} & writes)
                       | ({32{reads_hit}} & reads);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_valid) begin
      reg_error <= !(path_hit || slot_hit || drops_hit || sent_hit || free_hit || writes_hit || reads_hit);
      reg_rdata <= ({32{path_hit}} & path_word)
                   | ({32{slot_hit}} & slot_word)
                   | ({32{drops_hit || sent_hit}} & count_word)
                   | status_word;
    end
  end

endmodule
