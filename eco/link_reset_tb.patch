Bench of the link reset change, applied by make after eco/scan_clk_tb.patch to a copy of tb/ (doc/interface.rst)

New: rule 3 makes the link layer hold its three H2D valids high, with messages for cache ID 15, and its D2H readies
low, and the late agents of rule 2 hold their D2H valids and H2D readies high, from the fall of rst_link_n until the
link's H2D readies have fallen. The bench takes that edge as the link side's entry into reset and checks that the
link's D2H valids and every agent port's H2D valids and D2H readies are low from it to the pin's rise, since a held
pin still high after it would be a transfer into logic in reset. Transfers at the held pins before then are counted
and left out of the model, which drops them with the reset. The run reset_link_handover uses it, in
tb/runs_more.txt.
New check: the link's H2D readies stay low to the 19th link edge after rst_link_n rises (LINK_TAIL), since the link
side leaves reset at the 18th.
Bound that moves: the link's H2D readies, D2H valids and credit returns are low from the 9th link cycle of a link
reset (LINK_ONSET) instead of the 5th, since the link side now enters reset at the 8th link edge at the latest.

diff -ruN a/tb/dcoh_tb.sv b/tb/dcoh_tb.sv
--- a/tb/dcoh_tb.sv
+++ b/tb/dcoh_tb.sv
@@ -750,6 +750,21 @@
   logic [3:0] late_release;
   int late_moves [4];
 
+  // A link reset met with traffic at the pins: with rule 3 the link layer holds its three H2D valids high, with
+  // messages for cache ID 15, which no agent holds, and the late agents hold their D2H valids and H2D readies high,
+  // from the pin's fall until the link's H2D readies have fallen
+  localparam int LINK_ONSET = 9;
+  // The link side leaves reset at the 18th link edge after rst_link_n rises, and the H2D readies rise at the 19th
+  localparam int LINK_TAIL = 19;
+  logic link_hold;
+  logic link_holding;
+  logic [3:0] hold_agents;
+  int link_stop_tick;
+  int port_last_high [4];
+  int link_hold_moves;
+  int link_last_move;
+  logic [2:0] link_d2h_last;
+
   // Measurements
   int probe_tick [4];
   logic [3:0] probe_waiting;
@@ -1201,6 +1216,15 @@
     late_waiting = '0;
     late_stopped = '0;
     late_release = '0;
+    link_holding = link_hold && checks_on;
+    hold_agents = link_holding ? late_agents : 4'b0000;
+    link_stop_tick = -1;
+    link_hold_moves = 0;
+    link_last_move = -1;
+    link_d2h_last = '0;
+    for (int n = 0; n < 4; n++) begin
+      port_last_high[n] = -1;
+    end
     for (int n = 0; n < 4; n++) begin
       agent_reset_start(n, 1'b0);
       for (int u = 0; u < 4096; u++) begin
@@ -1335,7 +1359,7 @@
     if (!checks_on) begin
       return;
     end
-    if (pin_low_ticks[PIN_LINK] >= 5) begin
+    if (pin_low_ticks[PIN_LINK] >= LINK_ONSET) begin
       if (s_lnk_h2d_ready !== 3'b000) begin
         fail("H2D ready high during the link reset");
       end
@@ -1346,7 +1370,12 @@
         fail("credit returned during the link reset");
       end
     end
-    if (!pin_low[PIN_LINK] && !link_ready_seen) begin
+    if (!pin_low[PIN_LINK] && !link_ready_seen && tick - release_tick[PIN_LINK] <= LINK_TAIL) begin
+      if (s_lnk_h2d_ready !== 3'b000) begin
+        fail($sformatf("H2D ready %b %0d link cycles after the link reset, before the link side leaves it at the 18th link edge",
+                       s_lnk_h2d_ready, tick - release_tick[PIN_LINK]));
+      end
+    end else if (!pin_low[PIN_LINK] && !link_ready_seen) begin
       if (s_lnk_h2d_ready === 3'b111) begin
         link_ready_seen = 1'b1;
       end else if (tick > release_tick[PIN_LINK] + LINK_WAKE) begin
@@ -1415,6 +1444,94 @@
     end
   endfunction
 
+  // Follow a link reset met with traffic. The link side enters reset at the link edge at which the link's H2D
+  // readies fall, and the link's D2H valids fall at that edge too. The logic behind an agent port includes the link
+  // side, so from then to the pin's rise every agent port's H2D valids and D2H readies must be low: the held agents
+  // keep their D2H valids and H2D readies high up to that edge, so any of them still high after it is a transfer.
+  // Transfers at the held pins before then are counted and left out of the model, which drops them with the reset.
+  function automatic void link_hold_step();
+    if (!link_holding) begin
+      return;
+    end
+    if (link_stop_tick < 0) begin
+      for (int n = 0; n < 4; n++) begin
+        if ((s_agt_h2d_valid[n] | s_agt_d2h_ready[n]) !== 3'b000) begin
+          port_last_high[n] = tick - link_fall_tick;
+        end
+      end
+      if (s_lnk_h2d_ready !== 3'b000) begin
+        link_hold_moves += $countones(s_lnk_h2d_ready & {b_lnk_h2d_dat_valid, b_lnk_h2d_rsp_valid, b_lnk_h2d_req_valid});
+        link_last_move = tick - link_fall_tick;
+        link_d2h_last = s_lnk_d2h_valid;
+        return;
+      end
+      link_stop_tick = tick;
+      hold_agents = 4'b0000;
+      $display("bench: link reset met with traffic: the link took %0d transfers, the last at link edge %0d after the pin fell, and its H2D readies fell at that edge, with its D2H valids %b before it; the H2D valids or D2H readies of agents 0 to 3 were last high at link edges %0d, %0d, %0d and %0d (-1: none after the pin fell)",
+               link_hold_moves, link_last_move, link_d2h_last, port_last_high[0], port_last_high[1], port_last_high[2], port_last_high[3]);
+    end
+    if (!pin_low[PIN_LINK]) begin
+      link_holding = 1'b0;
+      return;
+    end
+    if (s_lnk_d2h_valid !== 3'b000) begin
+      fail($sformatf("link D2H valids %b high after the link's H2D readies fell at link edge %0d after rst_link_n fell",
+                     s_lnk_d2h_valid, link_stop_tick - link_fall_tick - 1));
+    end
+    for (int n = 0; n < 4; n++) begin
+      if (s_agt_h2d_valid[n] !== 3'b000 || s_agt_d2h_ready[n] !== 3'b000) begin
+        fail($sformatf("agent %0d H2D valids %b or D2H readies %b high %0d link cycles after the link's H2D readies fell at link edge %0d after rst_link_n fell: the port takes transfers after the link side has entered reset",
+                       n, s_agt_h2d_valid[n], s_agt_d2h_ready[n], tick - link_stop_tick + 1, link_stop_tick - link_fall_tick - 1));
+      end
+    end
+  endfunction
+
+  // Drive the held pins, after the link layer and the agents have set theirs, and drop them when the link's H2D
+  // readies have fallen
+  function automatic void link_hold_drive();
+    if (link_holding && link_stop_tick < 0) begin
+      b_lnk_h2d_req_valid = 1'b1;
+      b_lnk_h2d_req_cache_id = 4'hF;
+      b_lnk_h2d_req_opcode = 3'd2;
+      b_lnk_h2d_req_address = 46'h0F0F0F0F00;
+      b_lnk_h2d_req_uqid = 12'hF00;
+      b_lnk_h2d_rsp_valid = 1'b1;
+      b_lnk_h2d_rsp_cache_id = 4'hF;
+      b_lnk_h2d_rsp_opcode = 4'd1;
+      b_lnk_h2d_rsp_data = 12'd0;
+      b_lnk_h2d_rsp_cqid = 12'd0;
+      b_lnk_h2d_dat_valid = 1'b1;
+      b_lnk_h2d_dat_cache_id = 4'hF;
+      b_lnk_h2d_dat_cqid = 12'd0;
+      b_lnk_h2d_dat_poison = 1'b0;
+      b_lnk_h2d_dat_data = '0;
+      b_lnk_d2h_req_ready = 1'b0;
+      b_lnk_d2h_rsp_ready = 1'b0;
+      b_lnk_d2h_dat_ready = 1'b0;
+    end else if (link_holding && link_stop_tick == tick) begin
+      b_lnk_h2d_req_valid = 1'b0;
+      b_lnk_h2d_rsp_valid = 1'b0;
+      b_lnk_h2d_dat_valid = 1'b0;
+    end
+    for (int n = 0; n < 4; n++) begin
+      if (hold_agents[n]) begin
+        b_agt_d2h_req_valid[n] = 1'b1;
+        b_agt_d2h_rsp_valid[n] = 1'b1;
+        b_agt_d2h_dat_valid[n] = 1'b1;
+        b_agt_h2d_req_ready[n] = 1'b1;
+        b_agt_h2d_rsp_ready[n] = 1'b1;
+        b_agt_h2d_dat_ready[n] = 1'b1;
+      end else if (link_holding && link_stop_tick == tick && late_agents[n]) begin
+        b_agt_d2h_req_valid[n] = 1'b0;
+        b_agt_d2h_rsp_valid[n] = 1'b0;
+        b_agt_d2h_dat_valid[n] = 1'b0;
+        b_agt_h2d_req_ready[n] = 1'b0;
+        b_agt_h2d_rsp_ready[n] = 1'b0;
+        b_agt_h2d_dat_ready[n] = 1'b0;
+      end
+    end
+  endfunction
+
   // Divider phase
   function automatic void phase_step();
     logic [1:0] predicted;
@@ -1567,6 +1684,9 @@
 
   function automatic void link_h2d_transfers();
     logic [2:0] valid;
+    if (link_holding && link_stop_tick < 0) begin
+      return;
+    end
     valid = {b_lnk_h2d_dat_valid, b_lnk_h2d_rsp_valid, b_lnk_h2d_req_valid};
     for (int step = 0; step < 3; step++) begin
       int ch;
@@ -2624,7 +2744,7 @@
       end
       $display("bench: snoop latency to agent %0d: %0d link cycles", n, latency);
     end
-    if (!agent_edge[n]) begin
+    if (!agent_edge[n] || hold_agents[n]) begin
       return;
     end
     if (checks_on && idle_armed[n]) begin
@@ -3367,6 +3487,7 @@
     case (rule)
       0: strict_rules = value != 0;
       2: late_agents[agent] = value != 0;
+      3: link_hold = value != 0;
       default: beat_gap[agent] = value;
     endcase
   endfunction
@@ -3872,6 +3993,7 @@
     agent_pin_checks();
     reset_checks();
     late_reset_step();
+    link_hold_step();
     snoop_rate_step();
     link_h2d_transfers();
     credit_step();
@@ -3886,6 +4008,7 @@
     link_h2d_next();
     link_d2h_next();
     rsp_pin_step();
+    link_hold_drive();
     if (tick > MAX_TICKS) begin
       fail("watchdog: the run took too many link cycles");
     end
@@ -3996,6 +4119,10 @@
     trigger_event = 0;
     trigger_uqid = '0;
     late_agents = '0;
+    link_hold = 1'b0;
+    link_holding = 1'b0;
+    hold_agents = '0;
+    link_stop_tick = -1;
     late_waiting = '0;
     late_moved = '0;
     late_stopped = '0;
diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -64,6 +64,7 @@
 RULE_STRICT = 0
 RULE_BEAT_GAP = 1
 RULE_LATE_RESET = 2
+RULE_LINK_HOLD = 3
 
 # Agent-side events that OP_TRIGGER waits for
 EVENT_SNOOP_TAKEN = 0
@@ -1813,6 +1814,46 @@
     b.finish()
 
 
+# A link reset met with traffic: the link layer holds its H2D valids, and agents 0 (500 MHz) and 2 (250 MHz) hold
+# their D2H valids and H2D readies, from the pin's fall until the block's readies and valids at that port fall. The
+# pin falls at each phase of the divided clocks, twice.
+LINK_HOLD_AGENTS = (0, 2)
+LINK_HOLD_REQUESTS = 12
+LINK_HOLD_SNOOPS = 4
+
+
+def link_hold_case(b, phase):
+    """Requests, snoops, answers and lines of agents 0 and 2 in flight when rst_link_n falls at its minimum length.
+    The link layer takes every D2H message until the pin falls and none after it, so the messages that reach the
+    link's egress in the reset's onset keep its D2H valids high."""
+    b.say(f"link hold {phase}")
+    random_lead_in(b)
+    for agent in LINK_HOLD_AGENTS:
+        agent_knobs(b, agent, rsp_delay=2, dat_delay=3, outbox=40)
+        for _ in range(LINK_HOLD_REQUESTS):
+            b.request(agent)
+        for _ in range(LINK_HOLD_SNOOPS):
+            b.snoop(agent, opcode=2, answer=ref.RSP_I_FWD_M)
+    b.wait(30)
+    b.reset(RESET_LINK, phase=phase)
+    for agent in LINK_HOLD_AGENTS:
+        agent_knobs(b, agent)
+    b.drain()
+    b.credits()
+
+
+def test_reset_link_handover(b):
+    b.power_up()
+    b.rule(RULE_STRICT, 1)
+    b.rule(RULE_LINK_HOLD, 1)
+    for agent in LINK_HOLD_AGENTS:
+        b.rule(RULE_LATE_RESET, 1, agent)
+    for _ in range(2):
+        for phase in range(4):
+            link_hold_case(b, phase)
+    b.finish()
+
+
 # Counters: each one driven to one below its limit, then to the limit and past it. Agents 0 to 2 are
 # disabled, and each of them and an unmapped cache ID take half of the count as snoops and half as
 # responses, while agent 3 takes data lines that match no entry, two beats each. Data lines are not
@@ -2054,6 +2095,7 @@
     "snoop_rate": (test_snoop_rate, (1,)),
     "reset_handover": (test_reset_handover, (1,)),
     "reset_staged_pull": (test_reset_staged_pull, (1,)),
+    "reset_link_handover": (test_reset_link_handover, (1,)),
 }
 
 
diff -ruN a/tb/runs_more.txt b/tb/runs_more.txt
--- a/tb/runs_more.txt
+++ b/tb/runs_more.txt
@@ -11,3 +11,6 @@
 
 # A write pull's line held in the port's staging by a full line buffer, its CQID reused by a second DirtyEvict once both beats are taken, then an agent reset: a poisoned line for the first pull and exactly one line for every write pull that the host issued.
 +test=reset_staged_pull +seed=1
+
+# rst_link_n alone at its minimum length, in mid-traffic, at each phase of the divided clocks: the link layer holds its H2D valids and agents 0 and 2 hold their D2H valids and H2D readies high through the pin's fall. Every agent port's valids and readies fall no later than the link's H2D readies, at whose edge the link side enters reset, the link's D2H valids fall with those readies, and all stay low to the pin's rise.
++test=reset_link_handover +seed=1
