// The second flop's SE comes through an AND gate with a data input, so scan_en alone does not hold it high in
// shift: the check fails
module scan_enable_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire se_buf;
  wire se_gated;
  wire q0;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_en), .Y(se_buf));
  AND2x2_ASAP7_75t_R u_and (.A(se_buf), .B(d), .Y(se_gated));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .SE(se_buf), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(d), .SE(se_gated), .SI(q0), .QN(q));
endmodule
