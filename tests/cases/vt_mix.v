// Vt mix case within the limit
module vt_case (input a, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_R u_inv_0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf_0 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand_0 (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf_1 (.A(n4), .Y(n5));
  NAND2xp5_ASAP7_75t_R u_nand_1 (.A(n4), .B(n5), .Y(n6));
  INVx1_ASAP7_75t_SL u_inv_2 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf_2 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R \u_flop_0.q_reg  (.CLK(clk), .D(n8), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  BUFx2_ASAP7_75t_R u_buf_3 (.A(n8), .Y());
endmodule
