// Routed netlist with one scan flop r_all that loads the AND of 20 inputs, a term that random values
// almost never set
module eco_wide (clk, a, scan_en, scan_in, scan_out, out0);
  input clk;
  input [19:0] a;
  input scan_en;
  input scan_in;
  output scan_out;
  output out0;
  wire [4:0] part;
  wire all_set;
  wire qn_all;
  AND4x1_ASAP7_75t_R u_and_0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(part[0]));
  AND4x1_ASAP7_75t_R u_and_1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(part[1]));
  AND4x1_ASAP7_75t_R u_and_2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(part[2]));
  AND4x1_ASAP7_75t_R u_and_3 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(part[3]));
  AND4x1_ASAP7_75t_R u_and_4 (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .Y(part[4]));
  AND5x1_ASAP7_75t_R u_and_all (.A(part[0]), .B(part[1]), .C(part[2]), .D(part[3]), .E(part[4]), .Y(all_set));
  SDFHx1_ASAP7_75t_R \r_all$_DFF_P_  (.CLK(clk), .D(all_set), .SE(scan_en), .SI(scan_in), .QN(qn_all));
  INVx1_ASAP7_75t_R u_out (.A(qn_all), .Y(out0));
  BUFx2_ASAP7_75t_R u_scan_out (.A(qn_all), .Y(scan_out));
endmodule
