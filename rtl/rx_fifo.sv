// Receive FIFO between port_clk and core_clk, and the ing_ output stage.
// Storage is clocked by port_clk and read on core_clk through Gray pointers,
// so an entry is only read after its commit has crossed the synchronizer.
// Storage, pointers and the ing_ registers run on the gated clocks, and only
// the pointer synchronizers on the free ones.
// The core side presents cells and aborts on ing_ from two registers, so a
// new cell can follow a take in the next cycle. It also tracks the packet
// open on ing_ and closes it with an abort when the FIFO is reset by the
// port side, and counts every abort that it loads for RX_ABORTS.
module rx_fifo #(
  parameter int DEPTH = tsch_pkg::PORT_FIFO_DEPTH
) (
  input  logic                       port_clk,
  input  logic                       port_clk_gated,
  input  logic                       port_reset,
  input  logic                       write_word,
  input  logic [1:0]                 write_slot,
  input  logic [63:0]                write_data,
  input  logic                       commit,
  input  logic                       commit_has_cell,
  input  logic                       commit_abort,
  input  logic                       commit_first,
  input  logic                       commit_last,
  input  logic [3:0]                 commit_path,
  input  logic [5:0]                 commit_bytes,
  input  logic [3:0]                 commit_cells,
  input  logic [8:0]                 commit_pkt_bytes,
  output logic [$clog2(DEPTH+1)-1:0] free_entries,

  input  logic                       core_clk,
  input  logic                       core_clk_gated,
  input  logic                       core_reset,
  input  logic                       core_side_reset,
  input  logic                       core_reset_request,
  input  logic                       gate_enable,
  output logic                       read_wake,
  output logic [$clog2(2*DEPTH)-1:0] abort_gray,

  output logic                       ing_valid,
  output logic [255:0]               ing_data,
  output logic [3:0]                 ing_path,
  output logic [5:0]                 ing_bytes,
  output logic                       ing_first,
  output logic                       ing_last,
  output logic                       ing_abort,
  output logic [3:0]                 ing_cells,
  output logic [8:0]                 ing_pkt_bytes,
  input  logic                       ing_take
);

  localparam int POINTER_W = $clog2(2 * DEPTH);
  localparam int OFFSET = (1 << (POINTER_W - 1)) - DEPTH;
  localparam logic [POINTER_W-1:0] BASE = POINTER_W'(OFFSET ^ (OFFSET >> 1));
  localparam int FREE_W = $clog2(DEPTH + 1);
  localparam int META_W = 27;
  localparam int ABORT_W = $clog2(2 * DEPTH);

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

  // Storage
  // Packed, so that synthesis builds it from registers at any depth
  logic [DEPTH-1:0][3:0][63:0]   data;
  logic [DEPTH-1:0][META_W-1:0] meta;

  // Write side
  logic [DEPTH-1:0]     write_select;
  logic [POINTER_W-1:0] write_count;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_port;
  logic [POINTER_W-1:0] read_count_port;
  logic [POINTER_W-1:0] used;

  always_ff @(posedge port_clk_gated) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_word && write_select[i]) begin
        data[i][write_slot] <= write_data;
      end
      if (commit && write_select[i]) begin
        meta[i] <= {commit_has_cell, commit_abort, commit_first, commit_last, commit_path,
                    commit_bytes, commit_cells, commit_pkt_bytes};
      end
    end
  end

  always_ff @(posedge port_clk_gated) begin
    if (port_reset) begin
      write_select <= DEPTH'(1);
      write_count  <= '0;
      write_gray   <= to_gray('0);
    end else if (commit) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_count  <= next_count(write_count);
      write_gray   <= to_gray(next_count(write_count));
    end
  end

  // Read pointer into port_clk
  logic [POINTER_W-1:0] read_gray;

  read_one_step: assert property (@(posedge core_clk) disable iff (core_side_reset)
    $past(!core_side_reset) |-> from_gray(read_gray) == from_gray($past(read_gray))
                                || from_gray(read_gray) == next_count(from_gray($past(read_gray))));

  for (genvar i = 0; i < POINTER_W; i++) begin : g_read_sync
    tsch_sync u_sync (
      .clk  (port_clk),
      .rst_n(!port_reset),
      .d    (read_gray[i]),
      .q    (read_gray_port[i])
    );
  end

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      read_count_port <= '0;
    end else begin
      read_count_port <= from_gray(read_gray_port);
    end
  end

  assign used = write_count >= read_count_port ? write_count - read_count_port
                                               : write_count + POINTER_W'(2 * DEPTH) - read_count_port;
  assign free_entries = FREE_W'(POINTER_W'(DEPTH) - used);

  // Write pointer into core_clk
  // Each bit is synchronized on its own, so the code may change in one bit
  // per port cycle only.
  logic [POINTER_W-1:0] write_gray_core;

  write_one_step: assert property (@(posedge port_clk) disable iff (port_reset)
    $past(!port_reset) |-> from_gray(write_gray) == from_gray($past(write_gray))
                           || from_gray(write_gray) == next_count(from_gray($past(write_gray))));

  for (genvar i = 0; i < POINTER_W; i++) begin : g_write_sync
    tsch_sync u_sync (
      .clk  (core_clk),
      .rst_n(!core_side_reset),
      .d    (write_gray[i]),
      .q    (write_gray_core[i])
    );
  end

  // Read side and ing_ registers, on the regional clock
  logic [DEPTH-1:0]     read_select;
  logic [POINTER_W-1:0] read_count;
  logic                 pop;
  logic                 nonempty;

  // A port reset clears the write pointer, and the core side would see the
  // cleared pointer as new entries before its own reset rises. The pointer
  // therefore passes one more register, and reads stop while the reset is
  // requested, one cycle before core_side_reset.
  logic [POINTER_W-1:0] write_gray_seen;

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_core;
    end
  end

  assign nonempty = read_gray != write_gray_seen;

  always_ff @(posedge core_clk_gated) begin
    if (core_side_reset) begin
      read_select <= DEPTH'(1);
      read_count  <= '0;
      read_gray   <= to_gray('0);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_count  <= next_count(read_count);
      read_gray   <= to_gray(next_count(read_count));
    end
  end

  // Head entry
  logic [255:0]      head_data;
  logic [META_W-1:0] head_meta;

  always_comb begin
    head_data = '0;
    head_meta = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head_data = head_data | data[i];
        head_meta = head_meta | meta[i];
      end
    end
  end

  logic       head_has_cell;
  logic       head_abort;
  logic       head_first;
  logic       head_last;
  logic [3:0] head_path;
  logic [5:0] head_bytes;
  logic [3:0] head_cells;
  logic [8:0] head_pkt_bytes;

  assign {head_has_cell, head_abort, head_first, head_last, head_path, head_bytes, head_cells,
          head_pkt_bytes} = head_meta;

  // Load into the ing_ registers
  logic       open;
  logic [3:0] open_path;
  logic       split_done;
  logic       flush_pending;
  logic       flush_abort;
  logic       fifo_ready;
  logic       head_split;
  logic       load_valid;
  logic       load_abort;
  logic       load_accept;
  logic       next_valid;

  assign flush_abort = (core_side_reset || flush_pending) && open;
  assign fifo_ready = !core_side_reset && !core_reset_request && !flush_pending && nonempty && gate_enable;
  assign head_split = head_has_cell && head_abort && !split_done;
  assign load_valid = flush_abort || fifo_ready;
  assign load_abort = flush_abort || !head_has_cell || head_split;

  // Loads only into a free register, so that ing_take, which arrives late
  // from the top, steers the registers but never the read pointer. A take
  // frees the second register for the cycle after, when no take can follow.
  assign load_accept = load_valid && !next_valid;

  assign pop = load_accept && !flush_abort && !head_split;

  // The gate stays open while a cell or an owed abort waits in the ing_
  // registers, so that ing_take, which arrives late, stays out of the enable.
  assign read_wake = nonempty || ing_valid || next_valid || flush_pending;

  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      open       <= 1'b0;
      open_path  <= '0;
    end else if (load_accept) begin
      if (load_abort) begin
        open <= 1'b0;
      end else if (head_first && !head_last) begin
        open      <= 1'b1;
        open_path <= head_path;
      end else if (head_last) begin
        open <= 1'b0;
      end
    end
  end

  // Abort owed after a flush
  // The FIFO reset can end before the ing_ registers have room for the abort,
  // so the abort stays owed, and holds back the FIFO, until it is loaded.
  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_abort && !load_accept;
    end
  end

  // Abort count for RX_ABORTS
  // Aborts are counted as they load, not at the parser, because a port
  // reset can discard a parser abort that the flush abort then replaces.
  // The port side reads the Gray code through a synchronizer per bit, and
  // only the core reset clears it.
  function automatic logic [ABORT_W-1:0] abort_next(input logic [ABORT_W-1:0] code);
    logic [ABORT_W-1:0] count;
    for (int i = 0; i < ABORT_W; i++) begin
      count[i] = ^(code >> i);
    end
    count = count + 1'b1;
    return count ^ (count >> 1);
  endfunction

  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      abort_gray <= '0;
    end else if (load_accept && load_abort) begin
      abort_gray <= abort_next(abort_gray);
    end
  end

  abort_one_step: assert property (@(posedge core_clk) disable iff (core_reset)
    $past(!core_reset) |-> abort_gray == $past(abort_gray) || abort_gray == abort_next($past(abort_gray)));

  always_ff @(posedge core_clk_gated) begin
    if (core_side_reset) begin
      split_done <= 1'b0;
    end else if (load_accept && !flush_abort) begin
      split_done <= head_split;
    end
  end

  // Two output registers
  logic [255:0] next_data;
  logic [3:0]   next_path;
  logic [5:0]   next_bytes;
  logic         next_first;
  logic         next_last;
  logic         next_abort;
  logic [3:0]   next_cells;
  logic [8:0]   next_pkt_bytes;

  logic [3:0]   load_path;
  logic [5:0]   load_bytes;
  logic [3:0]   load_cells;
  logic [8:0]   load_pkt_bytes;
  logic         load_first;
  logic         load_last;
  logic         shift;

  assign load_path = load_abort ? open_path : head_path;
  assign load_bytes = load_abort ? '0 : head_bytes;
  assign load_cells = load_abort ? '0 : head_cells;
  assign load_pkt_bytes = load_abort ? '0 : head_pkt_bytes;
  assign load_first = !load_abort && head_first;
  assign load_last = !load_abort && head_last;
  assign shift = !ing_valid || ing_take;

  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      ing_valid  <= 1'b0;
      next_valid <= 1'b0;
    end else if (shift) begin
      ing_valid  <= next_valid || load_accept;
      next_valid <= 1'b0;
    end else if (!next_valid) begin
      next_valid <= load_accept;
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      ing_path      <= '0;
      ing_bytes     <= '0;
      ing_first     <= 1'b0;
      ing_last      <= 1'b0;
      ing_abort     <= 1'b0;
      ing_cells     <= '0;
      ing_pkt_bytes <= '0;
    end else if (shift && next_valid) begin
      ing_path      <= next_path;
      ing_bytes     <= next_bytes;
      ing_first     <= next_first;
      ing_last      <= next_last;
      ing_abort     <= next_abort;
      ing_cells     <= next_cells;
      ing_pkt_bytes <= next_pkt_bytes;
    end else if (shift && load_accept) begin
      ing_path      <= load_path;
      ing_bytes     <= load_bytes;
      ing_first     <= load_first;
      ing_last      <= load_last;
      ing_abort     <= load_abort;
      ing_cells     <= load_cells;
      ing_pkt_bytes <= load_pkt_bytes;
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (shift && next_valid) begin
      ing_data <= next_data;
    end else if (shift && load_accept) begin
      ing_data <= head_data;
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (core_reset) begin
      next_path      <= '0;
      next_bytes     <= '0;
      next_first     <= 1'b0;
      next_last      <= 1'b0;
      next_abort     <= 1'b0;
      next_cells     <= '0;
      next_pkt_bytes <= '0;
    end else if (load_accept && !shift) begin
      next_path      <= load_path;
      next_bytes     <= load_bytes;
      next_first     <= load_first;
      next_last      <= load_last;
      next_abort     <= load_abort;
      next_cells     <= load_cells;
      next_pkt_bytes <= load_pkt_bytes;
    end
  end

  always_ff @(posedge core_clk_gated) begin
    if (load_accept && !shift) begin
      next_data <= head_data;
    end
  end

endmodule
