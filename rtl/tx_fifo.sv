// Transmit FIFO between core_clk and port_clk, with the egr_ input register.
// Storage is on the regional core clock. The port side sees a commit pointer
// that starts toward a packet's end only when its last cell is written, so
// it never starts a packet before all of its cells are stored. The pointer
// then steps one count per core cycle, far ahead of the port side's reading.
// Each entry freed by the port side is returned to the top as one egr_free
// pulse. The data half of the egr_ input register and the port side's read
// pointer run on the gated clocks.
module tx_fifo #(
  parameter int DEPTH = tsch_pkg::PORT_FIFO_DEPTH
) (
  input  logic         core_clk,
  input  logic         core_clk_gated,
  input  logic         core_side_reset,
  input  logic         link_ready,

  input  logic         egr_valid,
  input  logic [255:0] egr_data,
  input  logic [3:0]   egr_path,
  input  logic [5:0]   egr_bytes,
  input  logic         egr_first,
  input  logic         egr_last,
  output logic         egr_free,
  output logic         egr_ready,

  input  logic         port_clk,
  input  logic         port_clk_gated,
  input  logic         port_reset,
  output logic         available,
  input  logic [1:0]   read_word,
  output logic [63:0]  head_data,
  output logic         head_first,
  output logic         head_last,
  output logic [3:0]   head_path,
  output logic [5:0]   head_bytes,
  input  logic         pop
);

  localparam int POINTER_W = $clog2(2 * DEPTH);
  localparam int OFFSET = (1 << (POINTER_W - 1)) - DEPTH;
  localparam logic [POINTER_W-1:0] BASE = POINTER_W'(OFFSET ^ (OFFSET >> 1));
  localparam int META_W = 12;

  // Pointer code
  // Counts run over 2 * DEPTH values. They are coded with the middle run of a
  // longer Gray code, whose two ends differ in one bit for any depth, and the
  // code is then shifted by BASE so that count 0 is code 0, the reset value
  // of the synchronizers.
  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] count);
    logic [POINTER_W-1:0] shifted;
    shifted = count + POINTER_W'(OFFSET);
    return shifted ^ (shifted >> 1) ^ BASE;
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] code);
    logic [POINTER_W-1:0] gray;
    logic [POINTER_W-1:0] binary;
    gray = code ^ BASE;
    for (int i = 0; i < POINTER_W; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary - POINTER_W'(OFFSET);
  endfunction

  function automatic logic [POINTER_W-1:0] next_count(input logic [POINTER_W-1:0] count);
    return count == POINTER_W'(2 * DEPTH - 1) ? '0 : count + 1'b1;
  endfunction

  // egr_ input register
  logic         input_valid;
  logic [255:0] input_data;
  logic [3:0]   input_path;
  logic [5:0]   input_bytes;
  logic         input_first;
  logic         input_last;

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      input_valid <= 1'b0;
      egr_ready   <= 1'b0;
    end else begin
      input_valid <= egr_valid && egr_ready;
      egr_ready   <= link_ready;
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (egr_valid) begin
      input_data  <= egr_data;
      input_path  <= egr_path;
      input_bytes <= egr_bytes;
      input_first <= egr_first;
      input_last  <= egr_last;
    end
  end

  // Storage and write pointer, on the regional clock
  logic [DEPTH-1:0][255:0]      data;
  logic [DEPTH-1:0][META_W-1:0] meta;
  logic [DEPTH-1:0]     write_select;
  logic [POINTER_W-1:0] write_count;
  logic [POINTER_W-1:0] packet_end_gray;
  logic [POINTER_W-1:0] commit_gray;

  always_ff @(posedge core_clk_gated) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (input_valid && write_select[i]) begin
        data[i] <= input_data;
        meta[i] <= {input_first, input_last, input_path, input_bytes};
      end
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (core_side_reset) begin
      write_select    <= DEPTH'(1);
      write_count     <= '0;
      packet_end_gray <= to_gray('0);
    end else if (input_valid) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_count  <= next_count(write_count);
      if (input_last) begin
        packet_end_gray <= to_gray(next_count(write_count));
      end
    end
  end

  // Commit pointer
  // It steps at the edge that writes a last cell and then at every edge up
  // to the packet's end, so it runs on the free clock.
  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      commit_gray <= to_gray('0);
    end else if (commit_gray != packet_end_gray || (input_valid && input_last)) begin
      commit_gray <= to_gray(next_count(from_gray(commit_gray)));
    end
  end

  // Returned entries
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_core;
  logic [POINTER_W-1:0] read_count_core;
  logic [POINTER_W-1:0] returned_count;

  read_one_step: assert property (@(posedge port_clk) disable iff (port_reset)
    $past(!port_reset) |-> from_gray(read_gray) == from_gray($past(read_gray))
                           || from_gray(read_gray) == next_count(from_gray($past(read_gray))));

  for (genvar i = 0; i < POINTER_W; i++) begin : g_read_sync
    tsch_sync u_sync (
      .clk  (core_clk),
      .rst_n(!core_side_reset),
      .d    (read_gray[i]),
      .q    (read_gray_core[i])
    );
  end

  // Entries freed while the link is down are not returned, since the top
  // counts the whole FIFO free when egr_ready rises.
  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      read_count_core <= '0;
      returned_count  <= '0;
      egr_free        <= 1'b0;
    end else begin
      read_count_core <= from_gray(read_gray_core);
      egr_free        <= link_ready && returned_count != read_count_core;
      if (!link_ready) begin
        returned_count <= read_count_core;
      end else if (returned_count != read_count_core) begin
        returned_count <= next_count(returned_count);
      end
    end
  end

  // Commit pointer into port_clk
  // Each bit is synchronized on its own, so the code may change in one bit
  // per core cycle only.
  logic [POINTER_W-1:0] commit_gray_port;

  commit_one_step: assert property (@(posedge core_clk) disable iff (core_side_reset)
    $past(!core_side_reset) |-> from_gray(commit_gray) == from_gray($past(commit_gray))
                                || from_gray(commit_gray) == next_count(from_gray($past(commit_gray))));

  for (genvar i = 0; i < POINTER_W; i++) begin : g_commit_sync
    tsch_sync u_sync (
      .clk  (port_clk),
      .rst_n(!port_reset),
      .d    (commit_gray[i]),
      .q    (commit_gray_port[i])
    );
  end

  // Read side
  logic [DEPTH-1:0]     read_select;
  logic [POINTER_W-1:0] read_count;

  assign available = read_gray != commit_gray_port;

  always_ff @(posedge port_clk_gated) begin
    if (port_reset) begin
      read_select <= DEPTH'(1);
      read_count  <= '0;
      read_gray   <= to_gray('0);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_count  <= next_count(read_count);
      read_gray   <= to_gray(next_count(read_count));
    end
  end

  logic [255:0]      head_cell;
  logic [META_W-1:0] head_meta;

  always_comb begin
    head_cell = '0;
    head_meta = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head_cell = head_cell | data[i];
        head_meta = head_meta | meta[i];
      end
    end
  end

  assign head_data = head_cell[64*read_word +: 64];
  assign {head_first, head_last, head_path, head_bytes} = head_meta;

  // Egress to storage
  // A cell on egr_ is stored at the second edge after it arrives.
  egress_to_storage: assert property (@(posedge core_clk) disable iff (core_side_reset)
    $past(!core_side_reset, 2) && $past(egr_valid && egr_ready, 2)
    |-> write_count == next_count($past(write_count)));

endmodule
