`timescale 1ns/1ps

// Register ring host: one frame on the ring at a time
module tsch_ring_host (
  input  logic       clk,
  output logic       rst_n,
  output logic [7:0] in_data,
  output logic       in_valid,
  input  logic [7:0] out_data,
  input  logic       out_valid
);

  import tsch_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 600;

  logic [7:0] send_bytes[$];
  logic [7:0] frame_bytes[$];
  logic [63:0] returned[$];
  bit busy;
  bit cut_allowed;
  bit reset_request;
  longint cycle;
  longint frames;
  realtime frame_time;

  initial begin
    rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    busy = 1'b0;
    cut_allowed = 1'b1;
    reset_request = 1'b1;
    cycle = 0;
    frames = 0;
  end

  // Frame bytes out, returned frames in
  always @(posedge clk) begin
    cycle++;
    rst_n <= !reset_request;
    in_valid <= 1'b0;
    in_data <= '0;
    if (send_bytes.size() > 0) begin
      if (send_bytes.size() == 8) begin
        frame_time = $realtime;
      end
      in_valid <= 1'b1;
      in_data <= send_bytes.pop_front();
    end
    if (out_valid === 1'b1) begin
      frame_bytes.push_back(out_data);
      if (frame_bytes.size() == 8) begin
        returned.push_back({frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3],
                            frame_bytes[4], frame_bytes[5], frame_bytes[6], frame_bytes[7]});
        frame_bytes.delete();
      end
    end else begin
      if (frame_bytes.size() > 0 && !cut_allowed) begin
        fail($sformatf("ring: a frame of %0d bytes came out", frame_bytes.size()));
      end
      frame_bytes.delete();
      if (outputs_checked && !cut_allowed && $isunknown(out_valid)) begin
        fail("ring: ring_out_valid is unknown");
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset of the ring alone. An access with release_lead N releases it and
  // drives the frame's first byte N edges after the edge that raises the pin.
  task automatic assert_reset();
    @(negedge clk);
    reset_request = 1'b1;
  endtask

  task automatic release_reset();
    @(negedge clk);
    reset_request = 1'b0;
  endtask

  // One frame: sends it, waits for its return and checks the echoed bytes
  task automatic access(input bit write, input int node, input int address,
                        input logic [31:0] write_data, output logic [31:0] read_data,
                        output bit done, output bit error, output bit lost,
                        input int release_lead = -1);
    logic [63:0] frame;
    logic [63:0] answer;
    int waited;
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
    frame = {7'b0, write, 8'(node), 16'(address), write_data};
    returned.delete();
    @(negedge clk);
    if (release_lead >= 0) begin
      reset_request = 1'b0;
      repeat (release_lead) @(negedge clk);
    end
    for (int b = 0; b < 8; b++) begin
      send_bytes.push_back(frame[63 - 8*b -: 8]);
    end
    while (send_bytes.size() > 0) begin
      @(posedge clk);
    end
    frames++;

    waited = 0;
    while (returned.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    read_data = '0;
    done = 1'b0;
    error = 1'b0;
    lost = returned.size() == 0;
    if (!lost) begin
      answer = returned.pop_front();
      done = answer[63];
      error = answer[62];
      read_data = answer[31:0];
      if (answer[56] !== write || answer[55:48] !== 8'h00 || answer[47:32] !== 16'(address)) begin
        fail($sformatf("ring: frame %016h came back as %016h", frame, answer));
      end
      if (write && answer[31:0] !== write_data) begin
        fail($sformatf("ring: write frame %016h came back with data %08h", frame, answer[31:0]));
      end
      if (returned.size() > 0) begin
        fail("ring: more than one frame came back");
      end
    end
    busy = 1'b0;
  endtask

endmodule
