// Two scan flops whose SE pins hang on scan_en through a buffer and two inverters: the check passes
module scan_enable_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire se_buf;
  wire se_bar;
  wire se_two;
  wire q0;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_en), .Y(se_buf));
  INVx1_ASAP7_75t_R u_inv0 (.A(se_buf), .Y(se_bar));
  INVx1_ASAP7_75t_R u_inv1 (.A(se_bar), .Y(se_two));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .SE(se_buf), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(d), .SE(se_two), .SI(q0), .QN(q));
endmodule
