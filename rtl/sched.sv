// Scheduler: one registered grant per core cycle over the 16 paths.
// Every path raises at most one request a cycle from registered state: the
// next cell of its started packet, the first cell of a whole packet whose
// credits, port and tx space are ready, or a drop while its port is in reset.
// Isochronous requests go ahead of bulk cells and drops, each class by round
// robin, and the path and port state follows the grant one edge later.
module sched
  import tsch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [PATHS-1:0]                      path_pkt_ready,
  input  logic [PATHS-1:0][PKT_CELLS_W-1:0]     path_head_cells,
  input  logic [PATHS-1:0][PKT_BYTES_W-1:0]     path_head_bytes,

  input  logic [PORTS-1:0]                      egr_free,
  input  logic [PORTS-1:0]                      egr_ready,
  input  logic [PORTS-1:0]                      crd_valid,
  input  logic [PORTS-1:0][PATH_W-1:0]          crd_path,
  input  logic [PORTS-1:0][7:0]                 crd_count,

  input  logic [PATHS-1:0]                      cfg_path_enable,
  input  logic [PATHS-1:0]                      cfg_path_iso,
  input  logic [PATHS-1:0][PORT_W-1:0]          cfg_path_port,
  input  logic [PATHS-1:0][11:0]                cfg_path_quantum,
  input  logic [SLOTS-1:0]                      cfg_slot_valid,
  input  logic [SLOTS-1:0][PATH_W-1:0]          cfg_slot_path,

  output logic                                  grant_valid,
  output logic [PATH_W-1:0]                     grant_path,
  output logic [PORT_W-1:0]                     grant_port,
  output logic                                  grant_first,
  output logic                                  grant_last,
  output logic                                  grant_drop,

  output logic                                  sent_valid,
  output logic [PATH_W-1:0]                     sent_path,
  output logic                                  reset_drop_valid,
  output logic [PATH_W-1:0]                     reset_drop_path,

  output logic                                  slots_owed
);

  localparam int SPACE_W = $clog2(PORT_FIFO_DEPTH + 1);
  localparam int DEFICIT_W = 13;
  localparam int OWED_W = 6;
  localparam int CREDIT_MAX = (1 << CREDIT_W) - 1;

  // A debt needs room for the slots a path can miss while one other packet
  // holds its port. A 9-cell packet leaves a full tx FIFO at one cell per
  // 12.8 ns (98 core cycles in all), and a path owns at most 12 slots, five
  // apart, so it misses at most 20 slots. The cap of 31 leaves room for a
  // slower port.
  localparam logic signed [OWED_W-1:0] DEBT_CAP = 6'sd31;

  // Grant register copies
  logic [PATHS-1:0]        grant_onehot;
  logic [PORTS-1:0]        grant_port_hit;

  // Grant spacing
  logic [PATHS-1:0]        history1;
  logic [PATHS-1:0]        history2;
  logic [PATHS-1:0]        recent;

  // Path state
  logic [PATHS-1:0]                   active;
  logic [PATHS-1:0]                   dropping;
  logic [PATHS-1:0][PKT_CELLS_W-1:0]  remain;
  logic [PATHS-1:0][CREDIT_W-1:0]     credit;
  logic [PATHS-1:0][PORT_W-1:0]       credit_port;
  logic signed [DEFICIT_W-1:0]        deficit [PATHS];
  logic signed [OWED_W-1:0]           owed [PATHS];

  // Port state
  logic [PORTS-1:0]        ready_last;
  logic [PORTS-1:0]        in_reset;
  logic [PORTS-1:0]        locked;
  logic [SPACE_W-1:0]      space [PORTS];
  logic [PORTS-1:0]        room1;
  logic [PORTS-1:0]        room2;
  logic [PORTS-1:0]        debt_spacing;

  // Calendar
  logic [5:0]              slot_index;
  logic [PATHS-1:0]        slot_hit;

  // Port status for this cycle
  // Locks and space do not show the grant still in the register yet. A port
  // that it went to takes no packet start in this cycle, which costs one
  // cycle at a packet boundary and keeps the start check to one gate, and a
  // further cell there needs room for two (room2).
  // A port reset starts where egr_ready falls. After a core reset egr_ready
  // is also low for a while, but the partition reports its credit balances
  // then, so that is not taken for a port reset.
  logic [PORTS-1:0]        resetting;
  logic [PORTS-1:0]        start_ok;
  logic [PORTS-1:0]        more_ok;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      resetting[n] = !egr_ready[n] && (ready_last[n] || in_reset[n]);
      start_ok[n] = egr_ready[n] && !locked[n] && room1[n] && !grant_port_hit[n];
      more_ok[n] = egr_ready[n] && (grant_port_hit[n] ? room2[n] : room1[n]);
    end
  end

  // Path requests
  logic [PATHS-1:0]        port_down;
  logic [PATHS-1:0]        spaced;
  logic [PATHS-1:0]        credit_ok;
  logic [PATHS-1:0]        deficit_positive;
  logic [PATHS-1:0]        owed_positive;
  logic [PATHS-1:0]        owed_zero;
  logic [PATHS-1:0]        urgent;
  logic [PATHS-1:0]        start;
  logic [PATHS-1:0]        more;
  logic [PATHS-1:0]        drop;
  logic [PATHS-1:0]        upper;
  logic [PATHS-1:0]        lower;
  logic [PATHS-1:0]        last_cell;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      automatic logic [PORT_W-1:0] port = cfg_path_port[p];

      port_down[p] = resetting[port];
      spaced[p] = !(grant_onehot[p] || recent[p]);
      credit_ok[p] = credit[p] >= CREDIT_W'(path_head_cells[p]) && credit_port[p] == port;
      deficit_positive[p] = deficit[p] > 0;
      owed_positive[p] = owed[p] > 0;
      owed_zero[p] = owed[p] == 0;
      urgent[p] = owed_positive[p] || (slot_hit[p] && owed_zero[p]);

      start[p] = spaced[p] && !active[p] && cfg_path_enable[p] && path_pkt_ready[p]
                 && start_ok[port] && credit_ok[p];
      more[p] = spaced[p] && active[p] && !dropping[p] && more_ok[port];
      drop[p] = spaced[p] && port_down[p] && (active[p] || path_pkt_ready[p])
                || spaced[p] && active[p] && dropping[p];

      upper[p] = cfg_path_iso[p] && (more[p] || start[p] && urgent[p]);
      lower[p] = !cfg_path_iso[p] && (more[p] || start[p] && deficit_positive[p] && !debt_spacing[port])
                 || drop[p];

      last_cell[p] = active[p] ? remain[p] == PKT_CELLS_W'(1) : path_head_cells[p] == PKT_CELLS_W'(1);
    end
  end

  // Round robin pick
  function automatic logic [PATHS-1:0] lowest_one(input logic [PATHS-1:0] request);
    logic [PATHS-1:0] below;
    below = request << 1;
    for (int step = 1; step < PATHS; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  logic [PATHS-1:0]        rotate_mask;
  logic [PATHS-1:0]        upper_masked;
  logic [PATHS-1:0]        lower_masked;
  logic [PATHS-1:0]        upper_pick;
  logic [PATHS-1:0]        lower_pick;
  logic [PATHS-1:0]        winner;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      rotate_mask[p] = PATH_W'(p) > grant_path;
    end
    upper_masked = upper & rotate_mask;
    lower_masked = lower & rotate_mask;
    upper_pick = (upper_masked != '0) ? lowest_one(upper_masked) : lowest_one(upper);
    lower_pick = (lower_masked != '0) ? lowest_one(lower_masked) : lowest_one(lower);
    winner = (upper != '0) ? upper_pick : lower_pick;
  end

  // Winner fields
  logic                    pick_valid;
  logic [PATH_W-1:0]       pick_path;
  logic [PORT_W-1:0]       pick_port;
  logic                    pick_first;
  logic                    pick_last;
  logic                    pick_drop;
  logic [PORTS-1:0]        pick_port_hit;

  always_comb begin
    pick_valid = (upper != '0) || (lower != '0);
    pick_path = '0;
    pick_port = '0;
    pick_first = 1'b0;
    pick_last = 1'b0;
    pick_drop = 1'b0;
    pick_port_hit = '0;
    for (int p = 0; p < PATHS; p++) begin
      pick_path = pick_path | (winner[p] ? PATH_W'(p) : '0);
      pick_port = pick_port | (winner[p] ? cfg_path_port[p] : '0);
      pick_first = pick_first | (winner[p] && !active[p]);
      pick_last = pick_last | (winner[p] && last_cell[p]);
      pick_drop = pick_drop | (winner[p] && drop[p]);
      for (int n = 0; n < PORTS; n++) begin
        pick_port_hit[n] = pick_port_hit[n] | (winner[p] && !drop[p] && cfg_path_port[p] == PORT_W'(n));
      end
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_path <= '0;
      grant_port <= '0;
      grant_first <= 1'b0;
      grant_last <= 1'b0;
      grant_drop <= 1'b0;
      grant_onehot <= '0;
      grant_port_hit <= '0;
    end else begin
      grant_valid <= pick_valid;
      grant_onehot <= winner;
      grant_port_hit <= pick_port_hit;
      grant_first <= pick_first;
      grant_last <= pick_last;
      grant_drop <= pick_drop;
      grant_port <= pick_port;
      if (pick_valid) begin
        grant_path <= pick_path;
      end
    end
  end

  // Spacing history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history1 <= '0;
      history2 <= '0;
      recent <= '0;
    end else begin
      history1 <= grant_onehot;
      history2 <= history1;
      recent <= grant_onehot | history1 | history2;
    end
  end

  // Packet progress
  // A granted path's head values still describe the granted packet in the
  // cycle after the grant, so its charges are taken from them then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      dropping <= '0;
      remain <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (grant_onehot[p]) begin
          active[p] <= !grant_last;
          dropping[p] <= !grant_last && (grant_drop || port_down[p]);
          remain[p] <= (grant_first ? path_head_cells[p] : remain[p]) - PKT_CELLS_W'(1);
        end else if (active[p] && port_down[p]) begin
          dropping[p] <= 1'b1;
        end
      end
    end
  end

  // Port locks and tx space
  logic [PORTS-1:0]        locked_next;
  logic [SPACE_W-1:0]      space_next [PORTS];

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      locked_next[n] = locked[n];
      space_next[n] = space[n] - SPACE_W'(grant_port_hit[n]) + SPACE_W'(egr_free[n]);
      if (grant_port_hit[n] && grant_last) begin
        locked_next[n] = 1'b0;
      end else if (grant_port_hit[n] && grant_first) begin
        locked_next[n] = 1'b1;
      end
      if (!egr_ready[n]) begin
        locked_next[n] = 1'b0;
        space_next[n] = '0;
      end else if (!ready_last[n]) begin
        locked_next[n] = 1'b0;
        space_next[n] = SPACE_W'(PORT_FIFO_DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= '0;
      in_reset <= '0;
      locked <= '0;
      room1 <= '0;
      room2 <= '0;
      for (int n = 0; n < PORTS; n++) begin
        space[n] <= '0;
      end
    end else begin
      ready_last <= egr_ready;
      in_reset <= resetting;
      locked <= locked_next;
      for (int n = 0; n < PORTS; n++) begin
        space[n] <= space_next[n];
        room1[n] <= space_next[n] != '0;
        room2[n] <= space_next[n] > SPACE_W'(1);
      end
    end
  end

  // Link credits
  // Only returns from the path's own egress port count. While the port is in
  // reset the credits stay at 0 and returns are ignored, because the link
  // partner grants its credits afresh after a link reset. A disabled path
  // takes a return from any one port, so that the balance reported after a
  // core reset counts also where the host writes TX_HOP before PATH;
  // returns from two ports in one cycle for one disabled path are ignored.
  // Returns and charges are registered per path before the add, to keep the
  // port selection and the grant fan-out off the counters. A return is then
  // counted four edges after the partition's synchronizer, and a charge lands
  // while its path still waits out the spacing after its grant.
  // The count holds the credits of one port's partner, kept in credit_port,
  // and a path may start only on that port. When an enabled path's egress
  // port changes, or a disabled path takes a return from another port, the
  // count starts again from zero, and a return or a charge of the old port
  // that is still on its way to the count is dropped with it. A charge that
  // landed on the cleared count would wrap it to the clip.
  logic [PORTS-1:0][PATHS-1:0]       crd_hit;
  logic [PATHS-1:0][7:0]             credit_add;
  logic [PATHS-1:0][PKT_CELLS_W-1:0] credit_take;
  logic [PATHS-1:0]                  claim_single;
  logic [PATHS-1:0][7:0]             claim_count;
  logic [PATHS-1:0][PORT_W-1:0]      claim_port;
  logic [PATHS-1:0][PORT_W-1:0]      credit_source;
  logic [PATHS-1:0]                  credit_restart;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      crd_hit[n] = '0;
      crd_hit[n][crd_path[n]] = crd_valid[n] && !resetting[n];
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      automatic logic [PORTS-1:0] claim;
      claim_count[p] = '0;
      claim_port[p] = '0;
      for (int n = 0; n < PORTS; n++) begin
        claim[n] = crd_hit[n][p] && (!cfg_path_enable[p] || cfg_path_port[p] == PORT_W'(n));
        claim_count[p] = claim_count[p] | (claim[n] ? crd_count[n] : 8'd0);
        claim_port[p] = claim_port[p] | (claim[n] ? PORT_W'(n) : '0);
      end
      claim_single[p] = claim != '0 && (claim & (claim - PORTS'(1))) == '0;
      credit_source[p] = cfg_path_enable[p] ? cfg_path_port[p]
                       : claim_single[p] ? claim_port[p] : credit_port[p];
      credit_restart[p] = credit_source[p] != credit_port[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      automatic logic taken = grant_onehot[p] && grant_first && !grant_drop && !credit_restart[p];
      credit_add[p] <= claim_single[p] ? claim_count[p] : 8'd0;
      credit_take[p] <= taken ? path_head_cells[p] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_port <= '0;
    end else begin
      credit_port <= credit_source;
      for (int p = 0; p < PATHS; p++) begin
        automatic logic [CREDIT_W:0] total = {1'b0, credit[p]}
                                             + (CREDIT_W + 1)'(credit_add[p])
                                             - (CREDIT_W + 1)'(credit_take[p]);
        if (port_down[p] || credit_restart[p]) begin
          credit[p] <= '0;
        end else if (total[CREDIT_W]) begin
          credit[p] <= CREDIT_W'(CREDIT_MAX);
        end else begin
          credit[p] <= total[CREDIT_W-1:0];
        end
      end
    end
  end

  // Deficit round robin
  // A port's bulk paths all get their quantum added once none of the bulk
  // paths that could start on it, or that wait out the spacing after their
  // own grant, has a positive deficit. Only paths at or below zero are
  // refilled, which keeps every deficit under one quantum.
  // The refill is registered to keep the request logic off the deficit
  // adders, and skips the next cycle, whose deficits do not show it yet. A
  // charged path was positive, so a charge and a refill never meet.
  logic [PORTS-1:0]        bulk_waiting;
  logic [PORTS-1:0]        bulk_positive;
  logic [PORTS-1:0]        refill_port;
  logic [PATHS-1:0]        refill;

  always_comb begin
    bulk_waiting = '0;
    bulk_positive = '0;
    for (int p = 0; p < PATHS; p++) begin
      for (int n = 0; n < PORTS; n++) begin
        if (cfg_path_port[p] == PORT_W'(n) && !cfg_path_iso[p]) begin
          bulk_waiting[n] = bulk_waiting[n] || start[p];
          bulk_positive[n] = bulk_positive[n] || (start[p] || !spaced[p]) && deficit_positive[p];
        end
      end
    end
  end

  always_comb begin
    refill_port = '0;
    for (int p = 0; p < PATHS; p++) begin
      refill_port[cfg_path_port[p]] = refill_port[cfg_path_port[p]] || refill[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        automatic logic [PORT_W-1:0] port = cfg_path_port[p];
        refill[p] <= bulk_waiting[port] && !bulk_positive[port] && !refill_port[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        deficit[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        automatic logic charged = grant_onehot[p] && grant_first && !grant_drop;
        automatic logic topped = refill[p] && !deficit_positive[p];
        automatic logic [DEFICIT_W-1:0] change = charged ? ~DEFICIT_W'(path_head_bytes[p])
                                               : topped ? DEFICIT_W'(cfg_path_quantum[p]) : '0;
        if (cfg_path_iso[p] || !cfg_path_enable[p] || port_down[p]) begin
          deficit[p] <= '0;
        end else begin
          deficit[p] <= deficit[p] + change + DEFICIT_W'(charged);
        end
      end
    end
  end

  // Calendar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_index <= '0;
      slot_hit <= '0;
    end else begin
      slot_index <= slot_index + 6'd1;
      for (int p = 0; p < PATHS; p++) begin
        slot_hit[p] <= cfg_slot_valid[slot_index] && cfg_slot_path[slot_index] == PATH_W'(p);
      end
    end
  end

  // Slot debts
  // A slot adds one to the path's balance and every cell granted to the path
  // takes one away. A positive balance is a debt and ranks the path above
  // bulk at its port's next packet boundary. Cells of a started packet go out
  // as tx space allows and drive the balance below zero, and later slots
  // repay it. A slot earns a debt only while the path has a packet waiting
  // or started, so an idle path collects none.
  // A one-cell packet frees its port at its grant, while its path waits out
  // the spacing. Bulk starts on the port are held back in those cycles if the
  // path keeps a debt, so that the debt takes the boundary. The hold is
  // registered per port from the next balances.
  logic signed [OWED_W-1:0] owed_next [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      automatic logic charged = grant_onehot[p] && !grant_drop;
      automatic logic waiting = path_pkt_ready[p] || active[p];
      automatic logic earned = slot_hit[p] && (owed[p] < 0 || waiting) && (owed[p] != DEBT_CAP || charged);
      if (!cfg_path_iso[p] || !cfg_path_enable[p] || port_down[p]) begin
        owed_next[p] = '0;
      end else begin
        owed_next[p] = owed[p] + OWED_W'(earned) - OWED_W'(charged);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        owed[p] <= '0;
      end
      debt_spacing <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        owed[p] <= owed_next[p];
      end
      for (int n = 0; n < PORTS; n++) begin
        automatic logic hold = 1'b0;
        for (int p = 0; p < PATHS; p++) begin
          hold = hold || cfg_path_port[p] == PORT_W'(n) && (grant_onehot[p] || history1[p] || history2[p])
                         && owed_next[p] > 0;
        end
        debt_spacing[n] <= hold;
      end
    end
  end

  // A path that sent cells ahead of its slots is owed nothing until later
  // slots repay it, so the calendar must keep turning while any balance is
  // below zero. This holds the region's clock gate open until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_owed <= 1'b0;
    end else begin
      slots_owed <= 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        if (owed[p] < 0) begin
          slots_owed <= 1'b1;
        end
      end
    end
  end

  // Packet events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_path <= '0;
      reset_drop_valid <= 1'b0;
      reset_drop_path <= '0;
    end else begin
      sent_valid <= grant_valid && grant_last && !grant_drop;
      sent_path <= grant_path;
      reset_drop_valid <= grant_valid && grant_last && grant_drop;
      reset_drop_path <= grant_path;
    end
  end

  // Grant selection
  // The grant register follows path eligibility, taken from registered state,
  // by exactly one edge.
  grant_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> grant_valid == $past(upper != '0 || lower != '0));

  grant_was_eligible: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid && $past(rst_n) |-> ($past(upper | lower) & (PATHS'(1) << grant_path)) != '0);

  // Credit return to count
  // A return on the input register is added to the path's count two edges
  // later, and eligibility reads the count directly. With the partition's
  // output register and the top's input register that makes four edges from
  // the partition's synchronizer, within the limit of six. Cases that clip,
  // clear or wrap the count are left out, a restart after a move among them.
  for (genvar p = 0; p < PATHS; p++) begin : g_credit_check
    credit_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 2) && $past(cfg_path_enable[p] && crd_valid[cfg_path_port[p]]
                               && !resetting[cfg_path_port[p]]
                               && crd_path[cfg_path_port[p]] == PATH_W'(p)
                               && crd_count[cfg_path_port[p]] != '0, 2)
      |-> $past(port_down[p]) || $past(credit_restart[p])
          || ({2'b0, $past(credit[p])} + (CREDIT_W + 2)'($past(crd_count[cfg_path_port[p]], 2))
              - (CREDIT_W + 2)'($past(credit_take[p]))) > (CREDIT_W + 2)'(CREDIT_MAX)
          || credit[p] == CREDIT_W'($past(credit[p]) + CREDIT_W'($past(crd_count[cfg_path_port[p]], 2))
                                    - CREDIT_W'($past(credit_take[p]))));
  end

endmodule
