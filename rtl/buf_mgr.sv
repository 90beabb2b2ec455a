// Buffer manager: free list, admission, per-path cell lists and link writes.
// Each path is a linked list of cells. Head, tail and counts are kept in flops,
// and the link words in the link macros. Write stage 3 admits or drops a packet
// at its first cell, takes a free cell in a bank that the read leaves alone and
// queues the link word of the old tail, and the path registers take the cell in
// write stage 4. A grant looks up the head in read stage 1, and the head moves on
// when the link word returns in read stage 3. An aborted packet's cells are kept
// per partition, so they can be freed without walking the list.
module buf_mgr
  import tsch_pkg::*;
#(
  parameter int LINK_QUEUE_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [PATHS-1:0]                      cfg_path_enable,
  input  logic [PATHS-1:0][ADDR_W:0]            cfg_path_limit,

  input  logic                                  grant_valid,
  input  logic [PATH_W-1:0]                     grant_path,
  input  logic [PORT_W-1:0]                     grant_port,
  input  logic                                  grant_first,
  input  logic                                  grant_drop,

  output logic [PATHS-1:0]                      path_pkt_ready,
  output logic [PATHS-1:0][PKT_CELLS_W-1:0]     path_head_cells,
  output logic [PATHS-1:0][PKT_BYTES_W-1:0]     path_head_bytes,

  output logic                                  drop_valid,
  output logic [PATH_W-1:0]                     drop_path,
  output logic [ADDR_W:0]                       free_cells,
  output logic                                  buffer_empty,
  output logic                                  cell_written,

  input  logic                                  cell_valid,
  input  logic [PORT_W-1:0]                     cell_port,
  input  logic [PATH_W-1:0]                     cell_path,
  input  logic [BYTES_W-1:0]                    cell_bytes,
  input  logic                                  cell_first,
  input  logic                                  cell_last,
  input  logic                                  cell_abort,
  input  logic [PKT_CELLS_W-1:0]                cell_cells,
  input  logic [PKT_BYTES_W-1:0]                cell_pkt_bytes,
  output logic                                  stall,
  output logic                                  write_load,

  output logic [BANKS-1:0]                      bank_data_enable,
  output logic [BANKS-1:0]                      bank_data_write,
  output logic [BANKS-1:0][INDEX_W-1:0]         bank_data_index,
  output logic [BANKS-1:0]                      bank_link_enable,
  output logic [BANKS-1:0]                      bank_link_write,
  output logic [BANKS-1:0][INDEX_W-1:0]         bank_link_index,
  output logic [BANKS-1:0][31:0]                bank_link_wdata,
  input  logic [BANKS-1:0][31:0]                bank_link_rdata,

  output logic                                  read_valid,
  output logic                                  read_send,
  output logic [PORT_W-1:0]                     read_port,
  output logic [PATH_W-1:0]                     read_path,
  output logic                                  read_first,
  output logic                                  read_last,
  output logic [BYTES_W-1:0]                    read_bytes,
  output logic [1:0]                            read_bank
);

  localparam int LINK_W = 32;
  localparam int COUNT_W = ADDR_W + 1;
  localparam int QUARTERS = BANKS * 4;
  localparam int SLOT_W = 4;
  localparam int DEPTH = LINK_QUEUE_DEPTH;

  // Link word: next cell, own bytes and last flag, and the size of the next
  // packet, which is only meaningful when the last flag is set.
  function automatic logic [LINK_W-1:0] link_pack(
    input logic [ADDR_W-1:0]      next,
    input logic [BYTES_W-1:0]     bytes,
    input logic                   last,
    input logic [PKT_CELLS_W-1:0] next_cells,
    input logic [PKT_BYTES_W-1:0] next_bytes
  );
    link_pack = {2'b00, next_bytes, next_cells, last, bytes, next};
  endfunction

  // Path state
  logic [PATHS-1:0][ADDR_W-1:0]      head;
  logic [PATHS-1:0][ADDR_W-1:0]      tail;
  logic [PATHS-1:0][COUNT_W-1:0]     count;
  logic [PATHS-1:0][COUNT_W-1:0]     complete;
  logic [PATHS-1:0][BYTES_W-1:0]     tail_bytes;
  logic [PATHS-1:0]                  tail_last;
  logic [PATHS-1:0]                  head_wait;
  logic [PATHS-1:0]                  head_first;
  logic [PATHS-1:0][PKT_CELLS_W-1:0] head_cells;
  logic [PATHS-1:0][PKT_BYTES_W-1:0] head_bytes;
  logic [PATHS-1:0][PKT_CELLS_W-1:0] reserved;
  logic [PATHS-1:0]                  path_open;
  logic [PATHS-1:0][PORT_W-1:0]      path_owner;
  logic [PATHS-1:0][COUNT_W-1:0]     room;

  // Partition state
  logic [PORTS-1:0]                              part_open;
  logic [PORTS-1:0]                              part_drop;
  logic [PORTS-1:0][PATH_W-1:0]                  part_path;
  logic [PORTS-1:0][SLOT_W-1:0]                  part_count;
  logic [PORTS-1:0][ADDR_W-1:0]                  part_saved_tail;
  logic [PORTS-1:0][BYTES_W-1:0]                 part_saved_bytes;
  logic [PORTS-1:0][COUNT_W-1:0]                 part_ahead;
  logic [PORTS-1:0][MAX_PKT_CELLS-1:0][ADDR_W-1:0] record;

  // Path limits, registered here because they come from the far end of the
  // block. A new limit is seen one cycle later.
  logic [PATHS-1:0][ADDR_W:0] limit;

  always_ff @(posedge clk) begin
    limit <= cfg_path_limit;
  end

  // Buffer counters
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] free_count_next;
  logic [COUNT_W-1:0] avail;
  logic               free_nonzero;

  // Free list
  logic [QUARTERS-1:0]          cand_valid;
  logic [QUARTERS-1:0][5:0]     cand_index;
  logic [QUARTERS-1:0]          take;

  // Link write queues
  logic [BANKS-1:0]                   fifo_push;
  logic [BANKS-1:0]                   fifo_pop;
  logic [BANKS-1:0]                   fifo_head_valid;
  logic [BANKS-1:0][INDEX_W-1:0]      fifo_head_index;
  logic [BANKS-1:0][LINK_W-1:0]       fifo_head_word;
  logic [BANKS-1:0]                   fifo_full;
  logic [BANKS-1:0][DEPTH-1:0]        fifo_match;
  logic [BANKS-1:0][LINK_W-1:0]       fifo_select_word;
  logic [INDEX_W-1:0]                 push_index;
  logic [LINK_W-1:0]                  push_word;

  // Release of aborted packets
  logic               engine_busy;
  logic [PORT_W-1:0]  engine_part;
  logic [SLOT_W-1:0]  engine_slot;
  logic [SLOT_W-1:0]  engine_left;
  logic               engine_free_valid;
  logic [ADDR_W-1:0]  engine_free_addr;

  // Write stage 4 record
  logic               w4_write;
  logic [PORT_W-1:0]  w4_part;
  logic [SLOT_W-1:0]  w4_slot;
  logic [ADDR_W-1:0]  w4_addr;
  logic               w4_admit;
  logic [PATH_W-1:0]  w4_path;
  logic [PKT_CELLS_W-1:0] w4_cells;
  logic [PKT_CELLS_W-1:0] w4_release;
  logic               w4_empty;
  logic               w4_first;
  logic               w4_last;
  logic [BYTES_W-1:0] w4_bytes;
  logic [PKT_BYTES_W-1:0] w4_pkt_bytes;
  logic [PATHS-1:0]   w4_hit;

  // ---------------------------------------------------------------------------
  // Per-path flags from the registers, ready before the grant and the cell

  logic [PATHS-1:0]             path_zero;
  logic [PATHS-1:0]             path_one;
  logic [PATHS-1:0]             path_reserved_zero;
  logic [PATHS-1:0][BANKS-1:0]  path_head_bank;
  logic [PATHS-1:0]             path_tail_full;

  // The list registers take a written cell one cycle late, in write stage 4,
  // so that the write decision drives few loads. Until then the cell is
  // added here.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      w4_hit[p] = w4_write & (w4_path == PATH_W'(p));
      path_zero[p] = (count[p] == '0) & ~w4_hit[p];
      path_one[p] = w4_hit[p] ? (count[p] == '0) : (count[p] == COUNT_W'(1));
      path_reserved_zero[p] = reserved[p] == '0;
      path_tail_full[p] = fifo_full[w4_hit[p] ? w4_addr[ADDR_W-1 -: 2] : tail[p][ADDR_W-1 -: 2]];
      for (int b = 0; b < BANKS; b++) begin
        path_head_bank[p][b] = head[p][ADDR_W-1 -: 2] == 2'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage 1: head lookup

  logic [PATHS-1:0]   grant_oh;
  logic [PATHS-1:0]   read_oh;
  logic [ADDR_W-1:0]  r1_head;
  logic               r1_read;
  logic               r1_single;
  logic [BANKS-1:0]   read_bank_oh;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      grant_oh[p] = grant_valid & (grant_path == PATH_W'(p));
      read_oh[p] = grant_oh[p] & ~path_zero[p];
    end
  end

  // The grant selects with AND-OR over the one-hot path, so the read bank
  // comes from the precomputed head banks in a few levels.
  always_comb begin
    r1_head = '0;
    r1_single = 1'b0;
    read_bank_oh = '0;
    for (int p = 0; p < PATHS; p++) begin
      r1_head = r1_head | (head[p] & {ADDR_W{grant_oh[p]}});
      r1_single = r1_single | (grant_oh[p] & path_one[p]);
      read_bank_oh = read_bank_oh | (path_head_bank[p] & {BANKS{read_oh[p]}});
    end
  end

  assign r1_read = read_oh != '0;

  // Read stage 2 registers
  logic                 r2_valid;
  logic                 r2_send;
  logic [PORT_W-1:0]    r2_port;
  logic [PATH_W-1:0]    r2_path;
  logic                 r2_first;
  logic [ADDR_W-1:0]    r2_addr;
  logic                 r2_tail_read;
  logic [BYTES_W-1:0]   r2_tail_bytes;
  logic                 r2_tail_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_read) begin
      r2_send <= ~grant_drop;
      r2_port <= grant_port;
      r2_path <= grant_path;
      r2_first <= grant_first;
      r2_addr <= r1_head;
      r2_tail_read <= r1_single;
      r2_tail_bytes <= w4_hit[grant_path] ? w4_bytes : tail_bytes[grant_path];
      r2_tail_last <= w4_hit[grant_path] ? w4_last : tail_last[grant_path];
    end
  end

  // Read stage 3 registers, with the queued link word if there was one. The
  // queue is searched in read stage 2, off the registered address. Its read
  // bank pops nothing during read stage 1, and a word pushed then is never
  // the head's, so the search finds what it would have found a cycle earlier.
  logic                 r3_valid;
  logic                 r3_send;
  logic [PORT_W-1:0]    r3_port;
  logic [PATH_W-1:0]    r3_path;
  logic                 r3_first;
  logic [ADDR_W-1:0]    r3_addr;
  logic                 r3_tail_read;
  logic [BYTES_W-1:0]   r3_tail_bytes;
  logic                 r3_tail_last;
  logic                 r3_hit;
  logic [LINK_W-1:0]    r3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_send <= r2_send;
      r3_port <= r2_port;
      r3_path <= r2_path;
      r3_first <= r2_first;
      r3_addr <= r2_addr;
      r3_tail_read <= r2_tail_read;
      r3_tail_bytes <= r2_tail_bytes;
      r3_tail_last <= r2_tail_last;
      r3_hit <= fifo_match[r2_addr[ADDR_W-1 -: 2]] != '0;
      r3_word <= fifo_select_word[r2_addr[ADDR_W-1 -: 2]];
    end
  end

  // Read stage 3: link word from the macro, the queue or the tail metadata
  logic [LINK_W-1:0]      r3_link;
  logic [ADDR_W-1:0]      r3_next;
  logic [BYTES_W-1:0]     r3_bytes;
  logic                   r3_last;
  logic [PKT_CELLS_W-1:0] r3_next_cells;
  logic [PKT_BYTES_W-1:0] r3_next_bytes;

  assign r3_link = r3_hit ? r3_word : bank_link_rdata[r3_addr[ADDR_W-1 -: 2]];
  assign r3_next = r3_link[ADDR_W-1:0];
  assign r3_bytes = r3_tail_read ? r3_tail_bytes : r3_link[ADDR_W +: BYTES_W];
  assign r3_last = r3_tail_read ? r3_tail_last : r3_link[ADDR_W + BYTES_W];
  assign r3_next_cells = r3_link[ADDR_W + BYTES_W + 1 +: PKT_CELLS_W];
  assign r3_next_bytes = r3_link[ADDR_W + BYTES_W + 1 + PKT_CELLS_W +: PKT_BYTES_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      read_send <= r3_send;
      read_port <= r3_port;
      read_path <= r3_path;
      read_first <= r3_first;
      read_last <= r3_last;
      read_bytes <= r3_bytes;
      read_bank <= r3_addr[ADDR_W-1 -: 2];
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage 3: classify the cell

  logic kind_first;
  logic kind_cont;
  logic kind_abort;
  logic c_open;
  logic c_dropping;
  logic [PATH_W-1:0]      abort_path;
  logic [SLOT_W-1:0]      c_part_count;
  logic [PATHS-1:0]       cell_oh;
  logic [PATHS-1:0]       abort_oh;
  logic                   c_zero;
  logic                   c_one;
  logic                   c_empty;
  logic [ADDR_W-1:0]      c_tail;
  logic [BYTES_W-1:0]     c_tail_bytes;
  logic                   c_tail_last;
  logic                   c_tail_full;
  logic [PKT_CELLS_W-1:0] c_reserved;
  logic                   c_reserved_zero;

  assign kind_abort = cell_valid & cell_abort;
  assign kind_first = cell_valid & ~cell_abort & cell_first;
  assign kind_cont = cell_valid & ~cell_abort & ~cell_first;

  assign c_open = part_open[cell_port];
  assign c_dropping = part_drop[cell_port];
  assign abort_path = part_path[cell_port];
  assign c_part_count = part_count[cell_port];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      cell_oh[p] = cell_path == PATH_W'(p);
      abort_oh[p] = abort_path == PATH_W'(p);
    end
  end

  assign c_zero = path_zero[cell_path];
  assign c_one = path_one[cell_path];
  assign c_tail = w4_hit[cell_path] ? w4_addr : tail[cell_path];
  assign c_tail_bytes = w4_hit[cell_path] ? w4_bytes : tail_bytes[cell_path];
  assign c_tail_last = w4_hit[cell_path] ? w4_last : tail_last[cell_path];
  assign c_tail_full = path_tail_full[cell_path];
  assign c_reserved = reserved[cell_path];
  assign c_reserved_zero = path_reserved_zero[cell_path];

  // A tail read in this cycle empties the list for the write.
  assign c_empty = c_zero | (c_one & ((read_oh & cell_oh) != '0));

  // Admission
  logic                   cells_ok;
  logic                   conflict;
  logic [COUNT_W:0]       avail_base;
  logic [COUNT_W-1:0]     c_room;
  logic [COUNT_W:0]       room_base;
  logic                   room_chain;
  logic                   avail_ok;
  logic                   room_ok;
  logic                   admit;

  assign cells_ok = (cell_cells != '0) & (cell_cells <= PKT_CELLS_W'(MAX_PKT_CELLS));
  assign conflict = path_open[cell_path] & (path_owner[cell_path] != cell_port);

  // The previous cycle's admission reaches the counters only at the end of
  // this cycle, so its cells come off here, from registers alone. The
  // compares against the new cell's count then split at bit 4.
  assign avail_base = {1'b0, avail} - (w4_admit ? (COUNT_W + 1)'(w4_cells) : '0);
  assign room_base = {1'b0, room[w4_path]} - (COUNT_W + 1)'(w4_cells);
  assign room_chain = w4_admit & (w4_path == cell_path);
  assign c_room = room[cell_path];

  function automatic logic covers(input logic [COUNT_W:0] have, input logic [PKT_CELLS_W-1:0] need);
    covers = ~have[COUNT_W] & ((have[COUNT_W-1:PKT_CELLS_W] != '0) | (have[PKT_CELLS_W-1:0] >= need));
  endfunction

  assign avail_ok = covers(avail_base, cell_cells);
  assign room_ok = room_chain ? covers(room_base, cell_cells) : covers({1'b0, c_room}, cell_cells);

  assign admit = kind_first & ~c_open & cfg_path_enable[cell_path] & ~conflict & cells_ok & avail_ok & room_ok;

  // Cell outcome
  logic implicit_abort;
  logic overrun;
  logic cont_write;
  logic need_abort;
  logic write_guess;
  logic push_guess;
  logic engine_block;
  logic alloc_any;
  logic go;
  logic act_abort;
  logic do_write;
  logic do_drop_first;

  // A first cell from a partition whose packet is still open ends that packet
  // as if aborted, and is taken again in the next cycle.
  assign implicit_abort = kind_first & c_open;
  assign overrun = kind_cont & c_open & c_reserved_zero;
  assign cont_write = kind_cont & c_open & ~c_reserved_zero;
  assign need_abort = (kind_abort & c_open) | implicit_abort | overrun;

  // The stall does not wait for admission: a first cell is taken as written.
  assign write_guess = (kind_first & ~c_open) | (kind_cont & c_open);
  assign push_guess = write_guess & ~c_empty;
  assign engine_block = engine_busy & (need_abort | (kind_first & (engine_part == cell_port)));

  // With no free cell at all a first cell goes on to admission, which drops
  // it, so that a full buffer drops packets instead of blocking the ingress.
  assign stall = implicit_abort
               | engine_block
               | (write_guess & ~alloc_any & free_nonzero)
               | (push_guess & c_tail_full);

  assign go = cell_valid & ~stall;
  assign act_abort = need_abort & ~engine_busy & (implicit_abort | ~stall);
  assign do_write = go & (admit | cont_write);
  assign do_drop_first = go & kind_first & ~admit;

  // The write data register loads for every cell that may be written, so its
  // wide enable does not wait for the decision. The banks write only on
  // do_write, and a held cell loads the same data again.
  assign write_load = write_guess;

  // ---------------------------------------------------------------------------
  // Allocation in a bank other than the read's

  logic [BANKS-1:0]               bank_any;
  logic [BANKS-1:0][1:0]          bank_quarter;
  logic [BANKS-1:0][INDEX_W-1:0]  bank_index;
  logic [BANKS-1:0]               bank_ok;
  logic [1:0]                     alloc_pointer;
  logic [BANKS-1:0]               alloc_oh;
  logic [1:0]                     alloc_bank;
  logic [ADDR_W-1:0]              alloc_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_any[b] = cand_valid[b * 4 +: 4] != '0;
      bank_quarter[b] = '0;
      for (int q = 3; q >= 0; q--) begin
        if (cand_valid[b * 4 + q]) begin
          bank_quarter[b] = 2'(q);
        end
      end
      bank_index[b] = {bank_quarter[b], cand_index[b * 4 + int'(bank_quarter[b])]};
    end
  end

  // Round robin from the bank after the last one written. The pick is made
  // ahead for each bank the read may take and for no read, and every path
  // carries the pick for its own head bank, so the grant only selects it.
  function automatic logic [BANKS-1:0] pick_bank(input logic [BANKS-1:0] ok, input logic [1:0] pointer);
    pick_bank = '0;
    for (int step = BANKS; step >= 1; step--) begin
      if (ok[2'(pointer + 2'(step))]) begin
        pick_bank = '0;
        pick_bank[2'(pointer + 2'(step))] = 1'b1;
      end
    end
  endfunction

  logic [BANKS-1:0][BANKS-1:0] beside_oh;
  logic [BANKS-1:0]            beside_any;
  logic [BANKS-1:0]            alone_oh;
  logic [PATHS-1:0][BANKS-1:0] path_alloc_oh;
  logic [PATHS-1:0]            path_alloc_any;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ok = bank_any;
      bank_ok[b] = 1'b0;
      beside_oh[b] = pick_bank(bank_ok, alloc_pointer);
      beside_any[b] = bank_ok != '0;
    end
    alone_oh = pick_bank(bank_any, alloc_pointer);
    for (int p = 0; p < PATHS; p++) begin
      path_alloc_oh[p] = '0;
      path_alloc_any[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        path_alloc_oh[p] = path_alloc_oh[p] | (beside_oh[b] & {BANKS{path_head_bank[p][b]}});
        path_alloc_any[p] = path_alloc_any[p] | (beside_any[b] & path_head_bank[p][b]);
      end
    end
  end

  always_comb begin
    alloc_oh = r1_read ? '0 : alone_oh;
    alloc_any = ~r1_read & (bank_any != '0);
    for (int p = 0; p < PATHS; p++) begin
      alloc_oh = alloc_oh | (path_alloc_oh[p] & {BANKS{read_oh[p]}});
      alloc_any = alloc_any | (path_alloc_any[p] & read_oh[p]);
    end
    alloc_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (alloc_oh[b]) begin
        alloc_bank = 2'(b);
      end
    end
  end

  assign alloc_addr = {alloc_bank, bank_index[alloc_bank]};

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      take[q] = do_write & alloc_oh[q / 4] & (bank_quarter[q / 4] == 2'(q % 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else if (do_write) begin
      alloc_pointer <= alloc_bank;
    end
  end

  // Free map quarters, with the released cells decoded once for all of them
  logic [1:0][QUARTERS-1:0] release_quarter;
  logic [1:0][63:0]         release_cell;

  always_comb begin
    release_cell = '0;
    release_cell[0][r3_addr[5:0]] = 1'b1;
    release_cell[1][engine_free_addr[5:0]] = 1'b1;
    for (int q = 0; q < QUARTERS; q++) begin
      release_quarter[0][q] = r3_valid & (r3_addr[ADDR_W-1:6] == 4'(q));
      release_quarter[1][q] = engine_free_valid & (engine_free_addr[ADDR_W-1:6] == 4'(q));
    end
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    buf_mgr_free_quarter u_quarter (
      .clk          (clk),
      .rst_n        (rst_n),
      .take         (take[q]),
      .release_here ({release_quarter[1][q], release_quarter[0][q]}),
      .release_cell (release_cell),
      .cand_valid   (cand_valid[q]),
      .cand_index   (cand_index[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Link write queues, one per link macro

  assign push_index = c_tail[INDEX_W-1:0];
  assign push_word = link_pack(alloc_addr, c_tail_bytes, c_tail_last, cell_cells, cell_pkt_bytes);

  for (genvar b = 0; b < BANKS; b++) begin : g_link
    assign fifo_push[b] = do_write & ~c_empty & (c_tail[ADDR_W-1 -: 2] == 2'(b));
    assign fifo_pop[b] = fifo_head_valid[b] & ~read_bank_oh[b];

    buf_mgr_link_fifo #(
      .DEPTH (DEPTH),
      .WORD_W(LINK_W)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (fifo_push[b]),
      .push_index  (push_index),
      .push_word   (push_word),
      .pop         (fifo_pop[b]),
      .head_valid  (fifo_head_valid[b]),
      .head_index  (fifo_head_index[b]),
      .head_word   (fifo_head_word[b]),
      .full        (fifo_full[b]),
      .lookup_index(r2_addr[INDEX_W-1:0]),
      .lookup_match(fifo_match[b]),
      .select      (fifo_match[b]),
      .select_word (fifo_select_word[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank commands for the next edge

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data_enable[b] = read_bank_oh[b] | (do_write & alloc_oh[b]);
      bank_data_write[b] = do_write & alloc_oh[b];
      bank_data_index[b] = read_bank_oh[b] ? r1_head[INDEX_W-1:0] : alloc_addr[INDEX_W-1:0];
      bank_link_enable[b] = read_bank_oh[b] | fifo_pop[b];
      bank_link_write[b] = fifo_pop[b];
      bank_link_index[b] = read_bank_oh[b] ? r1_head[INDEX_W-1:0] : fifo_head_index[b];
      bank_link_wdata[b] = fifo_head_word[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Path state

  logic [PKT_CELLS_W-1:0] reserved_after;

  assign reserved_after = cell_first ? cell_cells - 1'b1 : c_reserved - 1'b1;

  // The new counts are formed from the registers alone, so the late write
  // decision only picks one of them. A write and an abort never meet.
  logic               abort_read;
  logic [COUNT_W-1:0] abort_count;
  logic               abort_zero;

  logic [PORTS-1:0]              part_read;
  logic [PORTS-1:0][COUNT_W-1:0] part_ahead_less;
  logic [PORTS-1:0]              part_ahead_zero;
  logic [PORTS-1:0]              part_ahead_one;
  logic [COUNT_W-1:0]            first_ahead;
  logic [PATHS-1:0][COUNT_W-1:0] count_move;

  // An abort leaves the path with the cells ahead of the open packet, which
  // each partition keeps. Reads never reach an open packet, so they are the
  // only change to that figure once the packet has started.
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      part_read[n] = read_oh[part_path[n]];
      part_ahead_less[n] = part_ahead[n] - 1'b1;
      part_ahead_zero[n] = part_ahead[n] == '0;
      part_ahead_one[n] = part_ahead[n] == COUNT_W'(1);
    end
  end

  assign first_ahead = count_move[cell_path];
  assign abort_read = (read_oh & abort_oh) != '0;
  assign abort_count = abort_read ? part_ahead_less[cell_port] : part_ahead[cell_port];
  assign abort_zero = abort_read ? part_ahead_one[cell_port] : part_ahead_zero[cell_port];

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic               write_hit;
    logic               read_hit;
    logic               abort_hit;
    logic               return_hit;
    logic               write_end;
    logic               return_end;
    logic [COUNT_W-1:0] count_up;
    logic [COUNT_W-1:0] count_down;
    logic               count_pick_up;
    logic               count_pick_down;
    logic               count_pick_hold;
    logic [COUNT_W-1:0] complete_up;
    logic [COUNT_W-1:0] complete_down;
    logic [COUNT_W:0]   used;
    logic [COUNT_W:0]   room_diff;

    assign write_hit = do_write & cell_oh[p];
    assign read_hit = read_oh[p];
    assign abort_hit = act_abort & abort_oh[p];
    assign return_hit = r3_valid & (r3_path == PATH_W'(p));
    assign write_end = w4_hit[p] & w4_last;
    assign return_end = return_hit & r3_last;
    assign count_up = count[p] + 1'b1;
    assign count_down = count[p] - 1'b1;

    // One-hot pick, so that the read only steers the last gates
    always_comb begin
      count_pick_up = w4_hit[p] & ~read_hit;
      count_pick_down = read_hit & ~w4_hit[p];
      count_pick_hold = ~count_pick_up & ~count_pick_down;
      count_move[p] = (count_up & {COUNT_W{count_pick_up}})
                    | (count_down & {COUNT_W{count_pick_down}})
                    | (count[p] & {COUNT_W{count_pick_hold}});
    end
    assign complete_up = complete[p] + 1'b1;
    assign complete_down = complete[p] - 1'b1;
    assign used = {1'b0, count[p]} + (COUNT_W + 1)'(reserved[p]) + (COUNT_W + 1)'(w4_hit[p]);

    // The sign of one subtraction stands for the compare with the limit.
    assign room_diff = {1'b0, limit[p]} - used;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[p] <= '0;
        complete[p] <= '0;
        head_wait[p] <= 1'b0;
        head_first[p] <= 1'b0;
        reserved[p] <= '0;
        path_open[p] <= 1'b0;
        room[p] <= '0;
      end else begin
        count[p] <= abort_hit ? abort_count : count_move[p];

        if (write_end && !return_end) begin
          complete[p] <= complete_up;
        end else if (return_end && !write_end) begin
          complete[p] <= complete_down;
        end

        if (abort_hit && abort_zero) begin
          head_wait[p] <= 1'b0;
        end else if (read_hit && !r1_single) begin
          head_wait[p] <= 1'b1;
        end else if (return_hit) begin
          head_wait[p] <= 1'b0;
        end

        if (w4_hit[p] && w4_empty) begin
          head_first[p] <= w4_first;
        end
        if (return_hit && head_wait[p]) begin
          head_first[p] <= r3_last;
        end

        if (write_hit) begin
          reserved[p] <= cell_last ? '0 : reserved_after;
          if (cell_first) begin
            path_open[p] <= ~cell_last;
          end else if (cell_last) begin
            path_open[p] <= 1'b0;
          end
        end else if (abort_hit) begin
          reserved[p] <= '0;
          path_open[p] <= 1'b0;
        end

        room[p] <= room_diff[COUNT_W] ? '0 : room_diff[COUNT_W-1:0];
      end
    end

    // A return after the write stage 4 update is the later event, so it wins.
    always_ff @(posedge clk) begin
      if (w4_hit[p] && w4_empty) begin
        head[p] <= w4_addr;
        head_cells[p] <= w4_cells;
        head_bytes[p] <= w4_pkt_bytes;
      end
      if (return_hit && head_wait[p]) begin
        head[p] <= r3_next;
        if (r3_last) begin
          head_cells[p] <= r3_next_cells;
          head_bytes[p] <= r3_next_bytes;
        end
      end

      if (abort_hit) begin
        tail[p] <= part_saved_tail[cell_port];
        tail_bytes[p] <= part_saved_bytes[cell_port];
        tail_last[p] <= 1'b1;
      end else if (w4_hit[p]) begin
        tail[p] <= w4_addr;
        tail_bytes[p] <= w4_bytes;
        tail_last[p] <= w4_last;
      end

      if (write_hit && cell_first) begin
        path_owner[p] <= cell_port;
      end
    end
  end

  // Registered path outputs for the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_pkt_ready <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        path_pkt_ready[p] <= ((w4_hit[p] & w4_empty) ? w4_first : head_first[p])
                           & ((complete[p] != '0) | (w4_hit[p] & w4_last))
                           & ~path_zero[p];
      end
    end
  end

  // Head packet sizes are flops already, so they drive the scheduler directly.
  // After a write into an empty path they change in write stage 4, in the
  // earliest cycle in which path_pkt_ready can rise.
  assign path_head_cells = head_cells;
  assign path_head_bytes = head_bytes;

  // ---------------------------------------------------------------------------
  // Partition state

  for (genvar n = 0; n < PORTS; n++) begin : g_part
    logic here;

    assign here = cell_port == PORT_W'(n);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_open[n] <= 1'b0;
        part_drop[n] <= 1'b0;
        part_count[n] <= '0;
      end else if (here) begin
        if (act_abort) begin
          part_open[n] <= 1'b0;
          part_drop[n] <= overrun & ~cell_last;
        end else if (do_write && cell_first) begin
          part_open[n] <= ~cell_last;
          part_drop[n] <= 1'b0;
          part_count[n] <= SLOT_W'(1);
        end else if (do_write) begin
          part_count[n] <= part_count[n] + 1'b1;
          if (cell_last) begin
            part_open[n] <= 1'b0;
          end
        end else if (do_drop_first) begin
          part_drop[n] <= ~cell_last;
        end else if (go && c_dropping && (cell_abort || cell_last)) begin
          part_drop[n] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (here && do_write && cell_first) begin
        part_path[n] <= cell_path;
        part_saved_tail[n] <= c_tail;
        part_saved_bytes[n] <= c_tail_bytes;
      end
    end

    always_ff @(posedge clk) begin
      if (here && do_write && cell_first) begin
        part_ahead[n] <= first_ahead;
      end else if (part_open[n] && part_read[n]) begin
        part_ahead[n] <= part_ahead_less[n];
      end
    end

    // Cell record, written a cycle after the cell
    always_ff @(posedge clk) begin
      for (int s = 0; s < MAX_PKT_CELLS; s++) begin
        if (w4_write && w4_part == PORT_W'(n) && w4_slot == SLOT_W'(s)) begin
          record[n][s] <= w4_addr;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage 4 record of the decisions

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_write <= 1'b0;
      w4_admit <= 1'b0;
      w4_release <= '0;
    end else begin
      w4_write <= do_write;
      w4_admit <= go & admit;
      if (act_abort) begin
        w4_release <= reserved[abort_path];
      end else if (do_write && cell_last) begin
        w4_release <= reserved_after;
      end else begin
        w4_release <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    w4_part <= cell_port;
    w4_slot <= cell_first ? '0 : c_part_count;
    w4_addr <= alloc_addr;
    w4_path <= cell_path;
    w4_cells <= cell_cells;
    w4_empty <= c_empty;
    w4_first <= cell_first;
    w4_last <= cell_last;
    w4_bytes <= cell_bytes;
    w4_pkt_bytes <= cell_pkt_bytes;
  end

  // ---------------------------------------------------------------------------
  // Release engine: frees an aborted packet's cells, one per cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_part <= '0;
      engine_slot <= '0;
      engine_left <= '0;
      engine_free_valid <= 1'b0;
    end else begin
      engine_free_valid <= engine_busy;
      if (engine_busy) begin
        engine_slot <= engine_slot + 1'b1;
        engine_left <= engine_left - 1'b1;
        engine_busy <= engine_left != SLOT_W'(1);
      end else if (act_abort && c_part_count != '0) begin
        engine_busy <= 1'b1;
        engine_part <= cell_port;
        engine_slot <= '0;
        engine_left <= c_part_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_busy) begin
      engine_free_addr <= record[engine_part][engine_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and status

  assign free_count_next = free_count
                         + COUNT_W'(r3_valid)
                         + COUNT_W'(engine_free_valid)
                         - COUNT_W'(w4_write);

  // The count moves by -1 to +2, so the status flags compare the old count
  // with constants instead of waiting for the sum.
  logic free_step_down;
  logic free_step_none;
  logic free_step_two;
  logic free_nonzero_next;
  logic buffer_empty_next;

  assign free_step_down = w4_write & ~r3_valid & ~engine_free_valid;
  assign free_step_none = (r3_valid ^ engine_free_valid) ? w4_write : ~w4_write & ~r3_valid;
  assign free_step_two = r3_valid & engine_free_valid & ~w4_write;
  assign free_nonzero_next = free_step_down ? free_count != COUNT_W'(1)
                           : free_step_none ? free_count != '0
                           : 1'b1;
  assign buffer_empty_next = free_step_down ? free_count == COUNT_W'(CELLS + 1)
                           : free_step_none ? free_count == COUNT_W'(CELLS)
                           : free_step_two ? free_count == COUNT_W'(CELLS - 2)
                           : free_count == COUNT_W'(CELLS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(CELLS);
      avail <= COUNT_W'(CELLS);
      free_cells <= COUNT_W'(CELLS);
      free_nonzero <= 1'b1;
      buffer_empty <= 1'b1;
      drop_valid <= 1'b0;
      drop_path <= '0;
      cell_written <= 1'b0;
    end else begin
      free_count <= free_count_next;
      avail <= avail
             + COUNT_W'(r3_valid)
             + COUNT_W'(engine_free_valid)
             - (w4_admit ? COUNT_W'(w4_cells) : '0)
             + COUNT_W'(w4_release);
      free_cells <= free_count_next;
      free_nonzero <= free_nonzero_next;
      buffer_empty <= buffer_empty_next;
      drop_valid <= act_abort | do_drop_first;
      drop_path <= act_abort ? abort_path : cell_path;
      cell_written <= w4_write;
    end
  end

endmodule
