// Register ring node shared by the top and the partitions.
// The ring side stores each eight-byte frame, passes on frames for other
// nodes with the node byte decremented, and hands a frame for this node to
// the core side through a four-phase request and acknowledge. The core side
// performs one register access and holds the response until the request
// drops. Without an acknowledge in 64 ring cycles the frame leaves with its
// error bit set and done clear. The core side may run on a gated clock: wake,
// on the free-running wake_clk, asks for that clock from a frame's first byte
// until its access has ended.
module ring_frame_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  input  logic        wake_clk,
  output logic        wake
);

  typedef enum logic [1:0] {
    RING_RECEIVE,
    RING_DECIDE,
    RING_HANDLE,
    RING_SEND
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_SAMPLE,
    CORE_HOLD
  } core_state_t;

  localparam int COMMAND = 0;
  localparam int NODE = 1;
  localparam int WRITE_BIT = 0;
  localparam int ERROR_BIT = 6;
  localparam int DONE_BIT = 7;

  ring_state_t ring_state;
  logic [7:0]  frame [8];
  logic [2:0]  byte_count;
  logic [5:0]  timer;
  logic        discard;
  logic        request;
  logic        acknowledge_ring;

  core_state_t core_state;
  logic        acknowledge;
  logic        request_core;
  logic [31:0] response_data;
  logic        response_error;

  logic        frame_write;
  logic [15:0] frame_addr;
  logic [31:0] frame_wdata;

  assign frame_write = frame[COMMAND][WRITE_BIT];
  assign frame_addr = {frame[2], frame[3]};
  assign frame_wdata = {frame[4], frame[5], frame[6], frame[7]};

  // Handshake synchronizers
  tsch_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_core)
  );

  tsch_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_ring)
  );

  // Ring side
  // A frame whose first byte arrives while the node is busy is skipped
  // whole. discard stays set until in_valid drops, so that the frame's tail
  // is never taken for the start of a new one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_RECEIVE;
      byte_count <= '0;
      timer      <= '0;
      discard    <= 1'b0;
      request    <= 1'b0;
      out_valid  <= 1'b0;
      out_data   <= '0;
    end else begin
      out_valid <= 1'b0;
      out_data  <= '0;

      case (ring_state)
        RING_RECEIVE: begin
          if (!in_valid) begin
            discard    <= 1'b0;
            byte_count <= '0;
          end else if (!discard) begin
            frame[byte_count] <= in_data;
            byte_count        <= byte_count + 3'd1;
            if (byte_count == 3'd7) begin
              ring_state <= RING_DECIDE;
            end
          end
        end

        RING_DECIDE: begin
          timer <= '0;
          if (frame[NODE] != 8'd0) begin
            frame[NODE] <= frame[NODE] - 8'd1;
            ring_state  <= RING_SEND;
          end else if (frame[COMMAND][DONE_BIT] || frame[COMMAND][ERROR_BIT]) begin
            ring_state <= RING_SEND;
          end else begin
            ring_state <= RING_HANDLE;
          end
        end

        RING_HANDLE: begin
          timer <= timer + 6'd1;
          if (request && acknowledge_ring) begin
            request                    <= 1'b0;
            frame[COMMAND][DONE_BIT]   <= 1'b1;
            frame[COMMAND][ERROR_BIT]  <= response_error;
            if (!frame_write) begin
              frame[4] <= response_data[31:24];
              frame[5] <= response_data[23:16];
              frame[6] <= response_data[15:8];
              frame[7] <= response_data[7:0];
            end
            ring_state <= RING_SEND;
          end else if (timer == 6'd63) begin
            request                   <= 1'b0;
            frame[COMMAND][ERROR_BIT] <= 1'b1;
            ring_state                <= RING_SEND;
          end else if (!request && !acknowledge_ring) begin
            request <= 1'b1;
          end
        end

        RING_SEND: begin
          out_valid  <= 1'b1;
          out_data   <= frame[byte_count];
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd7) begin
            ring_state <= RING_RECEIVE;
          end
        end

        default: begin
          ring_state <= RING_RECEIVE;
        end
      endcase

      if (ring_state != RING_RECEIVE && in_valid) begin
        discard <= 1'b1;
      end
    end
  end

  // Core side
  // Address, data and direction are copied from the ring side's frame only
  // once the synchronized request is seen, when they have been stable for
  // at least two core cycles.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state     <= CORE_IDLE;
      acknowledge    <= 1'b0;
      reg_valid      <= 1'b0;
      reg_write      <= 1'b0;
      reg_addr       <= '0;
      reg_wdata      <= '0;
      response_data  <= '0;
      response_error <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            reg_valid  <= 1'b1;
            reg_write  <= frame_write;
            reg_addr   <= frame_addr;
            reg_wdata  <= frame_wdata;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          core_state <= CORE_SAMPLE;
        end

        CORE_SAMPLE: begin
          response_data  <= reg_rdata;
          response_error <= reg_error;
          acknowledge    <= 1'b1;
          core_state     <= CORE_HOLD;
        end

        CORE_HOLD: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Wake
  // A frame takes eight ring cycles to arrive, so the core side, and any
  // synchronizer behind the same gate, has run for many core cycles before
  // the request reaches it. core_busy keeps the clock until the access has
  // ended and the request synchronizer is clear, also after a ring reset.
  logic ring_active;
  logic ring_active_core;
  logic core_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= in_valid || ring_state != RING_RECEIVE;
    end
  end

  tsch_sync u_active_sync (
    .clk  (wake_clk),
    .rst_n(core_rst_n),
    .d    (ring_active),
    .q    (ring_active_core)
  );

  assign core_busy = core_state != CORE_IDLE || request_core;
  assign wake = ring_active_core || core_busy;

endmodule
