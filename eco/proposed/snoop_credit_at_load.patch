Request credit at the port load, proposed for the next release and applied by no make target

diff -ru a/rtl/dcoh_h2d_queue.sv b/rtl/dcoh_h2d_queue.sv
--- a/rtl/dcoh_h2d_queue.sv
+++ b/rtl/dcoh_h2d_queue.sv
@@ -94,7 +94,9 @@
   output logic busy
 );
 
-  localparam int REQ_IW = $clog2(REQ_QUEUE_DEPTH);
+  // Two snoop entries beyond the credits, for the snoops that the port holds after their credits went back
+  localparam int REQ_SLOTS = REQ_QUEUE_DEPTH + 2;
+  localparam int REQ_IW = $clog2(REQ_SLOTS);
   localparam int RSP_IW = $clog2(RSP_QUEUE_DEPTH);
   localparam int LINE_IW = $clog2(H2D_LINES);
 
@@ -110,16 +112,19 @@
   logic [REQ_IW-1:0] req_head_index;
   logic [REQ_IW-1:0] req_next_index;
   logic [REQ_IW-1:0] req_tail_index;
-  logic [SNP_OP_W-1:0] req_opcode_q [REQ_QUEUE_DEPTH];
-  logic [ADDR_W-1:0] req_address_q [REQ_QUEUE_DEPTH];
-  logic [UQID_W-1:0] req_uqid_q [REQ_QUEUE_DEPTH];
-  logic [3:0] req_tag_q [REQ_QUEUE_DEPTH];
-  logic [REQ_QUEUE_DEPTH-1:0] req_ordered_q;
-  logic [REQ_QUEUE_DEPTH-1:0] req_local_q;
+  logic [SNP_OP_W-1:0] req_opcode_q [REQ_SLOTS];
+  logic [ADDR_W-1:0] req_address_q [REQ_SLOTS];
+  logic [UQID_W-1:0] req_uqid_q [REQ_SLOTS];
+  logic [3:0] req_tag_q [REQ_SLOTS];
+  logic [REQ_SLOTS-1:0] req_ordered_q;
+  logic [REQ_SLOTS-1:0] req_local_q;
+  logic [REQ_SLOTS-1:0] req_loaded_q;
   logic [1:0] req_held_q;
   logic [1:0] req_seen_q;
   logic req_empty;
   logic req_waiting;
+  logic req_bypass;
+  logic req_next_ready;
   logic head_local;
   logic req_taken;
   logic req_load;
@@ -224,9 +229,12 @@
   // edge on which the port valid falls is still retired here.
   assign req_taken = ph_req_count != req_seen_q;
 
+  // Load a snoop straight from the splitter when none waits in the queue, which shortens the credit loop by a link cycle
+  assign req_bypass = !req_waiting & req_push & !req_local & (req_tag == rsp_seen_q);
+  assign req_next_ready = req_waiting ? !req_local_q[req_next_index] & req_ordered_q[req_next_index] : req_bypass;
+
   // Load a snoop once every earlier response has been taken, never past a block answer, and only with room to keep it open
-  assign req_load = slot & port_armed & !queue_rst & req_waiting & !head_local & !req_local_q[req_next_index]
-                  & req_ordered_q[req_next_index] & !ph_req_occupied[1] & open_room;
+  assign req_load = slot & port_armed & !queue_rst & req_next_ready & !head_local & !ph_req_occupied[1] & open_room;
 
   // Step over snoops marked for a block answer. The splitter can still mark one in the cycle after the
   // reset ends, and every snoop for a disabled agent is marked, so the load pointer must not wait on them.
@@ -282,7 +290,8 @@
       end else begin
         rsp_count_q <= rsp_count_q + 4'(rsp_written);
       end
-      req_release_q <= req_leave;
+      // Return the credit when the snoop is loaded into the port, or when a snoop never loaded gets a block answer
+      req_release_q <= req_load | (lrsp_take & !open_lrsp & !req_loaded_q[req_head_index]);
     end
   end
 
@@ -297,7 +306,7 @@
 
   // Mark every snoop for a block answer while the agent is in reset
   always_ff @(posedge clk) begin
-    for (int entry = 0; entry < REQ_QUEUE_DEPTH; entry++) begin
+    for (int entry = 0; entry < REQ_SLOTS; entry++) begin
       if (queue_rst) begin
         req_local_q[entry] <= 1'b1;
       end else if (req_push & (req_tail_index == REQ_IW'(entry))) begin
@@ -428,9 +437,20 @@
   assign poison_uqid = open_uqid_q[offer_index_q];
   assign reset_pending = |(open_valid_q & open_lost_q);
 
+  // Mark the snoops whose credit went back at the port load
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < REQ_SLOTS; entry++) begin
+      if (req_load & (req_next_index == REQ_IW'(entry))) begin
+        req_loaded_q[entry] <= 1'b1;
+      end else if (req_push & (req_tail_index == REQ_IW'(entry))) begin
+        req_loaded_q[entry] <= 1'b0;
+      end
+    end
+  end
+
   // Hold the order flag once the response count reaches the tag
   always_ff @(posedge clk) begin
-    for (int entry = 0; entry < REQ_QUEUE_DEPTH; entry++) begin
+    for (int entry = 0; entry < REQ_SLOTS; entry++) begin
       if (req_push & (req_tail_index == REQ_IW'(entry))) begin
         req_ordered_q[entry] <= req_tag == rsp_seen_q;
       end else begin
@@ -440,9 +460,9 @@
   end
 
   assign ph_req_load = req_load;
-  assign ph_req_opcode = req_opcode_q[req_next_index];
-  assign ph_req_address = req_address_q[req_next_index];
-  assign ph_req_uqid = req_uqid_q[req_next_index];
+  assign ph_req_opcode = req_waiting ? req_opcode_q[req_next_index] : req_opcode;
+  assign ph_req_address = req_waiting ? req_address_q[req_next_index] : req_address;
+  assign ph_req_uqid = req_waiting ? req_uqid_q[req_next_index] : req_uqid;
 
   // Response queue
   assign rsp_empty = rsp_rd_q == rsp_wr_q;
@@ -617,7 +637,7 @@
   function automatic logic [REQ_IW:0] req_step(
     input logic [REQ_IW:0] pointer
   );
-    if (pointer[REQ_IW-1:0] == REQ_IW'(REQ_QUEUE_DEPTH - 1)) begin
+    if (pointer[REQ_IW-1:0] == REQ_IW'(REQ_SLOTS - 1)) begin
       return {!pointer[REQ_IW], {REQ_IW{1'b0}}};
     end
     return pointer + 1'b1;
diff -ru a/rtl/dcoh_link_rx.sv b/rtl/dcoh_link_rx.sv
--- a/rtl/dcoh_link_rx.sv
+++ b/rtl/dcoh_link_rx.sv
@@ -219,7 +219,8 @@
     logic rsp_pulse;
     logic dat_pulse;
 
-    assign req_pulse = req_owed_q != 4'd0;
+    // Pass a request credit freed in this cycle straight to the return register
+    assign req_pulse = (req_owed_q != 4'd0) | h2dq_req_release[agent];
     assign rsp_pulse = rsp_owed_q != 4'd0;
     assign dat_pulse = dat_owed_q != 7'd0;
 
