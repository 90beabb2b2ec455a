// Egress pipeline: bank select, broadcast register and column taps.
// The bank outputs meet in 2:1 steps toward the centre and load the broadcast
// register, which also raises egr_wake for the target partition. A cycle later
// the tap register of that partition's column drives its egr_ pins.
module egr_path
  import tsch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  read_valid,
  input  logic                                  read_send,
  input  logic [PORT_W-1:0]                     read_port,
  input  logic [PATH_W-1:0]                     read_path,
  input  logic                                  read_first,
  input  logic                                  read_last,
  input  logic [BYTES_W-1:0]                    read_bytes,
  input  logic [1:0]                            read_bank,
  input  logic [BANKS-1:0][CELL_BITS-1:0]       bank_read_data,

  output logic [PORTS-1:0]                      egr_wake,
  output logic [PORTS-1:0]                      egr_valid,
  output logic [PORTS/2-1:0][CELL_BITS-1:0]     egr_data,
  output logic [PORTS/2-1:0][PATH_W-1:0]        egr_path_id,
  output logic [PORTS/2-1:0][BYTES_W-1:0]       egr_bytes,
  output logic [PORTS/2-1:0]                    egr_first,
  output logic [PORTS/2-1:0]                    egr_last
);

  localparam int COLUMNS = PORTS / 2;

  // Bank select toward the centre
  logic                 send;
  logic [CELL_BITS-1:0] west_data;
  logic [CELL_BITS-1:0] east_data;
  logic [CELL_BITS-1:0] centre_data;

  assign send = read_valid & read_send;
  assign west_data = read_bank[0] ? bank_read_data[1] : bank_read_data[0];
  assign east_data = read_bank[0] ? bank_read_data[3] : bank_read_data[2];
  assign centre_data = read_bank[1] ? east_data : west_data;

  // Broadcast register
  logic [CELL_BITS-1:0] cast_data;
  logic [PATH_W-1:0]    cast_path;
  logic [BYTES_W-1:0]   cast_bytes;
  logic                 cast_first;
  logic                 cast_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_wake <= '0;
    end else begin
      for (int n = 0; n < PORTS; n++) begin
        egr_wake[n] <= send & (read_port == PORT_W'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cast_data <= centre_data;
      cast_path <= read_path;
      cast_bytes <= read_bytes;
      cast_first <= read_first;
      cast_last <= read_last;
    end
  end

  // Column taps
  for (genvar c = 0; c < COLUMNS; c++) begin : g_tap
    logic load;

    assign load = egr_wake[c] | egr_wake[c + COLUMNS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egr_valid[c] <= 1'b0;
        egr_valid[c + COLUMNS] <= 1'b0;
      end else begin
        egr_valid[c] <= egr_wake[c];
        egr_valid[c + COLUMNS] <= egr_wake[c + COLUMNS];
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        egr_data[c] <= cast_data;
        egr_path_id[c] <= cast_path;
        egr_bytes[c] <= cast_bytes;
        egr_first[c] <= cast_first;
        egr_last[c] <= cast_last;
      end
    end
  end

endmodule
