// Header check code, CRC-8 with polynomial 0x07 and initial value 0, bit 23 first
module header_crc (
  input  logic [23:0] header,
  output logic [7:0]  crc
);

  always_comb begin
    logic [7:0] state;
    logic       feedback;
    state = '0;
    for (int i = 23; i >= 0; i--) begin
      feedback = state[7] ^ header[i];
      state = {state[6:0], 1'b0};
      if (feedback) begin
        state = state ^ 8'h07;
      end
    end
    crc = state;
  end

endmodule
