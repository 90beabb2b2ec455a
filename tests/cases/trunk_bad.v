// The bank gate hangs one buffer too deep: three buffers from core_clk
module trunk_bad (core_clk, enable, d, q_bank, q_sched);
 input core_clk;
 input enable;
 input d;
 output q_bank;
 output q_sched;
 wire root, branch_west, branch_east, leaf_west, bank_clk, sched_clk;

 BUFx12f_ASAP7_75t_L clock_root (.A(core_clk), .Y(root));
 BUFx8_ASAP7_75t_L clock_west (.A(root), .Y(branch_west));
 BUFx8_ASAP7_75t_L clock_east (.A(root), .Y(branch_east));
 BUFx4_ASAP7_75t_L clock_west_leaf (.A(branch_west), .Y(leaf_west));

 ICGx1_ASAP7_75t_R \u_bank0.u_gate.u_icg  (.CLK(leaf_west), .ENA(enable), .SE(1'b0), .GCLK(bank_clk));
 ICGx1_ASAP7_75t_R \u_sched_gate.u_icg  (.CLK(branch_east), .ENA(enable), .SE(1'b0), .GCLK(sched_clk));

 DFFHQNx1_ASAP7_75t_R bank_flop (.CLK(bank_clk), .D(d), .QN(q_bank));
 DFFHQNx1_ASAP7_75t_R sched_flop (.CLK(sched_clk), .D(d), .QN(q_sched));
endmodule
