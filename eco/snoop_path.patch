Snoop path of release 1.5, applied by make to a copy of rtl/ (doc/change_1_5.rst)

A snoop leaves its request queue entry, and its credit goes back, in the link cycle that loads it into the port,
and the link receiver returns that credit at its next edge. The open-snoop entry opens at the load. The queue reads
the agent's D2H response pins at the agent's edge, through the multicycle paths of constraints/dcoh_snoop_count.sdc,
so that an answer that promises no line frees its entry for the snoop loaded at that edge.

diff -ru a/rtl/dcoh.sv b/rtl/dcoh.sv
--- a/rtl/dcoh.sv
+++ b/rtl/dcoh.sv
@@ -713,9 +713,10 @@
     .lrsp_uqid(lrsp_uqid[0*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[0]),
     .lrsp_ready(lrsp_taken[0]),
-    .seen_valid(dq_seen_valid[0]),
-    .seen_uqid(dq_seen_uqid[0*UQID_W +: UQID_W]),
-    .seen_promise(dq_seen_promise[0]),
+    .seen_valid(agt0_d2h_rsp_valid & agt0_d2h_rsp_ready),
+    .seen_uqid(agt0_d2h_rsp_uqid),
+    .seen_promise((agt0_d2h_rsp_opcode == RSP_S_FWD_M) || (agt0_d2h_rsp_opcode == RSP_I_FWD_M)
+                  || (agt0_d2h_rsp_opcode == RSP_V_FWD_V)),
     .rsp_stage_empty(dq_rsp_stage_empty[0]),
     .line_done(buf_line_done[0]),
     .line_uqid(buf_line_uqid),
@@ -781,9 +782,10 @@
     .lrsp_uqid(lrsp_uqid[1*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[1]),
     .lrsp_ready(lrsp_taken[1]),
-    .seen_valid(dq_seen_valid[1]),
-    .seen_uqid(dq_seen_uqid[1*UQID_W +: UQID_W]),
-    .seen_promise(dq_seen_promise[1]),
+    .seen_valid(agt1_d2h_rsp_valid & agt1_d2h_rsp_ready),
+    .seen_uqid(agt1_d2h_rsp_uqid),
+    .seen_promise((agt1_d2h_rsp_opcode == RSP_S_FWD_M) || (agt1_d2h_rsp_opcode == RSP_I_FWD_M)
+                  || (agt1_d2h_rsp_opcode == RSP_V_FWD_V)),
     .rsp_stage_empty(dq_rsp_stage_empty[1]),
     .line_done(buf_line_done[1]),
     .line_uqid(buf_line_uqid),
@@ -849,9 +851,10 @@
     .lrsp_uqid(lrsp_uqid[2*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[2]),
     .lrsp_ready(lrsp_taken[2]),
-    .seen_valid(dq_seen_valid[2]),
-    .seen_uqid(dq_seen_uqid[2*UQID_W +: UQID_W]),
-    .seen_promise(dq_seen_promise[2]),
+    .seen_valid(agt2_d2h_rsp_valid & agt2_d2h_rsp_ready),
+    .seen_uqid(agt2_d2h_rsp_uqid),
+    .seen_promise((agt2_d2h_rsp_opcode == RSP_S_FWD_M) || (agt2_d2h_rsp_opcode == RSP_I_FWD_M)
+                  || (agt2_d2h_rsp_opcode == RSP_V_FWD_V)),
     .rsp_stage_empty(dq_rsp_stage_empty[2]),
     .line_done(buf_line_done[2]),
     .line_uqid(buf_line_uqid),
@@ -917,9 +920,10 @@
     .lrsp_uqid(lrsp_uqid[3*UQID_W +: UQID_W]),
     .lrsp_forward(lrsp_forward[3]),
     .lrsp_ready(lrsp_taken[3]),
-    .seen_valid(dq_seen_valid[3]),
-    .seen_uqid(dq_seen_uqid[3*UQID_W +: UQID_W]),
-    .seen_promise(dq_seen_promise[3]),
+    .seen_valid(agt3_d2h_rsp_valid & agt3_d2h_rsp_ready),
+    .seen_uqid(agt3_d2h_rsp_uqid),
+    .seen_promise((agt3_d2h_rsp_opcode == RSP_S_FWD_M) || (agt3_d2h_rsp_opcode == RSP_I_FWD_M)
+                  || (agt3_d2h_rsp_opcode == RSP_V_FWD_V)),
     .rsp_stage_empty(dq_rsp_stage_empty[3]),
     .line_done(buf_line_done[3]),
     .line_uqid(buf_line_uqid),
diff -ru a/rtl/dcoh_h2d_queue.sv b/rtl/dcoh_h2d_queue.sv
--- a/rtl/dcoh_h2d_queue.sv
+++ b/rtl/dcoh_h2d_queue.sv
@@ -67,7 +67,8 @@
   output logic lrsp_forward,
   input logic lrsp_ready,
 
-  // Agent responses taken from the port, lines completed in the buffer, and the response staging empty
+  // Agent responses taken at the agent pins in the agent cycle that ends with this slot (a multicycle path, read
+  // only in the slot cycle), lines completed in the buffer, and the response staging empty
   input logic seen_valid,
   input logic [UQID_W-1:0] seen_uqid,
   input logic seen_promise,
@@ -83,7 +84,7 @@
   // Open snoops of this agent still to be closed after its reset
   output logic reset_pending,
 
-  // Credits freed, registered
+  // Credits freed: the request credit in the cycle of the load, the others registered
   output logic req_release,
   output logic [3:0] rsp_release,
   output logic [6:0] dat_release,
@@ -127,10 +128,8 @@
   logic lrsp_take;
   logic req_leave;
   logic [3:0] req_tag;
-  logic req_release_q;
 
   // Open snoops
-  localparam int OPEN_W = $clog2(OPEN_SNOOPS + 1);
   localparam int OPEN_IW = $clog2(OPEN_SNOOPS);
   logic [OPEN_SNOOPS-1:0] open_valid_q;
   logic [OPEN_SNOOPS-1:0] open_answered_q;
@@ -142,7 +141,8 @@
   logic [OPEN_SNOOPS-1:0] open_close;
   logic [OPEN_SNOOPS-1:0] open_answer;
   logic [OPEN_SNOOPS-1:0] open_owed;
-  logic [OPEN_W-1:0] open_used;
+  logic [OPEN_SNOOPS-1:0] open_closing;
+  logic [OPEN_SNOOPS-1:0] open_free;
   logic open_room;
   logic open_lrsp;
   logic [$clog2(OPEN_SNOOPS)-1:0] open_pick;
@@ -241,7 +241,9 @@
   assign lrsp_uqid = open_lrsp ? open_uqid_q[open_pick] : req_uqid_q[req_head_index];
   assign lrsp_forward = open_lrsp & open_line_q[open_pick];
 
-  assign req_leave = (lrsp_take & !open_lrsp) | req_taken;
+  // A snoop leaves its entry, and its credit goes back, when it is loaded into the port, whose output register and
+  // skid entry then hold it, or when it gets a block answer from the queue
+  assign req_leave = (lrsp_take & !open_lrsp) | req_load;
 
   // Tag each snoop with the responses written up to its own cycle
   assign rsp_written = rsp_push & !queue_rst;
@@ -257,7 +259,6 @@
       req_seen_q <= 2'd0;
       rsp_seen_q <= 4'd0;
       rsp_count_q <= 4'd0;
-      req_release_q <= 1'b0;
     end else begin
       if (req_push) begin
         req_tail_q <= req_tail_step;
@@ -282,7 +283,6 @@
       end else begin
         rsp_count_q <= rsp_count_q + 4'(rsp_written);
       end
-      req_release_q <= req_leave;
     end
   end
 
@@ -323,27 +323,30 @@
 
   assign settled = (settle_q == 2'(RESET_SETTLE_CYCLES - 1)) & !(queue_rst & !queue_rst_q);
 
-  // Keep each snoop that the agent takes open until its response and any promised line have been taken
+  // Keep each snoop open from its load into the port until its response and any promised line have been taken. An
+  // entry is free when it is not open or when the answer taken at this slot's agent edge closes it.
+  assign open_free = ~open_valid_q | open_closing;
+
   always_comb begin
-    open_used = '0;
     open_alloc = '0;
     for (int entry = OPEN_SNOOPS - 1; entry >= 0; entry--) begin
-      open_used = open_used + OPEN_W'(open_valid_q[entry]);
-      if (!open_valid_q[entry]) begin
+      if (open_free[entry]) begin
         open_alloc = '0;
-        open_alloc[entry] = req_taken;
+        open_alloc[entry] = req_load;
       end
     end
   end
 
-  assign open_room = (open_used + OPEN_W'(req_held_q)) < OPEN_W'(OPEN_SNOOPS);
+  assign open_room = |open_free;
 
   // Close an entry by UQID, since the agent may answer in any order and send a promised line before its response
   for (genvar entry = 0; entry < OPEN_SNOOPS; entry++) begin : g_open
     logic answers;
     logic fills;
 
-    assign answers = seen_valid & (seen_uqid == open_uqid_q[entry]);
+    // The agent's answer at its pins, counted at the agent edge that takes it
+    assign answers = slot & seen_valid & open_valid_q[entry] & !open_answered_q[entry] & (seen_uqid == open_uqid_q[entry]);
+    assign open_closing[entry] = answers & !seen_promise;
     assign fills = line_done & (line_uqid == open_uqid_q[entry]);
     assign open_close[entry] = open_valid_q[entry] & open_answered_q[entry] & (!open_promise_q[entry] | open_line_q[entry]);
     assign open_answer[entry] = open_valid_q[entry] & open_lost_q[entry] & !open_answered_q[entry] & settled & rsp_stage_empty;
@@ -363,7 +366,7 @@
         open_line_q[entry] <= 1'b0;
         open_lost_q[entry] <= queue_rst;
       end else begin
-        if (open_close[entry] | (lrsp_take & open_lrsp & (open_pick == OPEN_IW'(entry)))
+        if (open_close[entry] | open_closing[entry] | (lrsp_take & open_lrsp & (open_pick == OPEN_IW'(entry)))
             | (poison_ack & offer_valid_q & (offer_index_q == OPEN_IW'(entry)))) begin
           open_valid_q[entry] <= 1'b0;
         end
@@ -601,7 +604,8 @@
   assign ph_dat_poison = hdr_poison_q;
 
   // Credits
-  assign req_release = req_release_q;
+  // Freed in this cycle, so that the link receiver returns it at its next edge
+  assign req_release = req_leave;
   assign rsp_release = rsp_release_q;
   assign dat_release = dat_release_q;
 
@@ -610,7 +614,7 @@
   assign ph_wake = h2dq_wake | holding;
   assign h2d_idle = !holding & !h2dq_wake & (ph_req_occupied == 2'b00) & (ph_rsp_occupied == 2'b00)
                   & (ph_dat_occupied == 2'b00);
-  assign busy = holding | (|wpend_q) | (|dat_load_q) | req_release_q | (rsp_release_q != 4'd0)
+  assign busy = holding | (|wpend_q) | (|dat_load_q) | (rsp_release_q != 4'd0)
               | (dat_release_q != 7'd0) | req_taken | (ph_rsp_count != rsp_seen_q) | (settle_q != 2'd3) | offer_valid_q
               | (offer_hold_q != 2'd0);
 
diff -ru a/rtl/dcoh_link_rx.sv b/rtl/dcoh_link_rx.sv
--- a/rtl/dcoh_link_rx.sv
+++ b/rtl/dcoh_link_rx.sv
@@ -219,7 +219,8 @@
     logic rsp_pulse;
     logic dat_pulse;
 
-    assign req_pulse = req_owed_q != 4'd0;
+    // A request credit freed in this cycle goes straight to the return register
+    assign req_pulse = (req_owed_q != 4'd0) | h2dq_req_release[agent];
     assign rsp_pulse = rsp_owed_q != 4'd0;
     assign dat_pulse = dat_owed_q != 7'd0;
 
