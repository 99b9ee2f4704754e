// The second flop's SE is the inverse of scan_en, so it loads D in shift: the check fails
module scan_enable_case (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire se_bar;
  wire q0;
  INVx1_ASAP7_75t_R u_inv (.A(scan_en), .Y(se_bar));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(d), .SE(se_bar), .SI(q0), .QN(q));
endmodule
