// Smoke testbench of the top's datapath: ing_select, buf_mgr, four banks and egr_path

module top_datapath_smoke_tb #(
  parameter int QUEUE_DEPTH = 4
);
  import tsch_pkg::*;

  localparam int COLUMNS = PORTS / 2;
  localparam real CORE_GHZ = 0.85;

  logic clk;
  logic rst_n = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Device

  logic [PORTS-1:0]                  ing_valid;
  logic [PORTS-1:0][CELL_BITS-1:0]   ing_data;
  logic [PORTS-1:0][PATH_W-1:0]      ing_path;
  logic [PORTS-1:0][BYTES_W-1:0]     ing_bytes;
  logic [PORTS-1:0]                  ing_first;
  logic [PORTS-1:0]                  ing_last;
  logic [PORTS-1:0]                  ing_abort;
  logic [PORTS-1:0][PKT_CELLS_W-1:0] ing_cells;
  logic [PORTS-1:0][PKT_BYTES_W-1:0] ing_pkt_bytes;
  logic [PORTS-1:0]                  ing_take;

  logic                              cell_valid;
  logic [PORT_W-1:0]                 cell_port;
  logic [PATH_W-1:0]                 cell_path;
  logic [BYTES_W-1:0]                cell_bytes;
  logic                              cell_first;
  logic                              cell_last;
  logic                              cell_abort;
  logic [PKT_CELLS_W-1:0]            cell_cells;
  logic [PKT_BYTES_W-1:0]            cell_pkt_bytes;
  logic [CELL_BITS-1:0]              cell_data;
  logic                              stall;
  logic                              write_load;
  logic [CELL_BITS-1:0]              write_data;

  logic [PATHS-1:0]                  cfg_path_enable;
  logic [PATHS-1:0][ADDR_W:0]        cfg_path_limit;

  logic                              grant_valid;
  logic [PATH_W-1:0]                 grant_path;
  logic [PORT_W-1:0]                 grant_port;
  logic                              grant_first;
  logic                              grant_drop;

  logic [PATHS-1:0]                  path_pkt_ready;
  logic [PATHS-1:0][PKT_CELLS_W-1:0] path_head_cells;
  logic [PATHS-1:0][PKT_BYTES_W-1:0] path_head_bytes;
  logic                              drop_valid;
  logic [PATH_W-1:0]                 drop_path;
  logic [ADDR_W:0]                   free_cells;
  logic                              buffer_empty;
  logic                              cell_written;

  logic [BANKS-1:0]                  bank_data_enable;
  logic [BANKS-1:0]                  bank_data_write;
  logic [BANKS-1:0][INDEX_W-1:0]     bank_data_index;
  logic [BANKS-1:0]                  bank_link_enable;
  logic [BANKS-1:0]                  bank_link_write;
  logic [BANKS-1:0][INDEX_W-1:0]     bank_link_index;
  logic [BANKS-1:0][31:0]            bank_link_wdata;
  logic [BANKS-1:0][31:0]            bank_link_rdata;
  logic [BANKS-1:0][CELL_BITS-1:0]   bank_read_data;

  logic                              read_valid;
  logic                              read_send;
  logic [PORT_W-1:0]                 read_port;
  logic [PATH_W-1:0]                 read_path;
  logic                              read_first;
  logic                              read_last;
  logic [BYTES_W-1:0]                read_bytes;
  logic [1:0]                        read_bank;

  logic [PORTS-1:0]                  egr_wake;
  logic [PORTS-1:0]                  egr_valid;
  logic [COLUMNS-1:0][CELL_BITS-1:0] egr_data;
  logic [COLUMNS-1:0][PATH_W-1:0]    egr_path_id;
  logic [COLUMNS-1:0][BYTES_W-1:0]   egr_bytes;
  logic [COLUMNS-1:0]                egr_first;
  logic [COLUMNS-1:0]                egr_last;

  ing_select u_ing (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_path      (ing_path),
    .ing_bytes     (ing_bytes),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .ing_abort     (ing_abort),
    .ing_cells     (ing_cells),
    .ing_pkt_bytes (ing_pkt_bytes),
    .ing_take      (ing_take),
    .stall         (stall),
    .write_load    (write_load),
    .cell_valid    (cell_valid),
    .cell_port     (cell_port),
    .cell_path     (cell_path),
    .cell_bytes    (cell_bytes),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .cell_abort    (cell_abort),
    .cell_cells    (cell_cells),
    .cell_pkt_bytes(cell_pkt_bytes),
    .cell_data     (cell_data),
    .write_data    (write_data)
  );

  buf_mgr #(
    .LINK_QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_buf (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_path_enable (cfg_path_enable),
    .cfg_path_limit  (cfg_path_limit),
    .grant_valid     (grant_valid),
    .grant_path      (grant_path),
    .grant_port      (grant_port),
    .grant_first     (grant_first),
    .grant_drop      (grant_drop),
    .path_pkt_ready  (path_pkt_ready),
    .path_head_cells (path_head_cells),
    .path_head_bytes (path_head_bytes),
    .drop_valid      (drop_valid),
    .drop_path       (drop_path),
    .free_cells      (free_cells),
    .buffer_empty    (buffer_empty),
    .cell_written    (cell_written),
    .cell_valid      (cell_valid),
    .cell_port       (cell_port),
    .cell_path       (cell_path),
    .cell_bytes      (cell_bytes),
    .cell_first      (cell_first),
    .cell_last       (cell_last),
    .cell_abort      (cell_abort),
    .cell_cells      (cell_cells),
    .cell_pkt_bytes  (cell_pkt_bytes),
    .stall           (stall),
    .write_load      (write_load),
    .bank_data_enable(bank_data_enable),
    .bank_data_write (bank_data_write),
    .bank_data_index (bank_data_index),
    .bank_link_enable(bank_link_enable),
    .bank_link_write (bank_link_write),
    .bank_link_index (bank_link_index),
    .bank_link_wdata (bank_link_wdata),
    .bank_link_rdata (bank_link_rdata),
    .read_valid      (read_valid),
    .read_send       (read_send),
    .read_port       (read_port),
    .read_path       (read_path),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_bytes      (read_bytes),
    .read_bank       (read_bank)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .data_enable(bank_data_enable[b]),
      .data_write (bank_data_write[b]),
      .data_index (bank_data_index[b]),
      .write_data (write_data),
      .link_enable(bank_link_enable[b]),
      .link_write (bank_link_write[b]),
      .link_index (bank_link_index[b]),
      .link_wdata (bank_link_wdata[b]),
      .read_data  (bank_read_data[b]),
      .link_rdata (bank_link_rdata[b])
    );
  end

  egr_path u_egr (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_send     (read_send),
    .read_port     (read_port),
    .read_path     (read_path),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_bytes    (read_bytes),
    .read_bank     (read_bank),
    .bank_read_data(bank_read_data),
    .egr_wake      (egr_wake),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_path_id   (egr_path_id),
    .egr_bytes     (egr_bytes),
    .egr_first     (egr_first),
    .egr_last      (egr_last)
  );

  // ---------------------------------------------------------------------------
  // Cell contents

  typedef struct {
    int unsigned path;
    int unsigned bytes;
    bit          first;
    bit          last;
    bit          abort;
    int unsigned cells;
    int unsigned pkt_bytes;
    int unsigned pkt_id;
    int unsigned index;
    int unsigned gap;
  } tb_cell_t;

  typedef struct {
    int unsigned pkt_id;
    int unsigned cells;
    int unsigned pkt_bytes;
  } tb_packet_t;

  function automatic logic [CELL_BITS-1:0] cell_pattern(int unsigned pkt_id, int unsigned index,
                                                        int unsigned path);
    logic [CELL_BITS-1:0] word;
    word[31:0] = pkt_id;
    word[39:32] = 8'(index);
    word[47:40] = 8'(path);
    word[63:48] = 16'(pkt_id * 7 + index);
    for (int w = 2; w < 8; w++) begin
      word[w * 32 +: 32] = pkt_id * 32'h9e3779b1 + index * 32'h85ebca77 + w * 32'h27d4eb2f;
    end
    return word;
  endfunction

  function automatic int unsigned cells_of(int unsigned pkt_bytes);
    return (pkt_bytes + 31) / 32;
  endfunction

  // ---------------------------------------------------------------------------
  // Partition models

  tb_cell_t    port_queue[PORTS][$];
  int unsigned port_wait[PORTS];
  bit          took_last[PORTS];
  int unsigned next_pkt_id = 1;
  tb_packet_t  expected[PATHS][$];
  int unsigned expected_aborts[PATHS];
  int unsigned expected_drops[PATHS];
  int unsigned errors = 0;

  task automatic fail(string text);
    errors++;
    $error("%0d: %s", cycle, text);
  endtask

  // Queue one packet on a partition. cut_after > 0 sends that many cells and
  // then an abort.
  task automatic send_packet(int unsigned port, int unsigned path, int unsigned pkt_bytes,
                             int unsigned gap = 0, int unsigned cut_after = 0,
                             bit expect_delivery = 1'b1);
    tb_cell_t    item;
    int unsigned cells;
    int unsigned sent;
    cells = cells_of(pkt_bytes);
    sent = (cut_after != 0) ? cut_after : cells;
    for (int unsigned i = 0; i < sent; i++) begin
      item.path = path;
      item.bytes = (i == cells - 1) ? pkt_bytes - 32 * (cells - 1) : 32;
      item.first = (i == 0);
      item.last = (i == cells - 1);
      item.abort = 1'b0;
      item.cells = cells;
      item.pkt_bytes = pkt_bytes;
      item.pkt_id = next_pkt_id;
      item.index = i;
      item.gap = (i == 0) ? 0 : gap;
      port_queue[port].push_back(item);
    end
    if (cut_after != 0) begin
      item.bytes = 0;
      item.first = 1'b0;
      item.last = 1'b0;
      item.abort = 1'b1;
      item.index = 0;
      item.gap = gap;
      port_queue[port].push_back(item);
      expected_aborts[path]++;
    end else if (expect_delivery) begin
      expected[path].push_back('{pkt_id: next_pkt_id, cells: cells, pkt_bytes: pkt_bytes});
    end else begin
      expected_drops[path]++;
    end
    next_pkt_id++;
  endtask

  always @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (rst_n && ing_take[n]) begin
        if (!ing_valid[n]) begin
          fail($sformatf("ing_take[%0d] while ing_valid is low", n));
        end
        if (took_last[n]) begin
          fail($sformatf("ing_take[%0d] in two cycles in a row", n));
        end
      end
      took_last[n] = rst_n && ing_take[n];
      if (rst_n && ing_take[n] && ing_valid[n]) begin
        void'(port_queue[n].pop_front());
        if (port_queue[n].size() != 0) begin
          port_wait[n] = port_queue[n][0].gap;
        end
      end else if (port_wait[n] != 0) begin
        port_wait[n]--;
      end
      if (port_queue[n].size() != 0 && port_wait[n] == 0 && rst_n) begin
        ing_valid[n] <= 1'b1;
        ing_path[n] <= PATH_W'(port_queue[n][0].path);
        ing_bytes[n] <= BYTES_W'(port_queue[n][0].bytes);
        ing_first[n] <= port_queue[n][0].first;
        ing_last[n] <= port_queue[n][0].last;
        ing_abort[n] <= port_queue[n][0].abort;
        ing_cells[n] <= PKT_CELLS_W'(port_queue[n][0].cells);
        ing_pkt_bytes[n] <= PKT_BYTES_W'(port_queue[n][0].pkt_bytes);
        ing_data[n] <= port_queue[n][0].abort ? '0 :
                       cell_pattern(port_queue[n][0].pkt_id, port_queue[n][0].index,
                                    port_queue[n][0].path);
      end else begin
        ing_valid[n] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler model: one grant per cycle, a path at most once in five cycles

  bit               sched_on = 1'b0;
  bit               bank_bias = 1'b0;
  int unsigned      drop_percent = 0;
  bit               dropping[PATHS];
  int unsigned      sched_dropped[PATHS];
  logic [PATHS-1:0] sched_hold = '0;
  int unsigned      left[PATHS];
  longint           last_grant[PATHS];
  int unsigned      rr = 0;
  longint unsigned  grants = 0;

  function automatic int unsigned port_of(int unsigned path);
    return path % PORTS;
  endfunction

  always @(posedge clk) begin
    int chosen;
    chosen = -1;
    if (rst_n && sched_on) begin
      for (int step = 0; step < PATHS; step++) begin
        int p;
        bit ok;
        p = (rr + step) % PATHS;
        ok = (longint'(cycle) - last_grant[p] >= 5) && !sched_hold[p]
          && (left[p] != 0 || path_pkt_ready[p]);
        if (ok && bank_bias && u_buf.head[p][ADDR_W-1 -: 2] != 2'd0) begin
          ok = 1'b0;
        end
        if (ok && chosen < 0) begin
          chosen = p;
        end
      end
    end
    if (chosen >= 0) begin
      grant_valid <= 1'b1;
      grant_path <= PATH_W'(chosen);
      grant_port <= PORT_W'(port_of(chosen));
      if (left[chosen] == 0) begin
        left[chosen] = path_head_cells[chosen];
        dropping[chosen] = $urandom_range(0, 99) < drop_percent;
        if (dropping[chosen]) begin
          sched_dropped[chosen]++;
        end
        grant_first <= 1'b1;
        if (left[chosen] == 0) begin
          fail($sformatf("path %0d ready with no cells", chosen));
          left[chosen] = 1;
        end
      end else begin
        grant_first <= 1'b0;
      end
      grant_drop <= dropping[chosen];
      left[chosen]--;
      last_grant[chosen] = longint'(cycle);
      rr = (chosen + 1) % PATHS;
      grants++;
    end else begin
      grant_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress checker

  int unsigned     current_id[PATHS];
  int unsigned     current_index[PATHS];
  int unsigned     current_cells[PATHS];
  int unsigned     current_bytes[PATHS];
  int unsigned     skipped[PATHS];
  int unsigned     drops_seen[PATHS];
  longint unsigned cells_out = 0;
  longint unsigned cells_in = 0;
  logic [PORTS-1:0] wake_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < PORTS; n++) begin
        if (egr_valid[n]) begin
          int unsigned c;
          int unsigned p;
          int unsigned id;
          int unsigned index;
          int unsigned want_bytes;
          c = n % COLUMNS;
          p = egr_path_id[c];
          id = egr_data[c][31:0];
          index = egr_data[c][39:32];
          cells_out++;
          if (!wake_seen[n]) begin
            fail($sformatf("egr_valid[%0d] without egr_wake a cycle before", n));
          end
          if (port_of(p) != n) begin
            fail($sformatf("path %0d cell on port %0d", p, n));
          end
          if (index == 0) begin
            if (current_index[p] != current_cells[p]) begin
              fail($sformatf("path %0d packet %0d cut at cell %0d", p, current_id[p],
                             current_index[p]));
            end
            while (expected[p].size() != 0 && expected[p][0].pkt_id != id) begin
              void'(expected[p].pop_front());
              skipped[p]++;
            end
            if (expected[p].size() == 0) begin
              fail($sformatf("path %0d unexpected packet %0d", p, id));
              current_cells[p] = 1;
            end else begin
              current_cells[p] = expected[p][0].cells;
              current_bytes[p] = expected[p][0].pkt_bytes;
              void'(expected[p].pop_front());
            end
            current_id[p] = id;
            current_index[p] = 0;
          end else if (id != current_id[p] || index != current_index[p]) begin
            fail($sformatf("path %0d got packet %0d cell %0d, expected packet %0d cell %0d",
                           p, id, index, current_id[p], current_index[p]));
          end
          want_bytes = (index == current_cells[p] - 1) ?
                       current_bytes[p] - 32 * (current_cells[p] - 1) : 32;
          if (egr_data[c] !== cell_pattern(id, index, p)) begin
            fail($sformatf("path %0d packet %0d cell %0d data wrong", p, id, index));
          end
          if (egr_bytes[c] != BYTES_W'(want_bytes)) begin
            fail($sformatf("path %0d packet %0d cell %0d bytes %0d, expected %0d", p, id, index,
                           egr_bytes[c], want_bytes));
          end
          if (egr_first[c] != (index == 0) || egr_last[c] != (index == current_cells[p] - 1)) begin
            fail($sformatf("path %0d packet %0d cell %0d first/last flags wrong", p, id, index));
          end
          current_index[p] = index + 1;
        end
      end
      if (drop_valid) begin
        drops_seen[drop_path]++;
      end
      if (cell_written) begin
        cells_in++;
      end
    end
    wake_seen <= egr_wake;
  end

  // ---------------------------------------------------------------------------
  // Structural checks and stall watch

  int unsigned stall_run = 0;
  int unsigned longest_stall = 0;
  int unsigned held_stalls = 0;
  int unsigned stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_data_write[b] && u_buf.read_bank_oh[b]) begin
          fail($sformatf("read and write in bank %0d", b));
        end
        if (bank_link_write[b] && u_buf.read_bank_oh[b]) begin
          fail($sformatf("read and link write in bank %0d", b));
        end
      end
      if (u_buf.do_write && !u_buf.alloc_any) begin
        fail("cell written with no bank");
      end
      if (stall && !cell_valid) begin
        fail("stall without a cell");
      end
      if (stall) begin
        stall_cycles++;
        stall_run++;
        if (u_ing.hold_valid) begin
          held_stalls++;
        end
        if (stall_run > longest_stall) begin
          longest_stall = stall_run;
        end
      end else begin
        stall_run = 0;
      end
    end
  end

  // Cases reached inside buf_mgr
  int unsigned tail_reads = 0;
  int unsigned queue_hits = 0;
  int unsigned read_append = 0;
  int unsigned queue_stalls = 0;
  int unsigned bank_stalls = 0;
  int unsigned engine_stalls = 0;
  int unsigned queue_peak = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_buf.r1_read && u_buf.r1_single) begin
        tail_reads++;
      end
      if (u_buf.r3_valid && u_buf.r3_hit && !u_buf.r3_tail_read) begin
        queue_hits++;
      end
      if (u_buf.do_write && u_buf.c_empty && !u_buf.c_zero) begin
        read_append++;
      end
      if (stall && u_buf.push_guess && u_buf.fifo_full[u_buf.c_tail[ADDR_W-1 -: 2]]) begin
        queue_stalls++;
      end
      if (stall && u_buf.write_guess && !u_buf.alloc_any) begin
        bank_stalls++;
      end
      if (stall && u_buf.engine_block) begin
        engine_stalls++;
      end
      if (u_buf.g_link[0].u_fifo.count > queue_peak) queue_peak = u_buf.g_link[0].u_fifo.count;
      if (u_buf.g_link[1].u_fifo.count > queue_peak) queue_peak = u_buf.g_link[1].u_fifo.count;
      if (u_buf.g_link[2].u_fifo.count > queue_peak) queue_peak = u_buf.g_link[2].u_fifo.count;
      if (u_buf.g_link[3].u_fifo.count > queue_peak) queue_peak = u_buf.g_link[3].u_fifo.count;
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(int unsigned n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit ports_empty();
    for (int n = 0; n < PORTS; n++) begin
      if (port_queue[n].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every queued cell has gone in and every buffered cell out.
  task automatic drain(string name);
    int unsigned quiet;
    longint unsigned start;
    quiet = 0;
    start = cycle;
    while (quiet < 40) begin
      @(posedge clk);
      if (ports_empty() && free_cells == 11'(CELLS) && !cell_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > 200000) begin
        fail($sformatf("%s: no drain, %0d cells free", name, free_cells));
        break;
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      if (current_index[p] != current_cells[p]) begin
        fail($sformatf("%s: path %0d packet %0d stopped at cell %0d", name, p, current_id[p],
                       current_index[p]));
      end
      if (u_buf.count[p] != '0 || u_buf.reserved[p] != '0 || u_buf.path_open[p]) begin
        fail($sformatf("%s: path %0d state not idle", name, p));
      end
    end
    if (u_buf.avail != 11'(CELLS)) begin
      fail($sformatf("%s: %0d cells available after drain, reservation leaked", name,
                     u_buf.avail));
    end
    if (!buffer_empty) begin
      fail($sformatf("%s: buffer_empty low after drain", name));
    end
  endtask

  // Every packet that did not come out must have been counted as a drop.
  task automatic check_drops(string name);
    for (int p = 0; p < PATHS; p++) begin
      int unsigned missing;
      missing = skipped[p] + expected[p].size() + expected_aborts[p] + expected_drops[p];
      if (missing != drops_seen[p] + sched_dropped[p]) begin
        fail($sformatf("%s: path %0d lost %0d packets but counted %0d drops", name, p, missing,
                       drops_seen[p]));
      end
      skipped[p] = 0;
      expected[p].delete();
      expected_aborts[p] = 0;
      expected_drops[p] = 0;
      drops_seen[p] = 0;
      sched_dropped[p] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  int unsigned seed = 1;
  int unsigned dropped_total;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    ing_valid = '0;
    ing_data = '0;
    ing_path = '0;
    ing_bytes = '0;
    ing_first = '0;
    ing_last = '0;
    ing_abort = '0;
    ing_cells = '0;
    ing_pkt_bytes = '0;
    grant_valid = 1'b0;
    grant_path = '0;
    grant_port = '0;
    grant_first = 1'b0;
    grant_drop = 1'b0;
    cfg_path_enable = '1;
    for (int p = 0; p < PATHS; p++) begin
      cfg_path_limit[p] = 11'(CELLS);
      last_grant[p] = -100;
      left[p] = 0;
      current_index[p] = 0;
      current_cells[p] = 0;
    end
    for (int n = 0; n < PORTS; n++) begin
      port_wait[n] = 0;
      took_last[n] = 1'b0;
    end
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    // Basic order, every size
    $display("test basic");
    sched_on = 1'b1;
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < PORTS; n++) begin
        send_packet(n, n + PATHS / 2 * (k % 2), 4 + $urandom_range(0, 256), $urandom_range(0, 2));
      end
    end
    drain("basic");
    check_drops("basic");

    // Admission drops: disabled path, path limit, open packet of another partition
    $display("test admission");
    cfg_path_enable[5] = 1'b0;
    send_packet(5, 5, 100, 0, 0, 1'b0);
    send_packet(5, 5, 40, 0, 0, 1'b0);
    drain("disabled");
    cfg_path_enable[5] = 1'b1;
    cfg_path_limit[6] = 11'd5;
    sched_hold[6] = 1'b1;
    send_packet(6, 6, 120);
    wait_cycles(40);
    send_packet(6, 6, 70, 0, 0, 1'b0);
    wait_cycles(40);
    sched_hold[6] = 1'b0;
    wait_cycles(100);
    send_packet(6, 6, 100);
    send_packet(1, 3, 250, 30);
    wait_cycles(50);
    send_packet(2, 3, 60, 0, 0, 1'b0);
    drain("admission");
    cfg_path_limit[6] = 11'(CELLS);
    if (drops_seen[5] != 2 || drops_seen[6] != 1 || drops_seen[3] != 1) begin
      fail($sformatf("admission drops %0d %0d %0d, expected 2 1 1", drops_seen[5], drops_seen[6],
                     drops_seen[3]));
    end
    check_drops("admission");

    // Aborts: cut after one cell, in mid-packet, and packets around them
    $display("test abort");
    send_packet(0, 0, 200, 1, 1);
    send_packet(0, 0, 90);
    send_packet(3, 11, 260, 2, 5);
    send_packet(3, 11, 33);
    send_packet(4, 4, 64, 0, 1);
    send_packet(4, 12, 260);
    send_packet(7, 15, 150, 3, 4);
    send_packet(7, 7, 8);
    drain("abort");
    if (drops_seen[0] != 1 || drops_seen[11] != 1 || drops_seen[4] != 1 || drops_seen[15] != 1) begin
      fail("abort drops not counted once per aborted packet");
    end
    check_drops("abort");

    // Full buffer, then reads that stay in bank 0 while cells wait to go in
    $display("test full buffer and double stall");
    sched_on = 1'b0;
    for (int k = 0; k < 70; k++) begin
      for (int n = 0; n < PORTS; n++) begin
        send_packet(n, n + PATHS / 2 * (k % 2), 64);
      end
    end
    wait_cycles(1400);
    if (free_cells != 0) begin
      fail($sformatf("buffer not full: %0d free", free_cells));
    end
    longest_stall = 0;
    held_stalls = 0;
    for (int k = 0; k < 40; k++) begin
      for (int n = 0; n < PORTS; n++) begin
        send_packet(n, n + PATHS / 2 * (k % 2), 20);
      end
    end
    bank_bias = 1'b1;
    sched_on = 1'b1;
    wait_cycles(600);
    bank_bias = 1'b0;
    drain("full");
    dropped_total = 0;
    for (int p = 0; p < PATHS; p++) begin
      dropped_total += drops_seen[p];
    end
    $display("full buffer: %0d packets dropped, longest stall %0d cycles, %0d stalls with a held cell",
             dropped_total, longest_stall, held_stalls);
    if (longest_stall < 2 || held_stalls == 0) begin
      fail("double stall not reached");
    end
    check_drops("full");

    // Saturated traffic: all partitions busy, reads every cycle
    $display("test saturation");
    begin
      longint unsigned in_start;
      longint unsigned out_start;
      longint unsigned stall_start;
      real write_gbps;
      real read_gbps;
      int unsigned window;
      window = 6000;
      for (int round = 0; round < 260; round++) begin
        for (int n = 0; n < PORTS; n++) begin
          send_packet(n, n + PATHS / 2 * ($urandom_range(0, 1)), 4 + $urandom_range(0, 256));
        end
      end
      wait_cycles(2000);
      in_start = cells_in;
      out_start = cells_out;
      stall_start = stall_cycles;
      wait_cycles(window);
      write_gbps = real'(cells_in - in_start) * CELL_BITS * CORE_GHZ / window;
      read_gbps = real'(cells_out - out_start) * CELL_BITS * CORE_GHZ / window;
      $display("saturation: write %0.1f Gb/s, read %0.1f Gb/s, %0d stall cycles, %0d cells free",
               write_gbps, read_gbps, stall_cycles - stall_start, free_cells);
      if (write_gbps < 217.0 || read_gbps < 217.0) begin
        fail("throughput below 217.0 Gb/s");
      end
    end
    drain("saturation");
    check_drops("saturation");

    // Random sizes, gaps, aborts and dropped grants
    $display("test random");
    drop_percent = 5;
    for (int round = 0; round < 60; round++) begin
      for (int n = 0; n < PORTS; n++) begin
        int unsigned path;
        path = n + PATHS / 2 * ($urandom_range(0, 1));
        if ($urandom_range(0, 19) == 0) begin
          int unsigned size;
          size = 40 + $urandom_range(0, 220);
          send_packet(n, path, size, $urandom_range(0, 3), $urandom_range(1, cells_of(size) - 1));
        end else begin
          send_packet(n, path, 4 + $urandom_range(0, 256), $urandom_range(0, 3));
        end
      end
      wait_cycles($urandom_range(0, 20));
    end
    drain("random");
    drop_percent = 0;
    check_drops("random");

    // Reads held in bank 0 under full ingress load, to fill the link queues
    $display("test bank 0 reads under load");
    for (int round = 0; round < 120; round++) begin
      for (int n = 0; n < PORTS; n++) begin
        send_packet(n, n + PATHS / 2 * ($urandom_range(0, 1)), 4 + $urandom_range(0, 256));
      end
    end
    wait_cycles(300);
    bank_bias = 1'b1;
    wait_cycles(1500);
    bank_bias = 1'b0;
    drain("bias");
    check_drops("bias");

    $display("cases: %0d tail reads, %0d queued link words read, %0d writes beside a tail read",
             tail_reads, queue_hits, read_append);
    $display("stalls: %0d bank, %0d link queue, %0d release; link queue peak %0d of %0d",
             bank_stalls, queue_stalls, engine_stalls, queue_peak, QUEUE_DEPTH);

    if (errors == 0) begin
      $display("PASS top_datapath_smoke_tb, %0d cells in, %0d out", cells_in, cells_out);
    end else begin
      $display("FAIL top_datapath_smoke_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $finish;
  end

endmodule
