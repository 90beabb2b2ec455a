// Two chains of three flops on clk. The second flop of chain 1 has its scan
// enable tied low, so it captures D and the pattern never reaches scan_out[1].
module scan_shift_bad (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire clk_buffered;
 wire a0, a1, a2, a2_inverted, b0, b1;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));

 SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk_buffered), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clk_buffered), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L chain0_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
 INVx1_ASAP7_75t_R chain0_out (.A(a2), .Y(a2_inverted));
 assign scan_out[0] = a2_inverted;

 SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk_buffered), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk_buffered), .D(d), .SE(1'b0), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_SL chain1_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(b1), .QN(scan_out[1]));
endmodule
