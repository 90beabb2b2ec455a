// Link credit balances on port_clk and their return to the top on crd_.
// Per path the port side keeps the balance (credits granted less cells sent)
// and the part not yet reported. Reports of up to 255 credits cross to
// core_clk through a four-phase request and acknowledge, and leave on crd_ as
// a one-cycle pulse. A core reset makes the whole balance unreported again,
// and a port reset clears both, because the partner grants afresh after it.
// After a core reset a path is reported only once its TX_HOP has been written
// here, since the top takes a disabled path's return from any port and would
// otherwise take a balance of the path's old egress port.
module credit_return (
  input  logic       port_clk,
  input  logic       port_reset,
  input  logic       port_core_reset,
  input  logic       grant_valid,
  input  logic [3:0] grant_path,
  input  logic [7:0] grant_count,
  input  logic       cell_sent,
  input  logic [3:0] cell_path,
  input  logic [tsch_pkg::PATHS-1:0] tx_hop_written,

  input  logic       core_clk,
  input  logic       core_side_reset,
  input  logic       link_ready,
  output logic       crd_valid,
  output logic [3:0] crd_path,
  output logic [7:0] crd_count
);

  localparam int PATHS = tsch_pkg::PATHS;
  localparam int CREDIT_W = tsch_pkg::CREDIT_W;

  logic [CREDIT_W-1:0] balance [PATHS];
  logic [CREDIT_W-1:0] unreported [PATHS];

  logic       request;
  logic       acknowledge;
  logic       acknowledge_port;
  logic [3:0] last_path;
  logic [3:0] report_path;
  logic [7:0] report_count;

  tsch_sync u_acknowledge_sync (
    .clk  (port_clk),
    .rst_n(!port_reset),
    .d    (acknowledge),
    .q    (acknowledge_port)
  );

  // Next path to report, round robin after the last one reported
  logic       pick_valid;
  logic [3:0] pick_path;

  always_comb begin
    pick_valid = 1'b0;
    pick_path = '0;
    for (int i = PATHS; i >= 1; i--) begin
      if (tx_hop_written[4'(last_path + 4'(i))] && unreported[4'(last_path + 4'(i))] != '0) begin
        pick_valid = 1'b1;
        pick_path = 4'(last_path + 4'(i));
      end
    end
  end

  logic start_report;
  logic finish_report;

  assign start_report = !port_reset && !port_core_reset && !request && !acknowledge_port && pick_valid;
  assign finish_report = request && acknowledge_port;

  always_ff @(posedge port_clk) begin
    if (port_reset || port_core_reset) begin
      request   <= 1'b0;
      last_path <= '0;
    end else if (finish_report) begin
      request <= 1'b0;
    end else if (start_report) begin
      request   <= 1'b1;
      last_path <= pick_path;
    end
  end

  // Report held for the core side
  // No reset here. After a reset drops the request, the core side still sees
  // it for two or three core cycles and can send the report then, so path and
  // count must hold. The next load comes after the core side has seen the
  // request fall, because a port reset outlasts the synchronizer.
  always_ff @(posedge port_clk) begin
    if (start_report) begin
      report_path  <= pick_path;
      report_count <= unreported[pick_path] > CREDIT_W'(255) ? 8'd255 : 8'(unreported[pick_path]);
    end
  end

  // Balances
  // They run on the free clock and load only on a grant, a sent cell or a
  // finished report, so that their clock gates stay shut while the link idles.
  always_ff @(posedge port_clk) begin
    for (int p = 0; p < PATHS; p++) begin
      logic [CREDIT_W-1:0] granted;
      logic [CREDIT_W-1:0] sent;
      logic [CREDIT_W-1:0] reported;
      granted = grant_valid && grant_path == 4'(p) ? CREDIT_W'(grant_count) : '0;
      sent = cell_sent && cell_path == 4'(p) ? CREDIT_W'(1) : '0;
      reported = finish_report && report_path == 4'(p) ? CREDIT_W'(report_count) : '0;
      if (port_reset) begin
        balance[p]    <= '0;
        unreported[p] <= '0;
      end else if (port_core_reset) begin
        unreported[p] <= balance[p];
      end else begin
        if (grant_valid || cell_sent) begin
          balance[p] <= balance[p] + granted - sent;
        end
        if (grant_valid || finish_report) begin
          unreported[p] <= unreported[p] + granted - reported;
        end
      end
    end
  end

  // Core side
  logic request_core;

  tsch_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(!core_side_reset),
    .d    (request),
    .q    (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      acknowledge <= 1'b0;
      crd_valid   <= 1'b0;
      crd_path    <= '0;
      crd_count   <= '0;
    end else begin
      crd_valid <= 1'b0;
      if (request_core && !acknowledge && link_ready) begin
        acknowledge <= 1'b1;
        crd_valid   <= 1'b1;
        crd_path    <= report_path;
        crd_count   <= report_count;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Synchronizer to crd_
  report_one_cycle: assert property (@(posedge core_clk) disable iff (core_side_reset)
    request_core && !acknowledge && link_ready |=> crd_valid);

endmodule
