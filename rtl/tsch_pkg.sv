// Shared sizes of cresset-tsch
package tsch_pkg;

  localparam int PORTS = 8;
  localparam int PATHS = 16;
  localparam int BANKS = 4;
  localparam int CELLS = 1024;
  localparam int CELL_BITS = 256;
  localparam int SLOTS = 64;

  localparam int PATH_W = 4;
  localparam int PORT_W = 3;
  localparam int ADDR_W = 10;
  localparam int INDEX_W = 8;
  localparam int BYTES_W = 6;
  localparam int PKT_CELLS_W = 4;
  localparam int PKT_BYTES_W = 9;
  localparam int CREDIT_W = 12;

  localparam int MAX_PKT_BYTES = 260;
  localparam int MAX_PKT_CELLS = 9;

  // Port FIFO depth in cells, rx and tx alike
  localparam int PORT_FIFO_DEPTH = 13;

  localparam int PORT_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 6;

endpackage
