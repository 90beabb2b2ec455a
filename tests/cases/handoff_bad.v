// A one-flop level with complete views; only its SDC is wrong
module handoff_bad (clk, d, q);
 input clk;
 input d;
 output q;
 wire d_buffered;
 wire q_inverted;

 BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(d_buffered), .QN(q_inverted));
 INVx2_ASAP7_75t_R output_inverter (.A(q_inverted), .Y(q));
endmodule
