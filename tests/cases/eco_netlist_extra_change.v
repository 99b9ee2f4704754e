// The leaf gate has moved onto scan_en, and the second flop's D has moved as well: compared with
// scan_enable_leaf_on_mode.v the change check fails
module scan_enable_case (clk, scan_en, scan_mode, scan_in, d, load, q);
  input clk;
  input scan_en;
  input scan_mode;
  input scan_in;
  input d;
  input load;
  output q;
  wire se_buf;
  wire se_bar;
  wire se_two;
  wire mode_buf;
  wire branch_clk;
  wire leaf_clk;
  wire q0;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_en), .Y(se_buf));
  INVx1_ASAP7_75t_R u_inv0 (.A(se_buf), .Y(se_bar));
  INVx1_ASAP7_75t_R u_inv1 (.A(se_bar), .Y(se_two));
  BUFx2_ASAP7_75t_R u_mode_buf (.A(scan_mode), .Y(mode_buf));
  ICGx1_ASAP7_75t_R \u_clkgen.u_gate_trk.u_cell  (.ENA(load), .GCLK(branch_clk), .SE(mode_buf), .CLK(clk));
  ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(d), .GCLK(leaf_clk), .SE(se_two), .CLK(branch_clk));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(leaf_clk), .D(d), .SE(se_buf), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(leaf_clk), .D(load), .SE(se_two), .SI(q0), .QN(q));
endmodule
