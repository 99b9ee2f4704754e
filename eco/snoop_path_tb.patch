Bench of release 1.5, applied by make to a copy of tb/ and model/ (doc/change_1_5.rst)

Bounds that move with the interface of release 1.5 (doc/interface.rst):
- A request credit may come back up to 2 snoops ahead of the snoops that the agent took or the block answered or
  discarded, the two that the port holds (H2D credit return, Snoop rate and request queue depth). The rule of
  release 1.4 that a credit waits for the take is replaced by this bound, which now holds in every run.
- The snoops absorbed behind a low request ready are the programmed credits plus min(2, 8 - K) for K open snoops,
  computed from the bench's own count of open snoops (Snoop rate and request queue depth).
- The block presents no snoop while the agent holds 8 open, counting the one presented (Agent reset and open
  transactions), now checked at every agent edge.
New: random values on the agents' D2H response pins in every link cycle but the last of each agent cycle (the
testbench's check behind the multicycle paths of constraints/dcoh_snoop_count.sdc), and cases for the agent reset
and rst_link_n with snoops held in the port, stalls with 6, 7 and 8 snoops open and CREDIT_N at the highest count.

diff -ruN a/model/dcoh_ref.py b/model/dcoh_ref.py
--- a/model/dcoh_ref.py
+++ b/model/dcoh_ref.py
@@ -11,6 +11,8 @@
 D2H_RESERVED_LINES = 32
 D2H_SHARED_LINES = 128
 COUNTER_MAX = 0xFFFF
+OPEN_SNOOPS = 8
+PORT_SNOOPS = 2
 ID_VALUE = 0x50DC0001
 RSP_I_HIT_I = 0b00100
 RSP_S_FWD_M = 0b00111
@@ -315,6 +317,10 @@
     def owes_lines(self):
         return bool(self.owed_lines)
 
+    def held_open(self):
+        """Snoops that the agent has taken and the block has not closed."""
+        return sum(1 for snoop in self.snoops.values() if snoop["taken"])
+
     def outcome(self, uqid):
         """What the host receives for one UQID: response opcodes and line kinds."""
         host = self.received.get(uqid, {"responses": [], "lines": []})
@@ -451,6 +457,15 @@
         word = self.credits_in_use[agent]
         return word & 0xF, word >> 8 & 0xF, word >> 16 & 0x7F
 
+    def snoops_absorbed(self, agent):
+        """Snoops that the block ends up holding for an agent whose request ready is held low.
+
+        The request queue fills to the programmed request credits, and the port loads up to two more
+        while the agent's open snoops leave room under the open-snoop limit.
+        """
+        room = max(0, min(PORT_SNOOPS, OPEN_SNOOPS - self.open[agent].held_open()))
+        return self.programmed_credits(agent)[0] + room
+
     # Registers
     def quiescent(self, agent):
         return not (self.tracker.has_live(agent) or self.tracker.has_orphan(agent)
@@ -718,6 +733,7 @@
     assert block.steer_response(5, 3, 1) == (DISCARD, 1)
     assert block.cnt_no_entry == 1
     assert round_robin_grants(0x1131, [9, 9, 9, 9], 3, 12) == [0, 1, 1, 1, 2, 3, 0, 1, 1, 1, 2, 3]
+    assert block.snoops_absorbed(0) == REQ_QUEUE_DEPTH + PORT_SNOOPS
     assert check_credit_trace(2, "rrssrs")
     assert not check_credit_trace(2, "rrr")
     early = check_snoop_order([("link_rsp", 10), ("link_snp", 10, 7),
@@ -759,6 +775,19 @@
     assert agents.outcome(0x900) == ([], ["poisoned"])
     block.write_pull(0, 8, 0x901)
     assert agents.outcome(0x901) == ([], ["poisoned"])
+
+    # Open snoops leave the port less room while the agent's request ready is low
+    held = block.open[1]
+    for uqid in range(10, 18):
+        held.snoop_accepted(uqid)
+        held.snoop_taken(uqid)
+    assert held.held_open() == 8 and block.snoops_absorbed(1) == REQ_QUEUE_DEPTH
+    held.response_taken(10, RSP_I_FWD_M)
+    assert held.held_open() == 8
+    held.response_taken(11, 0b01010)
+    assert held.held_open() == 7 and block.snoops_absorbed(1) == REQ_QUEUE_DEPTH + 1
+    held.line_taken(10)
+    assert block.snoops_absorbed(1) == REQ_QUEUE_DEPTH + 2
     assert block.status() >> 12 & 1
     for uqid in (4, 0x900, 0x901):
         agents.line_left(uqid)
diff -ruN a/tb/dcoh_tb.sv b/tb/dcoh_tb.sv
--- a/tb/dcoh_tb.sv
+++ b/tb/dcoh_tb.sv
@@ -40,6 +40,8 @@
   localparam int EV_PULL_TAKEN = 6;
   localparam int PIN_LINK = 0;
   localparam int PIN_APB = 5;
+  localparam int OPEN_SNOOPS = 8;
+  localparam int PORT_SNOOPS = 2;
 
   typedef struct packed {
     logic [31:0] seq;
@@ -128,6 +130,9 @@
   logic [11:0] b_agt_d2h_dat_uqid [4];
   logic [3:0] b_agt_d2h_dat_poison = '0;
   logic [255:0] b_agt_d2h_dat_data [4];
+  logic [3:0] x_agt_d2h_rsp_valid = '0;
+  logic [4:0] x_agt_d2h_rsp_opcode [4];
+  logic [11:0] x_agt_d2h_rsp_uqid [4];
 
   // Inputs reach the block a little after the clock edge, so that no
   // register of either clock samples a value changed at its own edge
@@ -202,7 +207,7 @@
   assign #(DRIVE_DELAY) w_agt_h2d_rsp_ready = b_agt_h2d_rsp_ready;
   assign #(DRIVE_DELAY) w_agt_h2d_dat_ready = b_agt_h2d_dat_ready;
   assign #(DRIVE_DELAY) w_agt_d2h_req_valid = b_agt_d2h_req_valid;
-  assign #(DRIVE_DELAY) w_agt_d2h_rsp_valid = b_agt_d2h_rsp_valid;
+  assign #(DRIVE_DELAY) w_agt_d2h_rsp_valid = x_agt_d2h_rsp_valid;
   assign #(DRIVE_DELAY) w_agt_d2h_dat_valid = b_agt_d2h_dat_valid;
   assign #(DRIVE_DELAY) w_agt_d2h_dat_poison = b_agt_d2h_dat_poison;
 
@@ -210,8 +215,8 @@
     assign #(DRIVE_DELAY) w_agt_d2h_req_opcode[n] = b_agt_d2h_req_opcode[n];
     assign #(DRIVE_DELAY) w_agt_d2h_req_cqid[n] = b_agt_d2h_req_cqid[n];
     assign #(DRIVE_DELAY) w_agt_d2h_req_address[n] = b_agt_d2h_req_address[n];
-    assign #(DRIVE_DELAY) w_agt_d2h_rsp_opcode[n] = b_agt_d2h_rsp_opcode[n];
-    assign #(DRIVE_DELAY) w_agt_d2h_rsp_uqid[n] = b_agt_d2h_rsp_uqid[n];
+    assign #(DRIVE_DELAY) w_agt_d2h_rsp_opcode[n] = x_agt_d2h_rsp_opcode[n];
+    assign #(DRIVE_DELAY) w_agt_d2h_rsp_uqid[n] = x_agt_d2h_rsp_uqid[n];
     assign #(DRIVE_DELAY) w_agt_d2h_dat_uqid[n] = b_agt_d2h_dat_uqid[n];
     assign #(DRIVE_DELAY) w_agt_d2h_dat_data[n] = b_agt_d2h_dat_data[n];
   end
@@ -519,6 +524,7 @@
   // Divider phase as div_sync shows it
   logic [1:0] phase;
   logic phase_locked;
+  logic phase_fresh;
   logic div_checks;
   logic [3:0] agent_edge;
   logic [3:0] edge_prev;
@@ -529,6 +535,7 @@
   int pin_low_ticks [6];
   int release_tick [6];
   int agent_fall_tick [4];
+  int link_fall_tick;
   logic [3:0] port_reset_waiting;
   logic [3:0] port_reset_seen;
   logic [3:0] port_low_seen;
@@ -682,6 +689,7 @@
   int poison_required [4];
   int snoop_credited [4];
   int snoop_credits_back [4];
+  int credit_lead_most [4];
   logic [13:0] link_seen [4][4096];
   int beat_gap [4];
   int beat_wait [4];
@@ -693,6 +701,20 @@
   int trigger_event;
   logic [11:0] trigger_uqid;
 
+  // Snoops taken by each agent and not yet closed by the block
+  logic [1:0] snoop_open [4][4096];
+  int snoops_open [4];
+  int open_most [4];
+  int snoop_link_total [4] = '{default: 0};
+  int snoop_pin_total [4] = '{default: 0};
+  int snoop_rsp_total [4] = '{default: 0};
+
+  // Response pins between agent edges
+  logic rsp_noise;
+  logic [31:0] noise_state;
+  logic [11:0] recent_uqid [4][8];
+  int recent_index [4];
+
   // Agents
   int epoch [4];
   int up_tick [4];
@@ -920,6 +942,34 @@
     end
   endfunction
 
+  // A snoop stays open until the block has its response and any line that the response promised. The
+  // block may count a line as taken later than its beat 1 at the pins, never earlier, so its own count of
+  // open snoops is never below this one.
+  localparam logic [1:0] OPEN_NONE = 2'd0;
+  localparam logic [1:0] OPEN_TAKEN = 2'd1;
+  localparam logic [1:0] OPEN_LINE_OWED = 2'd2;
+
+  function automatic void open_snoop(int n, logic [11:0] u);
+    if (snoop_open[n][u] == OPEN_NONE) begin
+      snoops_open[n]++;
+    end
+    snoop_open[n][u] = OPEN_TAKEN;
+  endfunction
+
+  function automatic void close_snoop(int n, logic [11:0] u);
+    if (snoop_open[n][u] != OPEN_NONE) begin
+      snoops_open[n]--;
+    end
+    snoop_open[n][u] = OPEN_NONE;
+  endfunction
+
+  function automatic void close_all_snoops(int n);
+    for (int u = 0; u < 4096; u++) begin
+      snoop_open[n][u] = OPEN_NONE;
+    end
+    snoops_open[n] = 0;
+  endfunction
+
   function automatic void owe_poison(int n, int u);
     if (poison_owed[n][u] == 2'd1) begin
       return;
@@ -934,6 +984,9 @@
 
   function automatic void line_complete(int n, logic [11:0] u);
     trigger_note(n, EV_LINE_TAKEN, u);
+    if (snoop_open[n][u] == OPEN_LINE_OWED) begin
+      close_snoop(n, u);
+    end
     uqid_flags[n][u][F_LINE] = 1'b1;
     uqid_flags[n][u][F_OWED_TAKEN] = uqid_flags[n][u][F_PULL] || uqid_flags[n][u][F_PROMISED];
     uqid_flags[n][u][F_PULL] = 1'b0;
@@ -1016,6 +1069,7 @@
     rsp_done[n] = 0;
     h2d_hold[n] = '0;
     close_open(n);
+    close_all_snoops(n);
 
     // Forget the agent's own work, and offer its pending request again
     for (int c = 0; c < 32; c++) begin
@@ -1060,6 +1114,8 @@
 
   function automatic void link_reset_start();
     link_epoch++;
+    link_fall_tick = tick;
+    phase_fresh = 1'b0;
     link_ready_seen = 1'b0;
     credits_counting = 1'b0;
     div_checks = 1'b0;
@@ -1099,6 +1155,9 @@
       uqid_open[n] = 0;
       orphan_answers[n] = 0;
       poison_required[n] = 0;
+      snoop_link_total[n] = 0;
+      snoop_pin_total[n] = 0;
+      snoop_rsp_total[n] = 0;
     end
   endfunction
 
@@ -1271,6 +1330,7 @@
       end
       phase = 2'd0;
       phase_locked = 1'b1;
+      phase_fresh = phase_fresh || !pin_low[PIN_LINK];
     end else begin
       if (div_checks && phase_locked && predicted == 2'd0) begin
         fail("div_sync missing at a common edge of the divided clocks");
@@ -1319,9 +1379,14 @@
             burst_started[n][ch] = 1'b1;
           end else if (ch == SNP) begin
             snoop_credits_back[n]++;
-            if (strict_rules && snoop_credits_back[n] > snoop_credited[n]) begin
-              fail($sformatf("agent %0d request credit returned with only %0d of its snoops taken or discarded", n,
-                             snoop_credited[n]));
+            if (snoop_credits_back[n] - snoop_credited[n] > credit_lead_most[n]) begin
+              credit_lead_most[n] = snoop_credits_back[n] - snoop_credited[n];
+            end
+
+            // A credit comes back when its snoop is loaded into the port, which holds two
+            if (snoop_credits_back[n] > snoop_credited[n] + PORT_SNOOPS) begin
+              fail($sformatf("agent %0d request credit returned with only %0d of its snoops taken, answered or discarded, %0d ahead where the port holds %0d",
+                             n, snoop_credited[n], snoop_credits_back[n] - snoop_credited[n], PORT_SNOOPS));
             end
           end
         end else if (burst_started[n][ch] && burst_left[n][ch] > 0) begin
@@ -2018,11 +2083,33 @@
         return;
       end
     end
-    if (agent_up(n)) begin
+    if (agent_up(n) || reset_acted(n)) begin
       fail($sformatf("agent %0d presented an unexpected snoop UQID %h", n, s_agt_h2d_req_uqid[n]));
     end
   endfunction
 
+  // Once the reset pins are high again and each reset has had its time to act, every snoop presented must
+  // be one accepted at the link since, or one that the resets left alone
+  function automatic logic reset_acted(int n);
+    return !pin_low[PIN_LINK] && !pin_low[1 + n] && tick > agent_fall_tick[n] + reset_onset(n)
+           && tick > link_fall_tick + 32;
+  endfunction
+
+  function automatic void open_limit_check(int n);
+    int open;
+    if (agent_reset_recent(n)) begin
+      return;
+    end
+    open = snoops_open[n] + int'(s_agt_h2d_valid[n][SNP] === 1'b1);
+    if (open > open_most[n]) begin
+      open_most[n] = open;
+    end
+    if (open > OPEN_SNOOPS) begin
+      fail($sformatf("agent %0d was presented a snoop with %0d of its snoops open, past the %0d that the block keeps",
+                     n, snoops_open[n], OPEN_SNOOPS));
+    end
+  endfunction
+
   function automatic void agent_h2d_transfers(int n);
     logic [2:0] ready;
     msg_t got;
@@ -2076,6 +2163,9 @@
       e = take_h2d(n, SNP, index);
       trigger_note(n, EV_SNOOP_TAKEN, e.tag);
       credit_snoop(n, e.tag);
+      open_snoop(n, e.tag);
+      recent_uqid[n][recent_index[n]] = e.tag;
+      recent_index[n] = (recent_index[n] + 1) % 8;
       if (verbose) begin
         $display("verbose %0d: agent %0d took snoop %h", tick, n, e.tag);
       end
@@ -2220,6 +2310,13 @@
       rpush_tick(AT(n, RSP));
       b_agt_d2h_rsp_valid[n] = 1'b0;
       trigger_note(n, EV_RSP_TAKEN, e.tag);
+      if (snoop_open[n][e.tag] == OPEN_TAKEN) begin
+        if (promises_line(e.opcode) && !uqid_flags[n][e.tag][F_LINE]) begin
+          snoop_open[n][e.tag] = OPEN_LINE_OWED;
+        end else begin
+          close_snoop(n, e.tag);
+        end
+      end
       if (uqid_state[n][e.tag] == 2'(UQ_DELIVERED)) begin
         uqid_state[n][e.tag] = 2'(UQ_ANSWERED);
         if (promises_line(e.opcode) && !uqid_flags[n][e.tag][F_LINE]) begin
@@ -2398,6 +2495,7 @@
       idle_ready_check(n);
     end
     if (checks_on) begin
+      open_limit_check(n);
       snoop_order_check(n);
       agent_h2d_transfers(n);
       agent_d2h_transfers(n);
@@ -2738,12 +2836,8 @@
   localparam int WINDOW_RELEASED = 3;
   localparam int WINDOW_LATE = 4;
   localparam int ABSORB_QUIET = 40;
-  localparam int OPEN_SNOOPS = 8;
 
-  int snoop_link_total [4] = '{default: 0};
-  int snoop_pin_total [4] = '{default: 0};
   int snoop_pulse_tick [4] = '{default: 0};
-  int snoop_rsp_total [4] = '{default: 0};
   int snoop_take_tick [4][4096];
   int rate_open_most [4] = '{default: 0};
   int rate_answer_most [4] = '{default: 0};
@@ -2760,8 +2854,9 @@
   logic [3:0] window_seen [5] = '{default: 4'h0};
   int absorb_agent = 0;
   int absorb_expected = 0;
+  int absorb_model_open = 0;
+  logic absorb_figure = 1'b0;
   int absorb_start = 0;
-  int absorb_link_at_fall = 0;
   int absorb_held_at_fall = 0;
   int snoop_absorbed = -1;
   int rate_kept = -1;
@@ -2859,12 +2954,14 @@
     logic [3:0] backlog_mask;
     int total;
     int kept;
+    logic quiet;
     rate_window_on = 1'b0;
     name = window_name(rate_kind);
     port_mask = rate_payload[23:20];
     link_full = rate_payload[24];
     kept_mask = rate_payload[28:25];
     backlog_mask = rate_payload[32:29];
+    quiet = rate_payload[34];
     total = 0;
     for (int n = 0; n < 4; n++) begin
       total += rate_link[n];
@@ -2877,7 +2974,9 @@
     $display("bench: %s window of %0d link cycles: %0d snoops at the link (agents %0d %0d %0d %0d), taken at the pins %0d %0d %0d %0d",
              name, rate_length, total, rate_link[0], rate_link[1], rate_link[2], rate_link[3], rate_pins[0],
              rate_pins[1], rate_pins[2], rate_pins[3]);
-    if (rate_kind == WINDOW_LATE) begin
+    if (quiet) begin
+      $display("bench: %s window checked again, its figures not printed", name);
+    end else if (rate_kind == WINDOW_LATE) begin
       $display("bench: agent %0d offered each answer %0d agent cycles after taking the snoop, the block took it at most %0d after, and the agent held at most %0d open, counting the one presented",
                rate_agent, rsp_delay[rate_agent], rate_answer_most[rate_agent], rate_open_most[rate_agent]);
       $display("FIGURE snoop_rate_late_agent%0d %0.3f", rate_agent, real'(rate_pins[rate_agent]) / real'(rate_length));
@@ -2911,7 +3010,9 @@
         end
       end
       rate_kept = kept;
-      $display("FIGURE snoop_rate_kept %0d", kept);
+      if (!quiet) begin
+        $display("FIGURE snoop_rate_kept %0d", kept);
+      end
     end
 
     for (int n = 0; n < 4; n++) begin
@@ -2956,12 +3057,39 @@
   function automatic void start_absorb(logic [127:0] p);
     absorb_agent = int'(p[1:0]);
     absorb_expected = int'(p[9:2]);
+    absorb_model_open = int'(p[35:30]);
+    absorb_figure = p[36];
     absorb_start = tick;
     if (ready_percent[absorb_agent][SNP] != 0) begin
       fail($sformatf("agent %0d request ready not held low for the absorbed count", absorb_agent));
     end
-    absorb_link_at_fall = snoop_link_total[absorb_agent];
-    absorb_held_at_fall = snoop_link_total[absorb_agent] - snoop_pin_total[absorb_agent];
+    absorb_held_at_fall = snoops_held(absorb_agent);
+  endfunction
+
+  // Snoops accepted at the link for the agent that it has not taken and the block has not answered
+  function automatic int snoops_held(int n);
+    int total;
+    total = 0;
+    for (int i = 0; i < rsize(EH(n, SNP)); i++) begin
+      if (!pool[slot(EH(n, SNP), i)].dead) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
+  // With the request ready low the queue fills to the request credits, and the port loads up to its two
+  // snoops while the agent's open snoops leave room
+  function automatic int absorb_rule(int credits, int open);
+    int room;
+    room = OPEN_SNOOPS - open;
+    if (room > PORT_SNOOPS) begin
+      room = PORT_SNOOPS;
+    end
+    if (room < 0) begin
+      room = 0;
+    end
+    return credits + room;
   endfunction
 
   // The link holds no credit for the agent, sends nothing for it and has seen no credit come back for a while
@@ -2976,17 +3104,27 @@
 
   function automatic void finish_absorb();
     int n;
+    int held;
+    int expected;
     n = absorb_agent;
-    snoop_absorbed = snoop_link_total[n] - snoop_pin_total[n];
-    $display("bench: agent %0d held %0d snoops when its request ready fell, and the link sent %0d more before its credits ran out (REQ_QUEUE_DEPTH %0d)",
-             n, absorb_held_at_fall, snoop_link_total[n] - absorb_link_at_fall, request_depth);
-    $display("FIGURE snoop_absorbed %0d", snoop_absorbed);
+    held = snoops_held(n);
+    expected = absorb_rule(programmed[n][SNP], snoops_open[n]);
+    $display("bench: agent %0d held %0d snoops when its request ready fell and %0d once its credits ran out, with %0d request credits and %0d snoops open (REQ_QUEUE_DEPTH %0d)",
+             n, absorb_held_at_fall, held, programmed[n][SNP], snoops_open[n], request_depth);
+    if (absorb_figure) begin
+      snoop_absorbed = held;
+      $display("FIGURE snoop_absorbed %0d", held);
+    end
     if (rsize(P(n, SNP)) == 0) begin
       fail($sformatf("the link had no snoop left for agent %0d, so its credits were not spent", n));
     end
-    if (snoop_absorbed != absorb_expected) begin
-      rate_miss($sformatf("agent %0d absorbed %0d snoops before its request credits ran out, where its programmed %0d credits allow %0d",
-                     n, snoop_absorbed, programmed[n][SNP], absorb_expected));
+    if (snoops_open[n] != absorb_model_open || expected != absorb_expected) begin
+      fail($sformatf("agent %0d has %0d open snoops and %0d request credits at the pins, where the model has %0d open and allows %0d absorbed",
+                     n, snoops_open[n], programmed[n][SNP], absorb_model_open, absorb_expected));
+    end
+    if (held != expected) begin
+      rate_miss($sformatf("agent %0d absorbed %0d snoops with its request ready low, where its %0d request credits and %0d open snoops allow %0d",
+                     n, held, programmed[n][SNP], snoops_open[n], expected));
     end
   endfunction
 
@@ -3116,6 +3254,16 @@
         if (!drained()) begin
           fail($sformatf("traffic left at the end: %s", pending_summary()));
         end
+        if (rate_misses > 0) begin
+          fail($sformatf("snoop checks missed (%0d), the first: %s", rate_misses, rate_first_miss));
+        end
+        $display("bench: most open snoops seen at an edge, the presented one included: %0d %0d %0d %0d",
+                 open_most[0], open_most[1], open_most[2], open_most[3]);
+        $display("bench: most request credits returned ahead of the snoops taken, answered or discarded: %0d %0d %0d %0d",
+                 credit_lead_most[0], credit_lead_most[1], credit_lead_most[2], credit_lead_most[3]);
+        if (failed) begin
+          return 1'b0;
+        end
         $display("FIGURE cycles %0d", tick);
         $display("bench: %s passed after %0d link cycles", test_name, tick);
         $display("BENCH PASS");
@@ -3502,6 +3650,40 @@
     end
   endfunction
 
+  // Agent response pins
+  function automatic logic [31:0] noise32();
+    logic [31:0] x;
+    x = noise_state;
+    x = x ^ (x << 13);
+    x = x ^ (x >> 17);
+    x = x ^ (x << 5);
+    noise_state = x;
+    return x;
+  endfunction
+
+  // Drive random values on each agent's D2H response pins in every link cycle but the last one before its
+  // edge, since the block may read them only at the agent's own edges. Half of the UQIDs are those of the
+  // agent's last snoops, because a value drawn from all 4096 would seldom meet an open snoop. The real
+  // values stay on while the divider phase has not been seen since a link reset, because the phase may
+  // move at that reset.
+  function automatic void rsp_pin_step();
+    for (int n = 0; n < 4; n++) begin
+      logic last;
+      last = n < 2 ? phase[0] == 1'b1 : phase == 2'd3;
+      if (rsp_noise && phase_fresh && div_checks && !last) begin
+        logic [31:0] value;
+        value = noise32();
+        x_agt_d2h_rsp_valid[n] = value[0];
+        x_agt_d2h_rsp_opcode[n] = value[5:1];
+        x_agt_d2h_rsp_uqid[n] = value[18] ? recent_uqid[n][value[21:19]] : value[17:6];
+      end else begin
+        x_agt_d2h_rsp_valid[n] = b_agt_d2h_rsp_valid[n];
+        x_agt_d2h_rsp_opcode[n] = b_agt_d2h_rsp_opcode[n];
+        x_agt_d2h_rsp_uqid[n] = b_agt_d2h_rsp_uqid[n];
+      end
+    end
+  endfunction
+
   // Link clock
   always @(posedge clk_link) begin
     if (!(finished || failed)) begin
@@ -3533,6 +3715,7 @@
     command_step();
     link_h2d_next();
     link_d2h_next();
+    rsp_pin_step();
     if (tick > MAX_TICKS) begin
       fail("watchdog: the run took too many link cycles");
     end
@@ -3543,6 +3726,7 @@
     string path;
     string vector_dir;
     int handle;
+    int noise_value;
     failed = 1'b0;
     finished = 1'b0;
     checks_on = 1'b0;
@@ -3555,6 +3739,10 @@
       period_ns = 1.0;
     end
     verbose = $test$plusargs("verbose");
+    rsp_noise = 1'b1;
+    if ($value$plusargs("rsp_noise=%d", noise_value)) begin
+      rsp_noise = noise_value != 0;
+    end
     if (!$value$plusargs("trace=%d", trace_until)) begin
       trace_until = 0;
     end
@@ -3566,6 +3754,7 @@
     if (rng_state == 32'd0) begin
       rng_state = 32'd1;
     end
+    noise_state = mix(32'(seed) ^ 32'h6A09E667) | 32'd1;
     for (int i = 0; i < VECTOR_DEPTH; i++) begin
       vectors[i] = '0;
     end
@@ -3581,11 +3770,18 @@
     $fclose(handle);
     $readmemh(path, vectors);
     $display("bench: test %s seed %0d from %s, link clock %0.3f ns", test_name, seed, path, period_ns);
+    if (rsp_noise) begin
+      $display("bench: agent response pins random between agent edges");
+    end else begin
+      $display("bench: agent response pins held between agent edges (+rsp_noise=0)");
+    end
 
     phase = 2'd0;
     phase_locked = 1'b0;
+    phase_fresh = 1'b0;
     div_checks = 1'b0;
     agent_edge = '0;
+    link_fall_tick = 0;
     edge_prev = '0;
     for (int pin = 0; pin < 6; pin++) begin
       reset_left[pin] = 0;
@@ -3673,10 +3869,21 @@
         uqid_flags[n][u] = '0;
         poison_owed[n][u] = 2'd0;
         link_seen[n][u] = '0;
+        snoop_open[n][u] = OPEN_NONE;
       end
       poison_required[n] = 0;
       snoop_credited[n] = 0;
       snoop_credits_back[n] = 0;
+      credit_lead_most[n] = 0;
+      snoops_open[n] = 0;
+      open_most[n] = 0;
+      agent_fall_tick[n] = 0;
+      x_agt_d2h_rsp_opcode[n] = '0;
+      x_agt_d2h_rsp_uqid[n] = '0;
+      recent_index[n] = 0;
+      for (int i = 0; i < 8; i++) begin
+        recent_uqid[n][i] = '0;
+      end
       beat_gap[n] = 0;
       beat_wait[n] = 0;
     end
diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -94,7 +94,8 @@
 MIN_APB_RESET = 4
 
 HOST_LATENCY = 40
-OPEN_SNOOPS = 8
+OPEN_SNOOPS = ref.OPEN_SNOOPS
+PORT_SNOOPS = ref.PORT_SNOOPS
 RSP_I_HIT_SE = 0b00101
 ROOT = Path(__file__).resolve().parent.parent
 
@@ -108,7 +109,7 @@
     return int(found.group(1))
 
 
-DEPTH = request_queue_depth()
+DEPTH = None
 READ_OPCODES = (2, 3, 4)
 ALL_OPCODES = tuple(range(0, 13))
 SNOOP_DATA_OPCODES = (1, 2)
@@ -514,26 +515,33 @@
         self.emit(OP_FLOOD, field(ref.AGENTS, 0, 3) | field(1, 31, 1))
 
     # Snoop rate
-    def snoop_window(self, kind, agent=0, ports=0, link_full=False, kept=0, backlog=0, length=None):
+    def snoop_window(self, kind, agent=0, ports=0, link_full=False, kept=0, backlog=0, length=None,
+                     quiet=False):
         """Counts snoops at the link and at every agent's pins over a window of link cycles.
 
         Agents in ports must take a snoop at every agent edge, the link must carry one every cycle when
         link_full is set, agents in kept must not be slower than in the window with every agent running,
-        and agents in backlog must still have snoops waiting at the link when the window ends.
+        and agents in backlog must still have snoops waiting at the link when the window ends. A quiet
+        window makes the same checks and prints no figures.
         """
         length = RATE_WINDOW if length is None else length
         payload = (field(kind, 0, 2) | field(agent, 2, 2) | field(length, 4, 16) | field(ports, 20, 4)
-                   | field(int(link_full), 24, 1) | field(kept, 25, 4) | field(backlog, 29, 4))
+                   | field(int(link_full), 24, 1) | field(kept, 25, 4) | field(backlog, 29, 4)
+                   | field(int(quiet), 34, 1))
 
         # Carry the third kind bit apart at bit 33, so that the first four kinds keep their encoding
         payload |= field(kind >> 2, 33, 1)
         self.emit(OP_SNOOP_WINDOW, payload)
 
-    def absorb(self, agent, timeout=2000):
+    def absorb(self, agent, timeout=2000, figure=False):
         """Waits until the link has spent the agent's request credits, with its request ready held low, and
-        checks that the block then holds exactly the programmed request credits' worth of snoops."""
-        expected = self.block.programmed_credits(agent)[0]
-        self.emit(OP_ABSORB, field(agent, 0, 2) | field(expected, 2, 8) | field(timeout, 10, 20))
+        checks that the block then holds the programmed request credits' worth of snoops plus what the port
+        loads under the open-snoop limit. The bench works the count out from the open snoops that it sees,
+        and the model's count and open snoops go along for comparison."""
+        expected = self.block.snoops_absorbed(agent)
+        held_open = self.block.open[agent].held_open()
+        self.emit(OP_ABSORB, field(agent, 0, 2) | field(expected, 2, 8) | field(timeout, 10, 20)
+                  | field(held_open, 30, 6) | field(int(figure), 36, 1))
 
 
 # Tests
@@ -1017,6 +1025,7 @@
     b.credits()
     b.check_config()
     b.check_counters()
+    link_reset_port_case(b)
 
     b.say("APB in reset")
     b.reset(RESET_LINK, link=250, background=True)
@@ -1049,6 +1058,59 @@
     b.finish()
 
 
+def link_reset_port_case(b):
+    """rst_link_n while agent 2's port holds two snoops that it has not taken, its queue is full behind them,
+    and the block's RspIHitI to a snoop of the disabled agent 3 waits at the link. The credits come back at
+    the programmed counts, and nothing from before the reset is presented or answered after it."""
+    agent = 2
+    other = 3
+    other_id = b.block.cache_id_of(other)
+    b.say("link reset, port")
+    b.link_ready(100)
+    b.drain()
+    b.credits()
+    b.rule(RULE_STRICT, 1)
+
+    # Fill the queue and the port, with one more snoop waiting for a credit that the link layer then drops
+    b.mode(KNOB_H2D_READY[0], 0, agent)
+    stale = []
+    for _ in range(b.block.programmed_credits(agent)[0] + PORT_SNOOPS + 1):
+        b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+        stale.append((agent, b.last_uqid))
+    b.absorb(agent)
+    b.stop()
+    stale.pop()
+
+    # Hold a block answer at the link
+    b.mode(KNOB_LINK_READY[1], 0)
+    b.apb_write(ref.REG_MAP + 4 * other, other_id)
+    b.snoop(cache_id=other_id, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+    stale.append((other, b.last_uqid))
+    b.wait(60)
+
+    b.reset(RESET_LINK)
+    b.credits()
+    b.mode(KNOB_LINK_READY[1], 100)
+    b.mode(KNOB_H2D_READY[0], 100, agent)
+    b.wait(200)
+    b.apb_write(ref.REG_MAP + 4 * other, 0x100 | other_id)
+
+    # Fresh snoops go through, and the link carries nothing for the old ones
+    fresh = []
+    for target in (agent, other):
+        b.snoop(target, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+        fresh.append((target, b.last_uqid))
+    b.drain()
+    b.credits()
+    for target, uqid in fresh:
+        b.block.open[target].snoop_taken(uqid)
+        b.block.open[target].response_taken(uqid, RSP_I_HIT_SE)
+    for target, uqid in stale + fresh:
+        b.expect(target, uqid)
+    b.rule(RULE_STRICT, 0)
+    b.link_ready(70)
+
+
 def test_reset_agent(b):
     b.power_up()
     b.all_agents(KNOB_H2D_READY[0], 80)
@@ -1393,6 +1455,48 @@
         opens.line_left(uqid)
 
 
+# Link cycles of the agent resets with snoops in the port, long enough for a snoop to arrive during them
+PORT_RESET = 100
+
+
+def reset_port_cases(b):
+    """An agent reset while the port holds two snoops that the agent has not taken, one presented and one
+    behind it, with the queue full behind them, one more waiting at the link for a credit and one sent
+    during the reset. Each gets exactly one RspIHitI, every request credit comes back, and none of them is
+    presented after the reset."""
+    for agent in range(ref.AGENTS):
+        opens = b.block.open[agent]
+        b.say(f"S2 port {agent}")
+        b.drain()
+        b.mode(KNOB_H2D_READY[0], 0, agent)
+        stale = []
+        for _ in range(b.block.programmed_credits(agent)[0] + PORT_SNOOPS + 1):
+            b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+            stale.append(b.last_uqid)
+        b.absorb(agent)
+
+        # Send one more once the reset acts, which the block answers itself
+        b.reset(RESET_AGENT[agent], agent=PORT_RESET, background=True)
+        b.block.agent_in_reset[agent] = True
+        b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE, wait=40)
+        stale.append(b.last_uqid)
+        b.block.agent_in_reset[agent] = False
+        b.mode(KNOB_H2D_READY[0], 100, agent)
+        b.wait(PORT_RESET)
+
+        fresh = []
+        for _ in range(3):
+            b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+            fresh.append(b.last_uqid)
+        b.drain()
+        b.credits()
+        for uqid in fresh:
+            opens.snoop_taken(uqid)
+            opens.response_taken(uqid, RSP_I_HIT_SE)
+        for uqid in stale + fresh:
+            b.expect(agent, uqid)
+
+
 def dirty_evict(b, agent):
     """A DirtyEvict whose GO_WritePull carries a UQID apart from the agent's snoops."""
     uqid = (agent + 2) % ref.AGENTS << 10 | 0x200 | b.pull_seq
@@ -1565,6 +1669,7 @@
     pull_state_sweep(b)
     reset_snoop_cases(b)
     reset_many_cases(b)
+    reset_port_cases(b)
     reset_pull_cases(b)
     reset_reused_uqid_cases(b)
     b.link_ready(100)
@@ -1672,43 +1777,103 @@
             b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
 
 
-def test_snoop_rate(b):
-    b.power_up()
-    b.all_agents(KNOB_RSP_DELAY, 0)
-    b.all_agents(KNOB_OUTBOX, 16)
+# Agent cycles that the answers wait in the stalls with open snoops, far longer than the stall takes to
+# settle, and the open snoops that the agent holds in them
+OPEN_HOLD_DELAY = 400
+OPEN_HELD = (6, 7, 8)
+OPEN_AGENTS = (0, 2)
+CREDIT_AGENT = 1
+LOW_CREDITS = 2
 
-    # Each agent alone
-    for agent in range(ref.AGENTS):
-        b.say(f"alone {agent}")
-        snoop_backlog(b, [agent], (RATE_SETTLE + RATE_WINDOW) // AGENT_PERIOD[agent] + 32)
-        b.wait(RATE_SETTLE)
-        b.snoop_window(WINDOW_ALONE, agent, ports=1 << agent, backlog=1 << agent)
-        b.stop()
-        b.drain()
-        b.credits()
 
-    # All four agents, then agent 0 held until its credits are spent, then released
-    stalled = 0
+def snoop_alone(b, agent, quiet=False):
+    b.say(f"alone {agent}")
+    snoop_backlog(b, [agent], (RATE_SETTLE + RATE_WINDOW) // AGENT_PERIOD[agent] + 32)
+    b.wait(RATE_SETTLE)
+    b.snoop_window(WINDOW_ALONE, agent, ports=1 << agent, backlog=1 << agent, quiet=quiet)
+    b.stop()
+    b.drain()
+    b.credits()
+
+
+def snoop_stall(b, stalled, quiet=False):
+    """All four agents, then one held until its request credits are spent while the other three run on,
+    then released."""
     others = 0xF & ~(1 << stalled)
     b.say("all agents")
     snoop_backlog(b, range(ref.AGENTS), 800)
     b.wait(RATE_SETTLE)
-    b.snoop_window(WINDOW_ALL, link_full=True, backlog=0xF)
+    b.snoop_window(WINDOW_ALL, link_full=True, backlog=0xF, quiet=quiet)
 
     b.say(f"agent {stalled} stalled")
     b.mode(KNOB_H2D_READY[0], 0, stalled)
-    b.absorb(stalled)
+    b.absorb(stalled, figure=not quiet)
     b.wait(RATE_SETTLE)
-    b.snoop_window(WINDOW_STALLED, stalled, ports=others, link_full=True, kept=others, backlog=0xF)
+    b.snoop_window(WINDOW_STALLED, stalled, ports=others, link_full=True, kept=others, backlog=0xF, quiet=quiet)
 
     b.say(f"agent {stalled} released")
     b.mode(KNOB_H2D_READY[0], 100, stalled)
     b.wait(RATE_SETTLE)
-    b.snoop_window(WINDOW_RELEASED, stalled, link_full=True, backlog=0xF)
+    b.snoop_window(WINDOW_RELEASED, stalled, link_full=True, backlog=0xF, quiet=quiet)
     b.stop()
     b.drain()
     b.credits()
 
+
+def open_stall(b, agent, held):
+    """The agent takes held snoops without answering them yet and then holds its request ready low, so the
+    port loads only what the open-snoop limit leaves."""
+    opens = b.block.open[agent]
+    b.say(f"open {held} agent {agent}")
+    b.mode(KNOB_RSP_DELAY, OPEN_HOLD_DELAY, agent)
+    taken = []
+    for _ in range(held):
+        b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+        taken.append(b.last_uqid)
+    b.trigger(agent, EVENT_SNOOP_TAKEN, taken[-1])
+    for uqid in taken:
+        opens.snoop_taken(uqid)
+    b.mode(KNOB_H2D_READY[0], 0, agent)
+    b.wait(2 * AGENT_PERIOD[agent])
+
+    snoop_backlog(b, [agent], b.block.programmed_credits(agent)[0] + PORT_SNOOPS + 4)
+    b.absorb(agent)
+    b.mode(KNOB_RSP_DELAY, 0, agent)
+    b.mode(KNOB_H2D_READY[0], 100, agent)
+    b.drain()
+    b.credits()
+    for uqid in taken:
+        opens.response_taken(uqid, RSP_I_HIT_SE)
+
+
+def credit_stalls(b, agent):
+    """A CREDIT_N write takes effect at the next link reset, first with a low request count and then with
+    the highest that the register accepts, after which the rates hold."""
+    for count in (LOW_CREDITS, DEPTH):
+        b.say(f"CREDIT_{agent} {count}")
+        b.apb_write(ref.REG_CREDIT + 4 * agent, 0x00400800 | count)
+        b.reset(RESET_LINK)
+        b.credits()
+        if count == DEPTH:
+            snoop_alone(b, agent, quiet=True)
+            snoop_stall(b, agent, quiet=True)
+            continue
+        b.mode(KNOB_H2D_READY[0], 0, agent)
+        snoop_backlog(b, [agent], count + PORT_SNOOPS + 4)
+        b.absorb(agent)
+        b.mode(KNOB_H2D_READY[0], 100, agent)
+        b.drain()
+        b.credits()
+
+
+def test_snoop_rate(b):
+    b.power_up()
+    b.all_agents(KNOB_RSP_DELAY, 0)
+    b.all_agents(KNOB_OUTBOX, 16)
+    for agent in range(ref.AGENTS):
+        snoop_alone(b, agent)
+    snoop_stall(b, 0)
+
     # One fast and one slow agent alone, answering as late as the open-snoop limit allows
     for agent in LATE_AGENTS:
         b.say(f"late {agent}")
@@ -1727,6 +1892,11 @@
         b.drain()
         b.credits()
         b.mode(KNOB_RSP_DELAY, 0, agent)
+
+    for agent in OPEN_AGENTS:
+        for held in OPEN_HELD:
+            open_stall(b, agent, held)
+    credit_stalls(b, CREDIT_AGENT)
     b.mark(MARK_SNOOP_FIGURES)
     b.finish()
 
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,7 +12,7 @@
 # Register reset values, refused and accepted writes, unlisted addresses, a map write refused with a read outstanding, debug registers, no-entry, unmapped and disabled-agent errors with their counters and error log, a shared cache ID, a CQID made live twice, and a map write refused while a write record is open.
 +test=registers +seed=1
 
-# The link reset alone in mid-traffic with non-default credits and map kept, an unmapped message taken in the first cycle after it, APB accesses refused during a long link reset, and both resets together loading the reset values.
+# The link reset alone in mid-traffic with non-default credits and map kept, an unmapped message taken in the first cycle after it, then a link reset while an agent's port holds two snoops not taken with its queue full behind them and a block answer waits at the link, after which the credits come back at the programmed counts and nothing from before is presented or answered. APB accesses refused during a long link reset, and both resets together loading the reset values.
 +test=reset_link +seed=1
 
 # Each agent reset alone in mid-traffic at its minimum length, snoops arriving during a long agent reset answered with RspIHitI, and orphans that absorb old answers while the agent reuses their CQIDs.
@@ -33,5 +33,5 @@
 # The same random run with another seed.
 +test=random +seed=3
 
-# A DirtyEvict on every tracker entry with its debug state read while the GO_WritePull is held. Agent resets at the minimum length, after random traffic and at a random offset, with a snoop open: a SnpInv taken and not answered, an answer taken but still inside the block, a RspIFwdM with none of its line or beat 0 only, and eight RspIFwdM owed at once. Ten snoops per agent answered without a promise before a reset. Then with a DirtyEvict's GO_WritePull open: queued in the block, presented at the port, taken with no line and with beat 0 only, a GO_WritePull that arrives for an orphan entry, and 32 pulls of agent 3 that reuse the UQID of the line completed just before.
+# A DirtyEvict on every tracker entry with its debug state read while the GO_WritePull is held. Agent resets at the minimum length, after random traffic and at a random offset, with a snoop open: a SnpInv taken and not answered, an answer taken but still inside the block, a RspIFwdM with none of its line or beat 0 only, and eight RspIFwdM owed at once. Ten snoops per agent answered without a promise before a reset. A reset while the port holds two snoops not taken, the queue full behind them, one more waiting for a credit and one sent during the reset, each answered once with RspIHitI. Then with a DirtyEvict's GO_WritePull open: queued in the block, presented at the port, taken with no line and with beat 0 only, a GO_WritePull that arrives for an orphan entry, and 32 pulls of agent 3 that reuse the UQID of the line completed just before.
 +test=reset_open +seed=1 +verilator+rand+reset+2
diff -ruN a/tb/runs_more.txt b/tb/runs_more.txt
--- a/tb/runs_more.txt
+++ b/tb/runs_more.txt
@@ -3,5 +3,5 @@
 # Every counter driven to 0xFFFE, then to 0xFFFF and past it, several at once on the snoop, response and data channels, with the counters and the error log kept by presetn alone and cleared by rst_link_n alone.
 +test=counters +seed=1
 
-# Snoops at the full rate: each agent alone takes one at every agent edge, all four together fill the link's one a cycle, agent 0 with its request ready held low absorbs exactly its request credits while the other three keep their rates, and then takes snoops again.
+# Snoops at the full rate: each agent alone takes one at every agent edge, all four together fill the link's one a cycle, agent 0 with its request ready held low absorbs its request credits and the two snoops of its port while the other three keep their rates, and then takes snoops again. Agents 0 and 2 answering 6 agent cycles late still take one at every edge. Stalls with 6, 7 and 8 snoops held open absorb the credits and what the open-snoop limit leaves the port. Agent 1's request credits written low and then at REQ_QUEUE_DEPTH, each followed by a link reset and a stall, with the rates checked again.
 +test=snoop_rate +seed=1
