Agent reset ordering and write records, applied by make after eco/snoop_path.patch to a copy of rtl/

An agent's port drops its valids and readies at the agent edge at which its reset register rises, and the link side
of the agent enters reset one link cycle later, so the agent can hand over nothing once any logic behind its pins is
in reset, and the block answers an open snoop itself only after the agent's last chance to answer it has passed.
The link-side synchroniser of each agent reset goes, since the link side now follows the port's own reset register.
A D2H request that reuses the CQID of an open write pull waits in the port's request staging until the pull's line
has left the staging for the line buffer, so that every open pull keeps its own record.

diff -ru a/rtl/dcoh.sv b/rtl/dcoh.sv
--- a/rtl/dcoh.sv	2026-12-26 11:47:24.010528889 +0000
+++ b/rtl/dcoh.sv	2026-12-26 11:48:07.225603048 +0000
@@ -208,6 +208,8 @@
   logic [3:0] agt_rst_link;
   logic [3:0] agt_rst_port;
   logic [3:0] agt_rst_d2h;
+  logic [3:0] agt_stop_port;
+  logic [3:0] agt_stop_d2h;
   logic en_split_d;
   logic en_buf_d;
   logic en_trk_d;
@@ -243,6 +245,7 @@
   logic [3:0] d2h_idle;
   logic [3:0] trk_live_any;
   logic [3:0] trk_orphan_any;
+  logic [127:0] trk_wrec;
   logic dbg_wake;
   logic dbg_read;
   logic dbg_done;
@@ -465,6 +468,8 @@
     .agt_rst_link(agt_rst_link),
     .agt_rst_port(agt_rst_port),
     .agt_rst_d2h(agt_rst_d2h),
+    .agt_stop_port(agt_stop_port),
+    .agt_stop_d2h(agt_stop_d2h),
     .preset_link(preset_link),
     .preset(preset)
   );
@@ -946,6 +951,8 @@
     .clk(gclk_port[0]),
     .rst(agt_rst_port[0]),
     .d2h_rst(agt_rst_d2h[0]),
+    .stop(agt_stop_port[0]),
+    .d2h_stop(agt_stop_d2h[0]),
     .link_rst(link_rst),
     .agt_h2d_req_valid(agt0_h2d_req_valid),
     .agt_h2d_req_ready(agt0_h2d_req_ready),
@@ -1025,6 +1032,8 @@
     .clk(gclk_port[1]),
     .rst(agt_rst_port[1]),
     .d2h_rst(agt_rst_d2h[1]),
+    .stop(agt_stop_port[1]),
+    .d2h_stop(agt_stop_d2h[1]),
     .link_rst(link_rst),
     .agt_h2d_req_valid(agt1_h2d_req_valid),
     .agt_h2d_req_ready(agt1_h2d_req_ready),
@@ -1104,6 +1113,8 @@
     .clk(gclk_port[2]),
     .rst(agt_rst_port[2]),
     .d2h_rst(agt_rst_d2h[2]),
+    .stop(agt_stop_port[2]),
+    .d2h_stop(agt_stop_d2h[2]),
     .link_rst(link_rst),
     .agt_h2d_req_valid(agt2_h2d_req_valid),
     .agt_h2d_req_ready(agt2_h2d_req_ready),
@@ -1183,6 +1194,8 @@
     .clk(gclk_port[3]),
     .rst(agt_rst_port[3]),
     .d2h_rst(agt_rst_d2h[3]),
+    .stop(agt_stop_port[3]),
+    .d2h_stop(agt_stop_d2h[3]),
     .link_rst(link_rst),
     .agt_h2d_req_valid(agt3_h2d_req_valid),
     .agt_h2d_req_ready(agt3_h2d_req_ready),
@@ -1271,6 +1284,7 @@
     .pd_req_opcode(pd_req_opcode[0*REQ_OP_W +: REQ_OP_W]),
     .pd_req_cqid(pd_req_cqid[0*CQID_W +: CQID_W]),
     .pd_req_address(pd_req_address[0*ADDR_W +: ADDR_W]),
+    .trk_wrec(trk_wrec[32*0 +: 32]),
     .pd_rsp_wtog(pd_rsp_wtog[0*2 +: 2]),
     .pd_rsp_rtog(pd_rsp_rtog[0*2 +: 2]),
     .pd_rsp_sel(pd_rsp_sel[0*2 +: 2]),
@@ -1311,6 +1325,7 @@
     .pd_req_opcode(pd_req_opcode[1*REQ_OP_W +: REQ_OP_W]),
     .pd_req_cqid(pd_req_cqid[1*CQID_W +: CQID_W]),
     .pd_req_address(pd_req_address[1*ADDR_W +: ADDR_W]),
+    .trk_wrec(trk_wrec[32*1 +: 32]),
     .pd_rsp_wtog(pd_rsp_wtog[1*2 +: 2]),
     .pd_rsp_rtog(pd_rsp_rtog[1*2 +: 2]),
     .pd_rsp_sel(pd_rsp_sel[1*2 +: 2]),
@@ -1351,6 +1366,7 @@
     .pd_req_opcode(pd_req_opcode[2*REQ_OP_W +: REQ_OP_W]),
     .pd_req_cqid(pd_req_cqid[2*CQID_W +: CQID_W]),
     .pd_req_address(pd_req_address[2*ADDR_W +: ADDR_W]),
+    .trk_wrec(trk_wrec[32*2 +: 32]),
     .pd_rsp_wtog(pd_rsp_wtog[2*2 +: 2]),
     .pd_rsp_rtog(pd_rsp_rtog[2*2 +: 2]),
     .pd_rsp_sel(pd_rsp_sel[2*2 +: 2]),
@@ -1391,6 +1407,7 @@
     .pd_req_opcode(pd_req_opcode[3*REQ_OP_W +: REQ_OP_W]),
     .pd_req_cqid(pd_req_cqid[3*CQID_W +: CQID_W]),
     .pd_req_address(pd_req_address[3*ADDR_W +: ADDR_W]),
+    .trk_wrec(trk_wrec[32*3 +: 32]),
     .pd_rsp_wtog(pd_rsp_wtog[3*2 +: 2]),
     .pd_rsp_rtog(pd_rsp_rtog[3*2 +: 2]),
     .pd_rsp_sel(pd_rsp_sel[3*2 +: 2]),
@@ -1564,6 +1581,7 @@
     .trk_poison_ack(trk_poison_ack),
     .trk_live_any(trk_live_any),
     .trk_orphan_any(trk_orphan_any),
+    .trk_wrec(trk_wrec),
     .evt_no_entry_req(evt_no_entry_req),
     .trk_err_valid(trk_err_valid),
     .trk_err_cache_id(trk_err_cache_id),
diff -ru a/rtl/dcoh_agent_port.sv b/rtl/dcoh_agent_port.sv
--- a/rtl/dcoh_agent_port.sv	2026-12-26 11:47:24.004278499 +0000
+++ b/rtl/dcoh_agent_port.sv	2026-12-26 11:47:56.045307273 +0000
@@ -11,6 +11,9 @@
   input logic rst,
   // agt_rst_d2h[N], for the D2H half, held until the agent's link side is out of reset
   input logic d2h_rst,
+  // agt_stop_port[N] and agt_stop_d2h[N], the next values of the two resets
+  input logic stop,
+  input logic d2h_stop,
   input logic link_rst,
   output logic agt_h2d_req_valid,
   input logic agt_h2d_req_ready,
@@ -87,6 +90,7 @@
   dcoh_port_h2d u_h2d (
     .clk(clk),
     .rst(rst),
+    .rst_next(stop),
     .link_rst(link_rst),
     .agt_h2d_req_valid(agt_h2d_req_valid),
     .agt_h2d_req_ready(agt_h2d_req_ready),
@@ -130,6 +134,7 @@
   ) u_d2h (
     .clk(clk),
     .rst(d2h_rst),
+    .rst_next(d2h_stop),
     .link_rst(link_rst),
     .agt_d2h_req_valid(agt_d2h_req_valid),
     .agt_d2h_req_ready(agt_d2h_req_ready),
diff -ru a/rtl/dcoh_d2h_queue.sv b/rtl/dcoh_d2h_queue.sv
--- a/rtl/dcoh_d2h_queue.sv	2026-12-26 11:47:24.004468594 +0000
+++ b/rtl/dcoh_d2h_queue.sv	2026-12-26 13:04:29.822673583 +0000
@@ -18,6 +18,9 @@
   input logic [CQID_W-1:0] pd_req_cqid,
   input logic [ADDR_W-1:0] pd_req_address,
 
+  // Tracker write records of this agent, by CQID
+  input logic [31:0] trk_wrec,
+
   // Port response staging
   input logic [1:0] pd_rsp_wtog,
   output logic [1:0] pd_rsp_rtog,
@@ -61,6 +64,7 @@
 
   logic [1:0] req_visible;
   logic req_stage_any;
+  logic req_write;
   logic req_push;
   logic [1:0] req_rtog_q;
   logic [1:0] req_sel_q;
@@ -91,10 +95,13 @@
 
   assign down = agt_rst_link | pd_rst;
 
-  // Drain the request staging while there is room
+  // Drain the request staging while there is room. A request that reuses the CQID of an open write pull waits in
+  // the staging until the pull's line has left it for the buffer, so that the pull's record stays until then. The
+  // free entry is written regardless, which keeps the record look-up off the storage enables.
   assign req_visible = pd_req_wtog ^ req_rtog_q;
   assign req_stage_any = |(req_visible & req_sel_q);
-  assign req_push = !down && req_stage_any && (req_count_q != 2'd2);
+  assign req_write = !down && req_stage_any && (req_count_q != 2'd2);
+  assign req_push = req_write && !trk_wrec[pd_req_cqid];
 
   always_ff @(posedge clk) begin
     if (rst || down) begin
@@ -117,7 +124,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (req_push) begin
+    if (req_write) begin
       req_opcode_q[req_wr_q] <= pd_req_opcode;
       req_cqid_q[req_wr_q] <= pd_req_cqid;
       req_address_q[req_wr_q] <= pd_req_address;
diff -ru a/rtl/dcoh_port_d2h.sv b/rtl/dcoh_port_d2h.sv
--- a/rtl/dcoh_port_d2h.sv	2026-12-26 11:47:24.004680695 +0000
+++ b/rtl/dcoh_port_d2h.sv	2026-12-26 11:47:56.044718827 +0000
@@ -7,6 +7,8 @@
 ) (
   input logic clk,
   input logic rst,
+  // Next value of rst, which drops the readies at the edge at which rst rises
+  input logic rst_next,
   // Link reset alone, which is all that clears the response staging
   input logic link_rst,
 
@@ -154,17 +156,23 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      req_ready_q <= 1'b0;
       req_wr_q <= 1'b0;
       req_wtog_q <= 2'b00;
     end else begin
-      req_ready_q <= awake_d & req_space & !trk_orphan_any;
       req_wr_q <= req_wr_d;
       req_wtog_q <= req_wtog_d;
     end
   end
 
   always_ff @(posedge clk) begin
+    if (rst | rst_next) begin
+      req_ready_q <= 1'b0;
+    end else begin
+      req_ready_q <= awake_d & req_space & !trk_orphan_any;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (req_take) begin
       req_opcode_q[req_wr_q] <= agt_d2h_req_opcode;
       req_cqid_q[req_wr_q] <= agt_d2h_req_cqid;
@@ -199,7 +207,7 @@
   assign rsp_space = rsp_wtog_d[rsp_wr_d] == pd_rsp_rtog[rsp_wr_d];
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       rsp_ready_q <= 1'b0;
     end else begin
       rsp_ready_q <= awake_d & rsp_space;
@@ -255,16 +263,22 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      dat_ready_q <= 1'b0;
       dat_wr_q <= 2'd0;
       dat_wtog_q <= '0;
     end else begin
-      dat_ready_q <= awake_d & dat_space;
       dat_wr_q <= dat_wr_d;
       dat_wtog_q <= dat_wtog_d;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst | rst_next) begin
+      dat_ready_q <= 1'b0;
+    end else begin
+      dat_ready_q <= awake_d & dat_space;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (dat_take) begin
       dat_data_q[dat_wr_q] <= agt_d2h_dat_data;
diff -ru a/rtl/dcoh_port_h2d.sv b/rtl/dcoh_port_h2d.sv
--- a/rtl/dcoh_port_h2d.sv	2026-12-26 11:47:24.004708204 +0000
+++ b/rtl/dcoh_port_h2d.sv	2026-12-26 11:47:56.045061391 +0000
@@ -7,6 +7,8 @@
   input logic clk,
   // agt_rst_port[N]
   input logic rst,
+  // Next value of rst, which drops the valids at the edge at which rst rises
+  input logic rst_next,
   // Link reset, a clk_link register taken across one link period. It alone clears the transfer counts.
   input logic link_rst,
 
@@ -96,7 +98,7 @@
 
   // Snoop channel
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       req_valid_q <= 1'b0;
       req_skid_valid_q <= 1'b0;
     end else if (req_free) begin
@@ -125,7 +127,7 @@
 
   // Response channel
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       rsp_valid_q <= 1'b0;
       rsp_skid_valid_q <= 1'b0;
     end else if (rsp_free) begin
@@ -160,7 +162,7 @@
                        | ({BEAT_W{ph_dat_load[1] & !dat_skid_valid_q}} & ph_dat_beat1);
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       dat_valid_q <= 1'b0;
       dat_skid_valid_q <= 1'b0;
     end else if (dat_free) begin
diff -ru a/rtl/dcoh_reset.sv b/rtl/dcoh_reset.sv
--- a/rtl/dcoh_reset.sv	2026-12-26 11:47:24.004770191 +0000
+++ b/rtl/dcoh_reset.sv	2026-12-26 11:47:48.301361051 +0000
@@ -15,6 +15,8 @@
   output logic [3:0] agt_rst_link,
   output logic [3:0] agt_rst_port,
   output logic [3:0] agt_rst_d2h,
+  output logic [3:0] agt_stop_port,
+  output logic [3:0] agt_stop_d2h,
   output logic preset_link,
   output logic preset
 );
@@ -27,10 +29,11 @@
   logic link_prev_q;
   logic [4:0] tail_q;
   logic link_rst_q;
-  logic [3:0] agt_link_sync_n;
   logic [3:0] agt_rst_link_q;
   logic [3:0] agt_rst_port_q;
   logic [3:0] agt_rst_d2h_q;
+  logic [3:0] agt_rst_port_d;
+  logic [3:0] agt_rst_d2h_d;
   logic preset_sync_n;
   logic preset_link_sync_n;
 
@@ -61,18 +64,14 @@
     link_rst_q <= link_early | (tail_q != 5'd0);
   end
 
-  // Synchronise each agent reset in clk_link and in the agent's own domain
+  // Synchronise each agent reset in the agent's own domain. The port's valids and readies fall at the edge at which
+  // its reset register rises, and the link side follows one link cycle later, so nothing is transferred at the
+  // agent pins while any logic behind them is in reset.
   for (genvar agent = 0; agent < 4; agent++) begin : gen_agent
     logic port_sync_n;
     logic port_rst_q;
     logic d2h_rst_q;
 
-    dcoh_sync u_link_sync (
-      .clk(clk_link),
-      .d(rst_agt_n[agent]),
-      .q(agt_link_sync_n[agent])
-    );
-
     if (agent < 2) begin : gen_div2
       dcoh_sync u_port_sync (
         .clk(clk_div2),
@@ -80,14 +79,9 @@
         .q(port_sync_n)
       );
 
-      // Hold the port in reset with the link reset, taken across one link period
       always_ff @(posedge clk_div2) begin
-        port_rst_q <= link_early | ~port_sync_n;
-      end
-
-      // Hold the D2H half until the agent's link side is out too, so that it accepts nothing before
-      always_ff @(posedge clk_div2) begin
-        d2h_rst_q <= link_early | ~port_sync_n | agt_rst_link_q[agent];
+        port_rst_q <= agt_rst_port_d[agent];
+        d2h_rst_q <= agt_rst_d2h_d[agent];
       end
     end else begin : gen_div4
       dcoh_sync u_port_sync (
@@ -96,23 +90,24 @@
         .q(port_sync_n)
       );
 
-      // Hold the port in reset with the link reset, taken across one link period
       always_ff @(posedge clk_div4) begin
-        port_rst_q <= link_early | ~port_sync_n;
-      end
-
-      // Hold the D2H half until the agent's link side is out too, so that it accepts nothing before
-      always_ff @(posedge clk_div4) begin
-        d2h_rst_q <= link_early | ~port_sync_n | agt_rst_link_q[agent];
+        port_rst_q <= agt_rst_port_d[agent];
+        d2h_rst_q <= agt_rst_d2h_d[agent];
       end
     end
 
+    // Hold the port in reset with the link reset, taken across one link period
+    assign agt_rst_port_d[agent] = link_early | ~port_sync_n;
+
+    // Hold the D2H half until the agent's link side is out too, so that it accepts nothing before
+    assign agt_rst_d2h_d[agent] = agt_rst_port_d[agent] | agt_rst_link_q[agent];
+
     assign agt_rst_port_q[agent] = port_rst_q;
     assign agt_rst_d2h_q[agent] = d2h_rst_q;
 
-    // Keep the link side of the agent in reset until its port is out
+    // Put the link side of the agent in reset behind its port, and keep it there until the port is out
     always_ff @(posedge clk_link) begin
-      agt_rst_link_q[agent] <= ~agt_link_sync_n[agent] | link_rst_q | agt_rst_port_q[agent];
+      agt_rst_link_q[agent] <= link_rst_q | agt_rst_port_q[agent];
     end
   end
 
@@ -136,6 +131,8 @@
   assign agt_rst_link = agt_rst_link_q & {4{~scan_mode}};
   assign agt_rst_port = agt_rst_port_q & {4{~scan_mode}};
   assign agt_rst_d2h = agt_rst_d2h_q & {4{~scan_mode}};
+  assign agt_stop_port = agt_rst_port_d & {4{~scan_mode}};
+  assign agt_stop_d2h = agt_rst_d2h_d & {4{~scan_mode}};
   assign preset_link = ~preset_link_sync_n & ~scan_mode;
   assign preset = ~preset_sync_n & ~scan_mode;
 
diff -ru a/rtl/dcoh_tracker.sv b/rtl/dcoh_tracker.sv
--- a/rtl/dcoh_tracker.sv	2026-12-26 11:47:24.004911051 +0000
+++ b/rtl/dcoh_tracker.sv	2026-12-26 11:48:07.226010463 +0000
@@ -42,6 +42,8 @@
 
   output logic [3:0] trk_live_any,
   output logic [3:0] trk_orphan_any,
+  // Open write records, one per entry {agent, CQID}
+  output logic [127:0] trk_wrec,
 
   // A request whose CQID was still live
   output logic evt_no_entry_req,
@@ -312,6 +314,8 @@
     end
   end
 
+  assign trk_wrec = wrec_q;
+
   assign trk_poison_valid = offer_valid_q;
   assign trk_poison_agent = offer_index_q[6:5];
   assign trk_poison_uqid = offer_uqid_q;
