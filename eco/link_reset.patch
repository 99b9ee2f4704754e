Link reset ordering, applied by make after eco/agent_reset.patch to a copy of rtl/

Under rst_link_n the link side enters reset only once every agent port's reset register has risen, so no agent port
takes a transfer into logic that is already in reset: each port drops its valids and readies at its first agent
edge of the reset, as before, and the link side follows at the next link edge after the last of them. Once in reset
the link side stays there while the synchronised pin is low, so a link reset asserted again in the tail extends the
reset. The link's H2D readies and D2H valids fall at the edge at which the link side enters reset, from the next
value of its reset, so a transfer at that edge is the last one at the link. The configuration's reset values, under
rst_link_n with presetn, are loaded while the link side is in reset and both synchronised resets are low, so that
what the link side still sends in the onset keeps the configuration in use and presetn alone in the tail loads
nothing.

diff -ru a/rtl/dcoh.sv b/rtl/dcoh.sv
--- a/rtl/dcoh.sv
+++ b/rtl/dcoh.sv
@@ -201,6 +201,7 @@
   logic [3:0] gclk_port;
   logic link_rst_early;
   logic link_rst;
+  logic link_stop;
   logic div_clear;
   logic preset_link;
   logic preset;
@@ -464,6 +465,7 @@
     .presetn(presetn),
     .link_rst_early(link_rst_early),
     .link_rst(link_rst),
+    .link_stop(link_stop),
     .div_clear(div_clear),
     .agt_rst_link(agt_rst_link),
     .agt_rst_port(agt_rst_port),
@@ -548,6 +550,7 @@
   dcoh_link_rx u_link_rx (
     .clk(clk_link_root),
     .link_rst(link_rst),
+    .link_stop(link_stop),
     .lnk_h2d_req_valid(lnk_h2d_req_valid),
     .lnk_h2d_req_ready(lnk_h2d_req_ready),
     .lnk_h2d_req_cache_id(lnk_h2d_req_cache_id),
@@ -1503,6 +1506,7 @@
   dcoh_link_tx u_link_tx (
     .clk(gclk_tx),
     .rst(link_rst),
+    .stop(link_stop),
     .cfg_map_id(cfg_map_id),
     .arb_req_valid(arb_req_valid),
     .arb_req_agent(arb_req_agent),
diff -ru a/rtl/dcoh_link_rx.sv b/rtl/dcoh_link_rx.sv
--- a/rtl/dcoh_link_rx.sv
+++ b/rtl/dcoh_link_rx.sv
@@ -6,6 +6,7 @@
   // clk_link_root, never gated
   input logic clk,
   input logic link_rst,
+  input logic link_stop,
 
   // Link H2D channels
   input logic lnk_h2d_req_valid,
@@ -104,11 +105,12 @@
   logic [AGENTS-1:0] armed_q;
   logic [AGENTS-1:0] slot;
 
-  // Hold ready high whenever the link side is out of reset
+  // Hold ready high whenever the link side is out of reset. The readies fall at the edge at which the link side
+  // enters reset, from its next value, so a transfer at that edge is the last.
   always_ff @(posedge clk) begin
-    req_ready_q <= !link_rst;
-    rsp_ready_q <= !link_rst;
-    dat_ready_q <= !link_rst;
+    req_ready_q <= !(link_rst | link_stop);
+    rsp_ready_q <= !(link_rst | link_stop);
+    dat_ready_q <= !(link_rst | link_stop);
   end
 
   assign lnk_h2d_req_ready = req_ready_q;
diff -ru a/rtl/dcoh_link_tx.sv b/rtl/dcoh_link_tx.sv
--- a/rtl/dcoh_link_tx.sv
+++ b/rtl/dcoh_link_tx.sv
@@ -5,6 +5,9 @@
 (
   input logic clk,
   input logic rst,
+  // The next value of rst: each valid falls at the edge at which the link side enters reset, so a transfer at that
+  // edge is the last
+  input logic stop,
 
   input logic [4*CACHE_ID_W-1:0] cfg_map_id,
 
@@ -149,10 +152,16 @@
     if (rst) begin
       req_full_q <= 2'b00;
       req_head_q <= 1'b0;
-      req_valid_q <= 1'b0;
     end else begin
       req_full_q <= req_full_d;
       req_head_q <= req_head_d;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | stop) begin
+      req_valid_q <= 1'b0;
+    end else begin
       req_valid_q <= req_full_d[req_head_d];
     end
   end
@@ -190,10 +199,16 @@
     if (rst) begin
       rsp_full_q <= 2'b00;
       rsp_head_q <= 1'b0;
-      rsp_valid_q <= 1'b0;
     end else begin
       rsp_full_q <= rsp_full_d;
       rsp_head_q <= rsp_head_d;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | stop) begin
+      rsp_valid_q <= 1'b0;
+    end else begin
       rsp_valid_q <= rsp_full_d[rsp_head_d];
     end
   end
@@ -303,10 +318,16 @@
     if (rst) begin
       dat_full_q <= 2'b00;
       dat_head_q <= 1'b0;
-      dat_valid_q <= 1'b0;
     end else begin
       dat_full_q <= dat_full_d;
       dat_head_q <= dat_head_d;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | stop) begin
+      dat_valid_q <= 1'b0;
+    end else begin
       dat_valid_q <= dat_full_d[dat_head_d];
     end
   end
diff -ru a/rtl/dcoh_regs.sv b/rtl/dcoh_regs.sv
--- a/rtl/dcoh_regs.sv
+++ b/rtl/dcoh_regs.sv
@@ -431,8 +431,10 @@
     end
   end
 
-  // Load the configuration's reset values only when both resets are asserted
-  assign load_defaults = link_rst_early & preset_link;
+  // Load the configuration's reset values only while both synchronised resets are asserted, and only once the link
+  // side is in reset, so that nothing the link side still sends or takes in a link reset's onset meets the new
+  // values, and presetn alone in the link reset's tail, after rst_link_n has risen, leaves them as they are
+  assign load_defaults = link_rst & link_rst_early & preset_link;
 
   always_ff @(posedge clk_link) begin
     if (load_defaults) begin
diff -ru a/rtl/dcoh_reset.sv b/rtl/dcoh_reset.sv
--- a/rtl/dcoh_reset.sv
+++ b/rtl/dcoh_reset.sv
@@ -11,6 +11,7 @@
   input logic presetn,
   output logic link_rst_early,
   output logic link_rst,
+  output logic link_stop,
   output logic div_clear,
   output logic [3:0] agt_rst_link,
   output logic [3:0] agt_rst_port,
@@ -29,6 +30,7 @@
   logic link_prev_q;
   logic [4:0] tail_q;
   logic link_rst_q;
+  logic link_rst_d;
   logic [3:0] agt_rst_link_q;
   logic [3:0] agt_rst_port_q;
   logic [3:0] agt_rst_d2h_q;
@@ -60,8 +62,15 @@
     end
   end
 
+  // Put the link side in reset once every agent port's reset register has risen, so that no port takes a transfer
+  // into logic that is already in reset: each port drops its valids and readies at its own first divided edge after
+  // the divider restarts, and the link's H2D readies fall with the link side. A link side that is in reset stays in
+  // it while the synchronised pin is low, so a link reset asserted again in the tail, after the ports have left
+  // reset, extends the reset instead of letting the link side out
+  assign link_rst_d = link_early ? (&agt_rst_port_q | link_rst_q) : (tail_q != 5'd0);
+
   always_ff @(posedge clk_link) begin
-    link_rst_q <= link_early | (tail_q != 5'd0);
+    link_rst_q <= link_rst_d;
   end
 
   // Synchronise each agent reset in the agent's own domain. The port's valids and readies fall at the edge at which
@@ -127,6 +136,7 @@
   // Hold every reset released in scan mode
   assign link_rst_early = link_early & ~scan_mode;
   assign link_rst = link_rst_q & ~scan_mode;
+  assign link_stop = link_rst_d & ~scan_mode;
   assign div_clear = link_early & ~link_prev_q & ~scan_mode;
   assign agt_rst_link = agt_rst_link_q & {4{~scan_mode}};
   assign agt_rst_port = agt_rst_port_q & {4{~scan_mode}};
