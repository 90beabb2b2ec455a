// A top with one hardened level. The level's parasitics are given and the
// top's are not, so a flat run must refuse to pass.
module flat_timing_bad_level (clk, d, q);
 input clk;
 input d;
 output q;
 wire d_buffered;

 BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(d_buffered), .QN(q));
endmodule

module flat_timing_bad (clk, d, q);
 input clk;
 input d;
 output q;
 wire d_top;

 BUFx2_ASAP7_75t_R top_buffer (.A(d), .Y(d_top));
 flat_timing_bad_level u_level (.clk(clk), .d(d_top), .q(q));
endmodule
