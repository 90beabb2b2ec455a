// Directed smoke test of sched alone
`timescale 1ns / 1ps

module sched_smoke_tb;
  import tsch_pkg::*;

  localparam int PIPE = 7;
  localparam int QUEUE = 64;
  localparam int CREDIT_LIMIT = (1 << CREDIT_W) - 1;

  logic clk;
  logic rst_n;

  logic [PATHS-1:0]                  path_pkt_ready;
  logic [PATHS-1:0][PKT_CELLS_W-1:0] path_head_cells;
  logic [PATHS-1:0][PKT_BYTES_W-1:0] path_head_bytes;
  logic [PORTS-1:0]                  egr_free;
  logic [PORTS-1:0]                  egr_ready;
  logic [PORTS-1:0]                  crd_valid;
  logic [PORTS-1:0][PATH_W-1:0]      crd_path;
  logic [PORTS-1:0][7:0]             crd_count;
  logic [PATHS-1:0]                  cfg_path_enable;
  logic [PATHS-1:0]                  cfg_path_iso;
  logic [PATHS-1:0][PORT_W-1:0]      cfg_path_port;
  logic [PATHS-1:0][11:0]            cfg_path_quantum;
  logic [SLOTS-1:0]                  cfg_slot_valid;
  logic [SLOTS-1:0][PATH_W-1:0]      cfg_slot_path;
  logic                              grant_valid;
  logic [PATH_W-1:0]                 grant_path;
  logic [PORT_W-1:0]                 grant_port;
  logic                              grant_first;
  logic                              grant_last;
  logic                              grant_drop;
  logic                              sent_valid;
  logic [PATH_W-1:0]                 sent_path;
  logic                              reset_drop_valid;
  logic [PATH_W-1:0]                 reset_drop_path;
  logic                              slots_owed;

  sched u_sched (.*);

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Buffer model: packets waiting per path
  int queue_cells [PATHS][QUEUE];
  int queue_bytes [PATHS][QUEUE];
  int queue_head [PATHS];
  int queue_count [PATHS];
  int refill_cells [PATHS];
  int refill_bytes [PATHS];

  // Packet progress seen at the grant
  bit mid [PATHS];
  bit dropping [PATHS];
  int cell_index [PATHS];
  int last_grant [PATHS];
  int granted_port [PATHS];
  int packet_start [PATHS];

  // Ports: owner of the lock, cells granted but not yet returned
  int owner [PORTS];
  int outstanding [PORTS];
  int fill [PORTS];
  bit arriving [PORTS][PIPE];
  int drain_period [PORTS];
  int drain_timer [PORTS];
  bit ready_sampled [PORTS];
  bit port_resetting [PORTS];

  // Credits: what the scheduler may hold at most, all from one port
  int model_credit [PATHS];
  int model_port [PATHS];
  bit topup [PATHS];
  bit manual_valid [PORTS];
  int manual_path [PORTS];
  int manual_count [PORTS];

  // Counts
  int cycle;
  int errors;
  int cells_granted [PATHS];
  int bytes_granted [PATHS];
  int drop_cells [PATHS];
  int packets_sent [PATHS];
  int packets_dropped [PATHS];
  int sent_pulses [PATHS];
  int drop_pulses [PATHS];
  int port_grants [PORTS];
  int span_limit [PATHS];
  int longest_span [PATHS];

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic int port_of(input int path);
    return int'(cfg_path_port[path]);
  endfunction

  // Model, one step per edge. The scheduler samples its inputs at this edge,
  // and its outputs read here are the grant registered one edge earlier.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int p = 0; p < PATHS; p++) begin
        mid[p] = 1'b0;
        dropping[p] = 1'b0;
        cell_index[p] = 0;
        last_grant[p] = -100;
        model_credit[p] = 0;
        model_port[p] = 0;
      end
      for (int n = 0; n < PORTS; n++) begin
        owner[n] = -1;
        outstanding[n] = 0;
        fill[n] = 0;
        drain_timer[n] = 0;
        ready_sampled[n] = 1'b0;
        port_resetting[n] = 1'b0;
        for (int k = 0; k < PIPE; k++) begin
          arriving[n][k] = 1'b0;
        end
      end
      egr_free <= '0;
      crd_valid <= '0;
    end else begin
      // Grant checks
      if (grant_valid) begin
        automatic int p = int'(grant_path);
        automatic int n = int'(grant_port);
        automatic int cells = queue_cells[p][queue_head[p]];
        if (n != granted_port[p]) fail($sformatf("path %0d granted on port %0d", p, n));
        if (cycle - last_grant[p] < 5) fail($sformatf("path %0d granted %0d cycles after its last grant", p, cycle - last_grant[p]));
        last_grant[p] = cycle;
        if (queue_count[p] == 0) fail($sformatf("path %0d granted with no packet", p));
        if (grant_first == mid[p]) fail($sformatf("path %0d first flag %0d mid %0d", p, grant_first, mid[p]));
        if (grant_first) begin
          cell_index[p] = 0;
          packet_start[p] = cycle;
        end
        cell_index[p]++;
        if (grant_last != (cell_index[p] == cells)) fail($sformatf("path %0d cell %0d of %0d last %0d", p, cell_index[p], cells, grant_last));

        if (!grant_drop) begin
          if (!ready_sampled[n]) fail($sformatf("path %0d sent to port %0d in reset", p, n));
          if (grant_first) begin
            if (model_credit[p] < cells) fail($sformatf("path %0d started with %0d credits for %0d cells", p, model_credit[p], cells));
            model_credit[p] -= cells;
            if (owner[n] != -1) fail($sformatf("path %0d started on port %0d locked to %0d", p, n, owner[n]));
          end else if (owner[n] != p) begin
            fail($sformatf("path %0d continued on port %0d locked to %0d", p, n, owner[n]));
          end
          owner[n] = grant_last ? -1 : p;
          outstanding[n]++;
          if (outstanding[n] > PORT_FIFO_DEPTH) fail($sformatf("port %0d has %0d cells outstanding", n, outstanding[n]));
          arriving[n][0] = 1'b1;
          cells_granted[p]++;
          port_grants[n]++;
          if (grant_first) bytes_granted[p] += queue_bytes[p][queue_head[p]];
        end else begin
          if (grant_first) dropping[p] = 1'b1;
          if (!dropping[p] && ready_sampled[n]) fail($sformatf("path %0d dropped a cell on a running port", p));
          drop_cells[p]++;
        end

        mid[p] = !grant_last;
        if (grant_last) begin
          if (grant_drop || dropping[p]) begin
            packets_dropped[p]++;
          end else begin
            packets_sent[p]++;
            if (cycle - packet_start[p] > longest_span[p]) longest_span[p] = cycle - packet_start[p];
            if (span_limit[p] > 0 && cycle - packet_start[p] > span_limit[p]) fail($sformatf("path %0d packet took %0d cycles from first to last cell", p, cycle - packet_start[p]));
          end
          if (grant_drop != dropping[p]) fail($sformatf("path %0d ended a packet with drop %0d", p, grant_drop));
          dropping[p] = 1'b0;
          queue_head[p] = (queue_head[p] + 1) % QUEUE;
          queue_count[p]--;
        end
      end

      // Counter pulses
      if (sent_valid) sent_pulses[sent_path]++;
      if (reset_drop_valid) drop_pulses[reset_drop_path]++;

      // A port reset runs from the fall of egr_ready to its rise. A low
      // egr_ready after the core reset is not one.
      for (int n = 0; n < PORTS; n++) begin
        port_resetting[n] = !egr_ready[n] && (ready_sampled[n] || port_resetting[n]);
      end

      // Credit returns count only from the path's port, or from any one port
      // while the path is disabled, and never from a port in reset. The
      // count holds one port's credits, so a path that is moved, or a
      // disabled path that takes a return from another port, starts afresh.
      for (int p = 0; p < PATHS; p++) begin
        automatic int claims = 0;
        automatic int from = -1;
        for (int n = 0; n < PORTS; n++) begin
          if (crd_valid[n] && !port_resetting[n] && int'(crd_path[n]) == p
              && (port_of(p) == n || !cfg_path_enable[p])) begin
            claims++;
            from = n;
          end
        end
        if (cfg_path_enable[p] && port_of(p) != model_port[p]) begin
          model_credit[p] = 0;
          model_port[p] = port_of(p);
        end
        if (claims == 1) begin
          if (from != model_port[p]) begin
            model_credit[p] = 0;
            model_port[p] = from;
          end
          model_credit[p] += int'(crd_count[from]);
          if (model_credit[p] > CREDIT_LIMIT) model_credit[p] = CREDIT_LIMIT;
        end
      end

      // Port reset empties the FIFO and cuts the packet in progress
      for (int n = 0; n < PORTS; n++) begin
        if (!egr_ready[n]) begin
          owner[n] = -1;
          outstanding[n] = 0;
          fill[n] = 0;
          for (int k = 0; k < PIPE; k++) begin
            arriving[n][k] = 1'b0;
          end
          for (int p = 0; p < PATHS; p++) begin
            if (port_of(p) == n && port_resetting[n]) begin
              model_credit[p] = 0;
              if (mid[p]) dropping[p] = 1'b1;
            end
          end
        end
        ready_sampled[n] = egr_ready[n];
      end

      // tx FIFOs: cells land after the pipeline and drain at a fixed rate
      for (int n = 0; n < PORTS; n++) begin
        automatic bit freed = 1'b0;
        if (arriving[n][PIPE-1]) fill[n]++;
        for (int k = PIPE - 1; k > 0; k--) begin
          arriving[n][k] = arriving[n][k-1];
        end
        arriving[n][0] = 1'b0;
        if (drain_period[n] > 0 && fill[n] > 0) begin
          drain_timer[n]++;
          if (drain_timer[n] >= drain_period[n]) begin
            drain_timer[n] = 0;
            fill[n]--;
            outstanding[n]--;
            freed = 1'b1;
          end
        end
        egr_free[n] <= freed;
      end

      // Credit returns: directed ones first, else top-ups
      for (int n = 0; n < PORTS; n++) begin
        automatic bit sent = 1'b0;
        if (manual_valid[n]) begin
          crd_valid[n] <= 1'b1;
          crd_path[n] <= PATH_W'(manual_path[n]);
          crd_count[n] <= 8'(manual_count[n]);
          manual_valid[n] = 1'b0;
          sent = 1'b1;
        end else begin
          for (int p = 0; p < PATHS; p++) begin
            if (!sent && topup[p] && port_of(p) == n && egr_ready[n] && model_credit[p] < 1000) begin
              crd_valid[n] <= 1'b1;
              crd_path[n] <= PATH_W'(p);
              crd_count[n] <= 8'd255;
              sent = 1'b1;
            end
          end
        end
        if (!sent) crd_valid[n] <= 1'b0;
      end
    end

    // Keep steady paths full, and present the head packets. A grant
    // registered at this edge was picked with the port seen here.
    for (int p = 0; p < PATHS; p++) begin
      granted_port[p] = port_of(p);
      if (refill_cells[p] > 0 && queue_count[p] < 4) begin
        automatic int tail = (queue_head[p] + queue_count[p]) % QUEUE;
        queue_cells[p][tail] = refill_cells[p];
        queue_bytes[p][tail] = refill_bytes[p];
        queue_count[p]++;
      end
      path_pkt_ready[p] <= queue_count[p] > 0 && !mid[p];
      path_head_cells[p] <= PKT_CELLS_W'(queue_cells[p][queue_head[p]]);
      path_head_bytes[p] <= PKT_BYTES_W'(queue_bytes[p][queue_head[p]]);
    end
  end

  // Test steps, taken between edges
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    cfg_path_enable = '0;
    cfg_path_iso = '0;
    cfg_path_port = '0;
    cfg_path_quantum = '0;
    cfg_slot_valid = '0;
    cfg_slot_path = '0;
    egr_ready = '0;
    for (int p = 0; p < PATHS; p++) begin
      queue_head[p] = 0;
      queue_count[p] = 0;
      refill_cells[p] = 0;
      topup[p] = 1'b0;
      span_limit[p] = 0;
    end
    for (int n = 0; n < PORTS; n++) begin
      drain_period[n] = 0;
      manual_valid[n] = 1'b0;
    end
    step(4);
    rst_n = 1'b1;
    step(2);
    clear_counts();
  endtask

  task automatic path_config(input int p, input bit iso, input int port, input int quantum);
    cfg_path_enable[p] = 1'b1;
    cfg_path_iso[p] = iso;
    cfg_path_port[p] = PORT_W'(port);
    cfg_path_quantum[p] = 12'(quantum);
  endtask

  task automatic slot_config(input int s, input int p);
    cfg_slot_valid[s] = 1'b1;
    cfg_slot_path[s] = PATH_W'(p);
  endtask

  task automatic push(input int p, input int cells, input int bytes);
    automatic int tail = (queue_head[p] + queue_count[p]) % QUEUE;
    queue_cells[p][tail] = cells;
    queue_bytes[p][tail] = bytes;
    queue_count[p]++;
  endtask

  task automatic give_credit(input int n, input int p, input int count);
    manual_valid[n] = 1'b1;
    manual_path[n] = p;
    manual_count[n] = count;
    step(1);
  endtask

  task automatic clear_counts();
    for (int p = 0; p < PATHS; p++) begin
      cells_granted[p] = 0;
      bytes_granted[p] = 0;
      drop_cells[p] = 0;
      packets_sent[p] = 0;
      packets_dropped[p] = 0;
      sent_pulses[p] = 0;
      drop_pulses[p] = 0;
      longest_span[p] = 0;
    end
    for (int n = 0; n < PORTS; n++) begin
      port_grants[n] = 0;
    end
  endtask

  task automatic expect_true(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // A started packet needs credits for all its cells, from its own port only
  task automatic test_credits();
    int granted_at;
    $display("credits and eligibility");
    restart();
    path_config(0, 1'b0, 0, 512);
    egr_ready[0] = 1'b1;
    egr_ready[1] = 1'b1;
    step(4);
    clear_counts();
    push(0, 3, 80);
    step(20);
    expect_true(cells_granted[0] == 0, "path 0 granted without credits");
    give_credit(0, 0, 2);
    step(20);
    expect_true(cells_granted[0] == 0, "path 0 granted with 2 credits for 3 cells");
    give_credit(1, 0, 5);
    step(20);
    expect_true(cells_granted[0] == 0, "path 0 took credits returned by port 1");
    give_credit(0, 0, 1);
    step(30);
    expect_true(packets_sent[0] == 1 && sent_pulses[0] == 1, "three-cell packet not sent once");
    expect_true(model_credit[0] == 0, "credits not taken");

    // The first packet filled the deficit, so the second one waits for
    // credits alone. The model drives crd_ one edge after the request and
    // counts a grant one edge after it is registered.
    push(0, 2, 60);
    step(20);
    expect_true(packets_sent[0] == 1, "second packet sent without credits");
    give_credit(0, 0, 2);
    granted_at = -1;
    for (int k = 0; k < 10; k++) begin
      if (granted_at < 0 && cells_granted[0] > 3) granted_at = k;
      step(1);
    end
    // The return passes the top's input register, the per-path add register
    // and the counter, so the grant is registered at the third edge.
    $display("  grant registered %0d edges after the credit input register", granted_at - 1);
    expect_true(granted_at >= 0 && granted_at - 1 <= 3, "credit return not seen by the third edge");
  endtask

  // A moved path keeps no credit of its old port, including a return that
  // is still on its way when the port changes
  task automatic test_moved_credits();
    int granted_at;
    $display("credits of a moved path");
    restart();
    path_config(0, 1'b0, 0, 512);
    egr_ready[0] = 1'b1;
    egr_ready[1] = 1'b1;
    step(4);
    give_credit(0, 0, 5);
    step(10);
    give_credit(0, 0, 7);
    step(1);
    cfg_path_port[0] = PORT_W'(1);
    push(0, 1, 20);
    step(20);
    expect_true(cells_granted[0] == 0, "moved path granted on credits of its old port");
    give_credit(1, 0, 1);
    step(20);
    expect_true(packets_sent[0] == 1, "moved path not granted on its new port's credit");

    // A disabled path with credits of port 0 and a packet waiting is
    // enabled on port 1, and must not start in the first cycle either
    restart();
    egr_ready[0] = 1'b1;
    egr_ready[1] = 1'b1;
    give_credit(0, 0, 5);
    push(0, 1, 20);
    step(10);
    path_config(0, 1'b0, 1, 512);
    step(20);
    expect_true(cells_granted[0] == 0, "path enabled on port 1 granted on credits of port 0");
    give_credit(1, 0, 1);
    step(20);
    expect_true(packets_sent[0] == 1, "path enabled on port 1 not granted on that port's credit");

    // A path moved with a packet waiting and its deficit still positive
    // must not start on its new port in the cycle after the move, before
    // its count has been cleared. Port 0 has no tx space left, so path 0
    // waits there with credits of port 0.
    restart();
    path_config(0, 1'b0, 0, 512);
    egr_ready[0] = 1'b1;
    egr_ready[1] = 1'b1;
    give_credit(0, 0, 50);
    for (int k = 0; k < PORT_FIFO_DEPTH + 2; k++) push(0, 1, 20);
    step(150);
    expect_true(cells_granted[0] == PORT_FIFO_DEPTH, "path 0 did not fill port 0's tx FIFO");
    cfg_path_port[0] = PORT_W'(1);
    step(20);
    expect_true(cells_granted[0] == PORT_FIFO_DEPTH, "path moved with a packet waiting granted on its old port's credits");
    give_credit(1, 0, 2);
    step(30);
    expect_true(cells_granted[0] == PORT_FIFO_DEPTH + 2, "moved path not granted on its new port's credits");

    // A path moved in the cycle after its grant has the grant's charge still
    // on its way, which must not land on the cleared count
    restart();
    path_config(0, 1'b0, 0, 512);
    egr_ready[0] = 1'b1;
    egr_ready[1] = 1'b1;
    drain_period[0] = 1;
    give_credit(0, 0, 20);
    for (int k = 0; k < 4; k++) push(0, 1, 20);
    while (!(grant_valid && grant_path == PATH_W'(0))) step(1);
    cfg_path_port[0] = PORT_W'(1);
    step(1);
    granted_at = cells_granted[0];
    step(40);
    expect_true(cells_granted[0] == granted_at, "path moved after a grant granted again without its new port's credits");
    give_credit(1, 0, 2);
    step(30);
    expect_true(cells_granted[0] == granted_at + 2, "path moved after a grant not granted on its new port's credits");

    // Returns from two ports while disabled: only the last port's count
    // stays, and the path then leaves on that port
    restart();
    egr_ready[2] = 1'b1;
    egr_ready[3] = 1'b1;
    give_credit(2, 0, 6);
    step(4);
    give_credit(3, 0, 3);
    step(4);
    path_config(0, 1'b0, 3, 512);
    push(0, 4, 100);
    step(20);
    expect_true(cells_granted[0] == 0, "credits reported by two ports added for one path");
    give_credit(3, 0, 1);
    step(30);
    expect_true(packets_sent[0] == 1, "credits of the path's own port lost");
  endtask

  // Balances reported after a core reset count before egr_ready rises and
  // before the path is configured
  task automatic test_core_reset_credits();
    $display("credits after a core reset");
    restart();
    give_credit(2, 0, 3);
    step(4);
    path_config(0, 1'b0, 2, 512);
    push(0, 3, 80);
    step(20);
    expect_true(cells_granted[0] == 0, "path 0 granted before its port was ready");
    expect_true(drop_cells[0] == 0, "packet dropped while the port was still coming up");
    egr_ready[2] = 1'b1;
    step(40);
    expect_true(packets_sent[0] == 1, "credits reported before the path was set up were lost");
  endtask

  // Two bulk paths sharing a port never interleave, and tx space bounds the cells
  task automatic test_locks();
    $display("locks and tx space");
    restart();
    path_config(1, 1'b0, 1, 256);
    path_config(2, 1'b0, 1, 256);
    path_config(3, 1'b0, 2, 256);
    topup[1] = 1'b1;
    topup[2] = 1'b1;
    topup[3] = 1'b1;
    refill_cells[1] = 4;
    refill_bytes[1] = 100;
    refill_cells[2] = 3;
    refill_bytes[2] = 90;
    refill_cells[3] = 9;
    refill_bytes[3] = 260;
    drain_period[1] = 3;
    drain_period[2] = 0;
    egr_ready[1] = 1'b1;
    egr_ready[2] = 1'b1;
    step(2000);
    clear_counts();
    step(3000);
    $display("  port 1: path 1 %0d packets (%0d bytes), path 2 %0d packets (%0d bytes); port 2 %0d cells",
             packets_sent[1], bytes_granted[1], packets_sent[2], bytes_granted[2], port_grants[2]);
    expect_true(packets_sent[1] > 80 && packets_sent[2] > 80, "paths sharing port 1 not both served");
    // Equal quanta share bytes, and the packets differ in size
    expect_true(bytes_granted[1] * 10 <= bytes_granted[2] * 11 && bytes_granted[2] * 10 <= bytes_granted[1] * 11,
                "equal quanta not served alike");
    expect_true(port_grants[2] == 0, "port 2 got cells beyond its FIFO depth with nothing drained");
    expect_true(outstanding[2] == PORT_FIFO_DEPTH, "port 2 FIFO not filled to its depth");
  endtask

  // Bulk paths share a port in the ratio of their quanta
  task automatic test_deficit();
    real ratio;
    $display("deficit round robin");
    restart();
    path_config(3, 1'b0, 2, 1024);
    path_config(4, 1'b0, 2, 512);
    topup[3] = 1'b1;
    topup[4] = 1'b1;
    refill_cells[3] = 4;
    refill_bytes[3] = 128;
    refill_cells[4] = 4;
    refill_bytes[4] = 128;
    drain_period[2] = 8;
    egr_ready[2] = 1'b1;
    step(1000);
    clear_counts();
    step(8192);
    ratio = real'(bytes_granted[3]) / real'(bytes_granted[4]);
    $display("  bytes: path 3 %0d, path 4 %0d, ratio %0.2f", bytes_granted[3], bytes_granted[4], ratio);
    expect_true(ratio > 1.8 && ratio < 2.2, "quantum ratio 2 not kept");
  endtask

  // An isochronous path keeps its slot rate behind long bulk packets
  task automatic test_debt();
    int slots;
    $display("slot debts behind bulk packets");
    restart();
    path_config(5, 1'b1, 3, 0);
    path_config(6, 1'b0, 3, 512);
    for (int s = 0; s < SLOTS; s += 16) slot_config(s, 5);
    topup[5] = 1'b1;
    topup[6] = 1'b1;
    refill_cells[5] = 1;
    refill_bytes[5] = 36;
    refill_cells[6] = 8;
    refill_bytes[6] = 256;
    drain_period[3] = 11;
    egr_ready[3] = 1'b1;
    step(1024);
    clear_counts();
    step(64 * 64);
    slots = 4 * 64;
    $display("  isochronous cells %0d for %0d slots, bulk packets %0d", cells_granted[5], slots, packets_sent[6]);
    expect_true(cells_granted[5] >= slots - slots / 20, "isochronous path lost slots behind bulk packets");
    // The window may open with the debt of one bulk packet in hand
    expect_true(cells_granted[5] <= slots + 8, "isochronous path beyond its slot rate");
    expect_true(packets_sent[6] > 0, "bulk path starved");
  endtask

  // A started isochronous packet runs at tx FIFO pace, ahead of bulk cells,
  // and its extra cells are charged against later slots
  task automatic test_continuation();
    $display("isochronous continuation");
    restart();
    path_config(7, 1'b1, 4, 0);
    path_config(8, 1'b0, 4, 512);
    slot_config(5, 7);
    for (int p = 9; p < PATHS; p++) begin
      path_config(p, 1'b0, 5 + (p % 3), 2048);
      topup[p] = 1'b1;
      refill_cells[p] = 2;
      refill_bytes[p] = 64;
    end
    topup[7] = 1'b1;
    topup[8] = 1'b1;
    refill_cells[7] = 9;
    refill_bytes[7] = 260;
    refill_cells[8] = 8;
    refill_bytes[8] = 256;
    // Nine cells five cycles apart, with tx space to spare
    span_limit[7] = 40;
    drain_period[4] = 4;
    drain_period[5] = 1;
    drain_period[6] = 1;
    drain_period[7] = 1;
    egr_ready = 8'hF0;
    step(1024);
    clear_counts();
    step(64 * 64);
    $display("  isochronous cells %0d for 64 slots, longest packet %0d cycles; bulk on its port %0d cells, other ports %0d cells",
             cells_granted[7], longest_span[7], cells_granted[8], port_grants[5] + port_grants[6] + port_grants[7]);
    expect_true(cells_granted[7] >= 64 - 9 && cells_granted[7] <= 64 + 9, "isochronous packets not charged to later slots");
    expect_true(packets_sent[8] > 0, "bulk path on the isochronous port starved");
  endtask

  // A port reset drops its paths' packets, clears their credits and reloads tx space
  task automatic test_port_reset();
    int fill;
    int sent_after;
    $display("port reset");
    restart();
    path_config(9, 1'b0, 5, 1024);
    path_config(10, 1'b0, 5, 1024);
    egr_ready[5] = 1'b1;
    step(2);

    // Path 10 leaves room for four cells, so path 9 stops mid-packet
    fill = PORT_FIFO_DEPTH - 4;
    give_credit(5, 10, fill);
    for (int left = fill; left > 0; left -= 9) begin
      push(10, left < 9 ? left : 9, 100);
    end
    step(150);
    give_credit(5, 9, 20);
    push(9, 9, 260);
    step(60);
    expect_true(cells_granted[10] == fill && cells_granted[9] == 4, "FIFO depth not reached mid-packet");
    expect_true(mid[9], "path 9 not left mid-packet");
    push(9, 2, 40);
    push(9, 3, 70);
    push(10, 1, 10);
    clear_counts();

    egr_ready[5] = 1'b0;
    step(3);
    give_credit(5, 10, 50);
    step(60);
    $display("  dropped cells: path 9 %0d, path 10 %0d; drop pulses %0d and %0d", drop_cells[9], drop_cells[10], drop_pulses[9], drop_pulses[10]);
    expect_true(drop_cells[9] == 5 + 2 + 3 && drop_cells[10] == 1, "queued packets not dropped whole");
    expect_true(drop_pulses[9] == 3 && drop_pulses[10] == 1, "drops not counted per packet");
    expect_true(sent_pulses[9] == 0 && sent_pulses[10] == 0, "a dropped packet counted as sent");

    egr_ready[5] = 1'b1;
    step(4);
    push(10, 2, 50);
    step(30);
    expect_true(cells_granted[10] == 0, "credits returned during the reset were kept");
    give_credit(5, 10, 2);
    step(20);
    expect_true(cells_granted[10] == 2, "path 10 not granted after fresh credits");
    give_credit(5, 9, 40);
    for (int k = 0; k < 30; k++) push(9, 1, 20);
    step(300);
    sent_after = port_grants[5];
    $display("  cells sent to port 5 after the reset with nothing drained: %0d", sent_after);
    expect_true(sent_after == PORT_FIFO_DEPTH, "tx space not reloaded to the FIFO depth");
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    test_credits();
    test_core_reset_credits();
    test_moved_credits();
    test_locks();
    test_deficit();
    test_debt();
    test_continuation();
    test_port_reset();
    if (errors != 0) begin
      $fatal(1, "sched smoke test FAILED with %0d errors", errors);
    end
    $display("sched smoke test PASSED");
    $finish;
  end

endmodule
