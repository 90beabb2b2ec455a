// Ingress select, one cell per cycle from the eight partitions.
// The arbiter takes partitions in round robin, never the one it takes in the
// current cycle, and the cell then moves through a column stage and a half-band
// stage toward the centre. A cell that write stage 3 cannot place waits in the
// holding register, whose valid bit is the stop: it freezes the arbiter, the
// column stages and the half-band stages until the held cell has gone. A cell
// that is placed loads the write-data register that drives all four banks.
module ing_select
  import tsch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [PORTS-1:0]                      ing_valid,
  input  logic [PORTS-1:0][CELL_BITS-1:0]       ing_data,
  input  logic [PORTS-1:0][PATH_W-1:0]          ing_path,
  input  logic [PORTS-1:0][BYTES_W-1:0]         ing_bytes,
  input  logic [PORTS-1:0]                      ing_first,
  input  logic [PORTS-1:0]                      ing_last,
  input  logic [PORTS-1:0]                      ing_abort,
  input  logic [PORTS-1:0][PKT_CELLS_W-1:0]     ing_cells,
  input  logic [PORTS-1:0][PKT_BYTES_W-1:0]     ing_pkt_bytes,
  output logic [PORTS-1:0]                      ing_take,

  input  logic                                  stall,
  input  logic                                  write_load,

  output logic                                  cell_valid,
  output logic [PORT_W-1:0]                     cell_port,
  output logic [PATH_W-1:0]                     cell_path,
  output logic [BYTES_W-1:0]                    cell_bytes,
  output logic                                  cell_first,
  output logic                                  cell_last,
  output logic                                  cell_abort,
  output logic [PKT_CELLS_W-1:0]                cell_cells,
  output logic [PKT_BYTES_W-1:0]                cell_pkt_bytes,
  output logic [CELL_BITS-1:0]                  cell_data,
  output logic [CELL_BITS-1:0]                  write_data
);

  localparam int COLUMNS = PORTS / 2;
  localparam int HALVES = 2;

  typedef struct packed {
    logic [PORT_W-1:0]      port;
    logic [PATH_W-1:0]      path;
    logic [BYTES_W-1:0]     bytes;
    logic                   first;
    logic                   last;
    logic                   cut;
    logic [PKT_CELLS_W-1:0] cells;
    logic [PKT_BYTES_W-1:0] pkt_bytes;
  } cell_head_t;

  logic stop;

  // W0 arbiter
  logic [PORTS-1:0]  choice;
  logic [PORT_W-1:0] pointer;
  logic [PORTS-1:0]  request;
  logic [PORTS-1:0]  above;
  logic [PORTS-1:0]  upper_request;
  logic [PORTS-1:0]  pick;
  logic [PORT_W-1:0] pick_port;

  assign request = ing_valid & ~choice;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      above[n] = (n > int'(pointer));
    end
  end

  assign upper_request = request & above;

  always_comb begin
    pick = '0;
    if (upper_request != '0) begin
      pick = upper_request & (~upper_request + 1'b1);
    end else begin
      pick = request & (~request + 1'b1);
    end
  end

  always_comb begin
    pick_port = '0;
    for (int n = 0; n < PORTS; n++) begin
      if (pick[n]) begin
        pick_port = PORT_W'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice <= '0;
      pointer <= '0;
    end else if (!stop) begin
      choice <= pick;
      if (pick != '0) begin
        pointer <= pick_port;
      end
    end
  end

  assign ing_take = choice & {PORTS{~stop}};

  // W1 column stage
  logic [COLUMNS-1:0]                w1_valid;
  cell_head_t [COLUMNS-1:0]          w1_head;
  logic [COLUMNS-1:0][CELL_BITS-1:0] w1_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic       take_north;
    logic       take_south;
    cell_head_t head_in;

    assign take_north = ing_take[c];
    assign take_south = ing_take[c + COLUMNS];

    always_comb begin
      head_in.port = take_south ? PORT_W'(c + COLUMNS) : PORT_W'(c);
      head_in.path = take_south ? ing_path[c + COLUMNS] : ing_path[c];
      head_in.bytes = take_south ? ing_bytes[c + COLUMNS] : ing_bytes[c];
      head_in.first = take_south ? ing_first[c + COLUMNS] : ing_first[c];
      head_in.last = take_south ? ing_last[c + COLUMNS] : ing_last[c];
      head_in.cut = take_south ? ing_abort[c + COLUMNS] : ing_abort[c];
      head_in.cells = take_south ? ing_cells[c + COLUMNS] : ing_cells[c];
      head_in.pkt_bytes = take_south ? ing_pkt_bytes[c + COLUMNS] : ing_pkt_bytes[c];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w1_valid[c] <= 1'b0;
      end else if (!stop) begin
        w1_valid[c] <= (take_north & ing_valid[c]) | (take_south & ing_valid[c + COLUMNS]);
      end
    end

    always_ff @(posedge clk) begin
      if (take_north | take_south) begin
        w1_head[c] <= head_in;
        w1_data[c] <= take_south ? ing_data[c + COLUMNS] : ing_data[c];
      end
    end
  end

  // W2 half-band stage, outer column into inner column
  logic [HALVES-1:0]                w2_valid;
  cell_head_t [HALVES-1:0]          w2_head;
  logic [HALVES-1:0][CELL_BITS-1:0] w2_data;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    localparam int OUTER = (h == 0) ? 0 : COLUMNS - 1;
    localparam int INNER = (h == 0) ? 1 : COLUMNS - 2;
    logic any;

    assign any = w1_valid[OUTER] | w1_valid[INNER];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w2_valid[h] <= 1'b0;
      end else if (!stop) begin
        w2_valid[h] <= any;
      end
    end

    always_ff @(posedge clk) begin
      if (!stop && any) begin
        w2_head[h] <= w1_valid[OUTER] ? w1_head[OUTER] : w1_head[INNER];
        w2_data[h] <= w1_valid[OUTER] ? w1_data[OUTER] : w1_data[INNER];
      end
    end
  end

  // Centre step and holding register
  logic                 w2_any;
  cell_head_t           w2_head_centre;
  logic [CELL_BITS-1:0] w2_data_centre;
  logic                 hold_valid;
  cell_head_t           hold_head;
  logic [CELL_BITS-1:0] hold_data;
  cell_head_t           out_head;

  assign w2_any = w2_valid[0] | w2_valid[1];
  assign w2_head_centre = w2_valid[0] ? w2_head[0] : w2_head[1];
  assign w2_data_centre = w2_valid[0] ? w2_data[0] : w2_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid && w2_any) begin
      hold_head <= w2_head_centre;
      hold_data <= w2_data_centre;
    end
  end

  assign stop = hold_valid;

  assign cell_valid = hold_valid | w2_any;
  assign out_head = hold_valid ? hold_head : w2_head_centre;
  assign cell_data = hold_valid ? hold_data : w2_data_centre;

  // Write data for the macro edge, shared by the four banks
  always_ff @(posedge clk) begin
    if (write_load) begin
      write_data <= cell_data;
    end
  end

  assign cell_port = out_head.port;
  assign cell_path = out_head.path;
  assign cell_bytes = out_head.bytes;
  assign cell_first = out_head.first;
  assign cell_last = out_head.last;
  assign cell_abort = out_head.cut;
  assign cell_cells = out_head.cells;
  assign cell_pkt_bytes = out_head.pkt_bytes;

endmodule
