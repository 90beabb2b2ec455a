// Three of five cells are SLVT, far above the 28% limit
module slvt_share_bad (a, b, y);
 input a;
 input b;
 output y;
 wire n1, n2, n3, n4;

 INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL second (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_R third (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L fourth (.A(n3), .Y(n4));
 BUFx4_ASAP7_75t_SL fifth (.A(n4), .Y(y));
endmodule
