`timescale 1ns/1ps

// Receive driver, transmit monitor and link partner of one port
module tsch_port_agent #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        rst_n,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic        rx_start,
  output logic        rx_end,
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_start,
  input  logic        tx_end
);

  import tsch_ref_model::*;
  import tsch_tb_pkg::*;

  tsch_packet current;
  int word_index;
  int gap;
  int since_start;
  bit reset_next;

  logic [63:0] tx_words[$];
  bit in_packet;
  int reset_edges;
  int consume_due[$];
  int consume_path[$];
  int consume_cells[$];
  int cycle;
  bit trace;

  initial begin
    int port;
    trace = $value$plusargs("trace_port=%d", port) && port == PORT;
    rst_n = 1'b0;
    rx_data = '0;
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_end = 1'b0;
    current = null;
    gap = 0;
    since_start = 0;
    in_packet = 1'b0;
    reset_edges = 0;
    cycle = 0;
  end

  // Receive driver
  // Every output changes by a nonblocking assignment at the clock edge, so
  // the block samples it at the next edge. A word counts as received only if
  // no reset is active then.
  always @(posedge clk) begin
    reset_next = !port_reset_request[PORT];
    rst_n <= reset_next;
    port_in_reset[PORT] = !reset_next;
    rx_valid <= 1'b0;
    rx_start <= 1'b0;
    rx_end <= 1'b0;
    rx_data <= {random_word(), random_word()};
    since_start++;

    if (current == null) begin
      if (gap > 0) begin
        gap--;
      end else if (grant_queue[PORT].size() > 0 && !grant_hold[PORT] && reset_next && !core_in_reset) begin
        current = grant_queue[PORT].pop_front();
      end else if (data_queue[PORT].size() > 0 && !rx_pause[PORT] && since_start >= start_spacing[PORT]) begin
        current = data_queue[PORT].pop_front();
      end
      if (current != null) begin
        word_index = 0;
        since_start = 0;
        current.in_reset = 1'b0;
        current.first_time = $realtime;
      end
    end

    if (current != null) begin
      if (word_index == 0 || !random_chance(gap_inside_percent[PORT])) begin
        rx_valid <= 1'b1;
        rx_data <= current.words[word_index];
        rx_start <= current.start_flag[word_index];
        rx_end <= current.end_flag[word_index];
        if (!reset_next || core_in_reset) begin
          current.in_reset = 1'b1;
        end
        word_index++;
        if (word_index == current.words.size()) begin
          current.last_time = $realtime;
          scoreboard.received(current);
          current = null;
          gap = gap_between_max[PORT] > 0 ? random_range(0, gap_between_max[PORT]) : 0;
        end
      end
    end
    rx_busy[PORT] = current != null;
  end

  // Transmit monitor
  always @(posedge clk) begin
    cycle++;
    if (trace) begin
      $display("%0.3f port %0d rst_n %b rx %b%b%b %016h tx %b%b%b %016h", $realtime, PORT, rst_n,
               rx_valid, rx_start, rx_end, rx_data, tx_valid, tx_start, tx_end, tx_data);
    end
    port_cycles[PORT] = cycle;

    // tx_valid low from the second edge of a port reset on
    if (outputs_checked && reset_edges >= 2 && tx_valid !== 1'b0) begin
      fail($sformatf("port %0d: tx_valid is %b during the port reset", PORT, tx_valid));
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (outputs_checked && rst_n && $isunknown({tx_valid, tx_start, tx_end})) begin
      fail($sformatf("port %0d: tx control is unknown (%b %b %b)", PORT, tx_valid, tx_start, tx_end));
    end

    // tx_start and tx_end mark words, so they need tx_valid, in reset as well
    // once the reset has reached the registers
    if (outputs_checked && (rst_n || reset_edges >= 2) && tx_valid !== 1'b1
        && (tx_start === 1'b1 || tx_end === 1'b1)) begin
      fail($sformatf("port %0d: tx_start %b tx_end %b without tx_valid", PORT, tx_start, tx_end));
    end

    // Nothing is transferred while the port is in reset
    if (tx_valid === 1'b1 && rst_n) begin
      if (tx_start === 1'b1) begin
        if (in_packet && !tx_cut_allowed[PORT]) begin
          fail($sformatf("port %0d: tx_start before the end of the packet in progress", PORT));
        end
        if (in_packet) begin
          check_cut_header();
        end
        tx_words.delete();
        in_packet = 1'b1;
      end
      if (in_packet) begin
        tx_words.push_back(tx_data);
        if (tx_end === 1'b1) begin
          in_packet = 1'b0;
          packet_done();
        end
      end else if (!tx_cut_allowed[PORT]) begin
        fail($sformatf("port %0d: tx word without a start", PORT));
      end
    end else if (in_packet) begin
      if (!tx_cut_allowed[PORT]) begin
        fail($sformatf("port %0d: idle cycle inside a transmitted packet after %0d words",
                       PORT, tx_words.size()));
      end
      check_cut_header();
      in_packet = 1'b0;
      tx_words.delete();
    end
    tx_in_packet[PORT] = in_packet;

    partner_step();
  end

  // A packet cut by a reset still began with a header of one of the port's
  // paths
  function automatic void check_cut_header();
    logic [31:0] header;
    header = tx_words[0][31:0];
    if (model.tx_path(PORT, int'(header[10:0])) < 0) begin
      fail($sformatf("port %0d: a cut packet began with HopID %0d, which no path of this port uses (header %08h)",
                     PORT, header[10:0], header));
    end else if (header[31:24] !== header_check(header[23:0])) begin
      fail($sformatf("port %0d: a cut packet began with check code %02h, expected %02h", PORT,
                     header[31:24], header_check(header[23:0])));
    end
  endfunction

  // The partner's buffer must never overflow
  function automatic void packet_done();
    int path;
    int cells;
    path = scoreboard.transmitted(PORT, tx_words, $realtime);

    // A packet that ends as the reset starts belongs to the old link
    if (path < 0 || port_reset_request[PORT]) begin
      return;
    end
    cells = packet_cells(4 + int'(tx_words[0][19:11]));
    if (credit_received[PORT][path] + cells > credit_granted[PORT][path]) begin
      fail($sformatf("port %0d path %0d: %0d cells received since the link came up, %0d granted",
                     PORT, path, credit_received[PORT][path] + cells, credit_granted[PORT][path]));
    end
    credit_received[PORT][path] += cells;
    consume_due.push_back(cycle + credit_delay[PORT]);
    consume_path.push_back(path);
    consume_cells.push_back(cells);
  endfunction

  // Consumed cells go back as grants
  function automatic void partner_step();
    if (!rst_n || port_reset_request[PORT]) begin
      consume_due.delete();
      consume_path.delete();
      consume_cells.delete();
      return;
    end
    while (consume_due.size() > 0 && consume_due[0] <= cycle) begin
      credit_pending[PORT][consume_path[0]] += consume_cells[0];
      credit_idle[PORT][consume_path[0]] = 0;
      void'(consume_due.pop_front());
      void'(consume_path.pop_front());
      void'(consume_cells.pop_front());
    end
    if (!credit_auto[PORT]) begin
      return;
    end
    for (int p = 0; p < PATHS; p++) begin
      if (credit_pending[PORT][p] > 0) begin
        credit_idle[PORT][p]++;
        if (credit_pending[PORT][p] >= credit_chunk[PORT] || credit_idle[PORT][p] > 16) begin
          queue_grant(PORT, p, credit_pending[PORT][p]);
          credit_pending[PORT][p] = 0;
          credit_idle[PORT][p] = 0;
        end
      end
    end
  endfunction

endmodule
