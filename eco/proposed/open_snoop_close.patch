Open-snoop entry closed as the answer leaves the staging, proposed for the next release and applied by no make target

--- a/rtl/dcoh.sv
+++ b/rtl/dcoh.sv
@@ -713,6 +713,9 @@
     .lrsp_uqid(lrsp_uqid[0*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[0]),
     .lrsp_ready(lrsp_taken[0]),
+    .pin_rsp_take(agt0_d2h_rsp_valid & agt0_d2h_rsp_ready),
+    .pin_rsp_uqid(agt0_d2h_rsp_uqid),
+    .pin_rsp_promise((agt0_d2h_rsp_opcode == 5'b00111) || (agt0_d2h_rsp_opcode == 5'b01111) || (agt0_d2h_rsp_opcode == 5'b10110)),
     .seen_valid(dq_seen_valid[0]),
     .seen_uqid(dq_seen_uqid[0*UQID_W +: UQID_W]),
     .seen_promise(dq_seen_promise[0]),
@@ -781,6 +784,9 @@
     .lrsp_uqid(lrsp_uqid[1*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[1]),
     .lrsp_ready(lrsp_taken[1]),
+    .pin_rsp_take(agt1_d2h_rsp_valid & agt1_d2h_rsp_ready),
+    .pin_rsp_uqid(agt1_d2h_rsp_uqid),
+    .pin_rsp_promise((agt1_d2h_rsp_opcode == 5'b00111) || (agt1_d2h_rsp_opcode == 5'b01111) || (agt1_d2h_rsp_opcode == 5'b10110)),
     .seen_valid(dq_seen_valid[1]),
     .seen_uqid(dq_seen_uqid[1*UQID_W +: UQID_W]),
     .seen_promise(dq_seen_promise[1]),
@@ -849,6 +855,9 @@
     .lrsp_uqid(lrsp_uqid[2*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[2]),
     .lrsp_ready(lrsp_taken[2]),
+    .pin_rsp_take(agt2_d2h_rsp_valid & agt2_d2h_rsp_ready),
+    .pin_rsp_uqid(agt2_d2h_rsp_uqid),
+    .pin_rsp_promise((agt2_d2h_rsp_opcode == 5'b00111) || (agt2_d2h_rsp_opcode == 5'b01111) || (agt2_d2h_rsp_opcode == 5'b10110)),
     .seen_valid(dq_seen_valid[2]),
     .seen_uqid(dq_seen_uqid[2*UQID_W +: UQID_W]),
     .seen_promise(dq_seen_promise[2]),
@@ -917,6 +926,9 @@
     .lrsp_uqid(lrsp_uqid[3*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[3]),
     .lrsp_ready(lrsp_taken[3]),
+    .pin_rsp_take(agt3_d2h_rsp_valid & agt3_d2h_rsp_ready),
+    .pin_rsp_uqid(agt3_d2h_rsp_uqid),
+    .pin_rsp_promise((agt3_d2h_rsp_opcode == 5'b00111) || (agt3_d2h_rsp_opcode == 5'b01111) || (agt3_d2h_rsp_opcode == 5'b10110)),
     .seen_valid(dq_seen_valid[3]),
     .seen_uqid(dq_seen_uqid[3*UQID_W +: UQID_W]),
     .seen_promise(dq_seen_promise[3]),
--- a/rtl/dcoh_h2d_queue.sv
+++ b/rtl/dcoh_h2d_queue.sv
@@ -68,6 +68,9 @@
   input logic lrsp_ready,
 
   // Agent responses taken from the port, lines completed in the buffer, and the response staging empty
+  input logic pin_rsp_take,
+  input logic [UQID_W-1:0] pin_rsp_uqid,
+  input logic pin_rsp_promise,
   input logic seen_valid,
   input logic [UQID_W-1:0] seen_uqid,
   input logic seen_promise,
@@ -336,7 +339,13 @@
     end
   end
 
-  assign open_room = (open_used + OPEN_W'(req_held_q)) < OPEN_W'(OPEN_SNOOPS);
+  logic [OPEN_SNOOPS-1:0] pin_match;
+  for (genvar entry = 0; entry < OPEN_SNOOPS; entry++) begin : g_pin
+    assign pin_match[entry] = open_valid_q[entry] & !open_answered_q[entry] & (open_uqid_q[entry] == pin_rsp_uqid);
+  end
+  logic pin_closes;
+  assign pin_closes = pin_rsp_take & !pin_rsp_promise & (|pin_match);
+  assign open_room = (open_used + OPEN_W'(req_held_q)) < (OPEN_W'(OPEN_SNOOPS) + OPEN_W'(pin_closes));
 
   // Close an entry by UQID, since the agent may answer in any order and send a promised line before its response
   for (genvar entry = 0; entry < OPEN_SNOOPS; entry++) begin : g_open
@@ -363,7 +372,7 @@
         open_line_q[entry] <= 1'b0;
         open_lost_q[entry] <= queue_rst;
       end else begin
-        if (open_close[entry] | (lrsp_take & open_lrsp & (open_pick == OPEN_IW'(entry)))
+        if (open_close[entry] | (open_valid_q[entry] & answers & !seen_promise) | (lrsp_take & open_lrsp & (open_pick == OPEN_IW'(entry)))
             | (poison_ack & offer_valid_q & (offer_index_q == OPEN_IW'(entry)))) begin
           open_valid_q[entry] <= 1'b0;
         end
--- a/rtl/dcoh_d2h_queue.sv
+++ b/rtl/dcoh_d2h_queue.sv
@@ -194,9 +194,9 @@
     end
   end
 
-  assign dq_seen_valid = seen_valid_q;
-  assign dq_seen_uqid = seen_uqid_q;
-  assign dq_seen_promise = seen_promise_q;
+  assign dq_seen_valid = rsp_push_port;
+  assign dq_seen_uqid = pd_rsp_uqid;
+  assign dq_seen_promise = (pd_rsp_opcode == RSP_S_FWD_M) || (pd_rsp_opcode == RSP_I_FWD_M) || (pd_rsp_opcode == RSP_V_FWD_V);
   assign dq_rsp_stage_empty = stage_empty_q && !seen_valid_q;
 
   assign pd_rsp_rtog = rsp_rtog_q;
