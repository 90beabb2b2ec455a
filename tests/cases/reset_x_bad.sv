// out_valid follows a register that no reset clears, so it stays unknown
// until in_valid is first driven, which never happens here.
module reset_x_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic out_valid,
  output logic out_ready
);

  logic held;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  assign out_valid = held;

endmodule
