Bench of the agent reset change, applied by make after eco/snoop_path_tb.patch to a copy of tb/ (doc/interface.rst)

New: rule 2 makes an agent go on handing over and taking messages after its reset pin falls, until the block's
valids and readies of that agent have all fallen, with two checks: the block closes none of the agent's snoops before
then, and the valids and readies stay low from then to the pin's rise. Command 0x1B checks that the link carried
exactly one response for a snoop and one line for each promise or issued write pull. The runs reset_handover and
reset_staged_pull use them, in tb/runs_more.txt, because tb/runs.txt already holds the twelve runs that sign-off
allows.
Bounds that move: a line taken at the pins more than 8 agent cycles before an agent reset may still be in the port's
staging, and be replaced by a poisoned line, when it is one of the last lines that the staging holds (D2H path and
request tracker, Port staging) and the line buffer has lately had no line free for the agent (D2H merging). A line
already seen at the link is never replaced (Agent reset and open transactions).

diff -ruN a/tb/dcoh_tb.sv b/tb/dcoh_tb.sv
--- a/tb/dcoh_tb.sv
+++ b/tb/dcoh_tb.sv
@@ -42,6 +42,8 @@
   localparam int PIN_APB = 5;
   localparam int OPEN_SNOOPS = 8;
   localparam int PORT_SNOOPS = 2;
+  localparam int RESERVED_LINES = 32;
+  localparam int SHARED_LINES = 128;
 
   typedef struct packed {
     logic [31:0] seq;
@@ -700,6 +702,10 @@
   int trigger_agent;
   int trigger_event;
   logic [11:0] trigger_uqid;
+  logic pull_issued [4][4096];
+  int line_order [4][4096];
+  int lines_done [4];
+  int full_tick [4];
 
   // Snoops taken by each agent and not yet closed by the block
   logic [1:0] snoop_open [4][4096];
@@ -736,6 +742,14 @@
   logic [2:0] h2d_hold [4];
   logic [349:0] h2d_hold_pins [4];
 
+  // Agents that go on handing over after their reset pin falls, until the block's valids and readies fall
+  logic [3:0] late_agents;
+  logic [3:0] late_waiting;
+  logic [3:0] late_moved;
+  logic [3:0] late_stopped;
+  logic [3:0] late_release;
+  int late_moves [4];
+
   // Measurements
   int probe_tick [4];
   logic [3:0] probe_waiting;
@@ -984,6 +998,7 @@
 
   function automatic void line_complete(int n, logic [11:0] u);
     trigger_note(n, EV_LINE_TAKEN, u);
+    line_order[n][u] = lines_done[n];
     if (snoop_open[n][u] == OPEN_LINE_OWED) begin
       close_snoop(n, u);
     end
@@ -994,10 +1009,48 @@
     line_tick[n][u] = tick;
   endfunction
 
-  // A line taken at the pins this recently may still be in the port's
-  // staging when the reset acts, and is then replaced by a poisoned line
+  // A line taken at the pins this recently may still be in the port's staging when the reset acts, and is then
+  // replaced by a poisoned line. So may one of the last lines that the staging holds (two on agents 0 and 1, one on
+  // agents 2 and 3) when the line buffer has lately had no line free for the agent.
+  function automatic logic in_staging(int n, int taken, int order);
+    int window;
+    window = n < 2 ? 16 : 32;
+    if (tick - taken < window) begin
+      return 1'b1;
+    end
+    return lines_done[n] - order < (n < 2 ? 2 : 1) && full_tick[n] >= taken && tick - full_tick[n] < window;
+  endfunction
+
   function automatic logic line_recent(int n, int u);
-    return tick - line_tick[n][u] < (n < 2 ? 16 : 32);
+    return link_seen[n][u][12:9] == 4'd0 && in_staging(n, line_tick[n][u], line_order[n][u]);
+  endfunction
+
+  // Note the last link cycle in which an agent may have found no line free in the line buffer, counting every
+  // line taken at its pins and not yet seen at the link as held
+  function automatic void buffer_step();
+    int held [4];
+    int total;
+    int shared;
+    total = 0;
+    for (int n = 0; n < 4; n++) begin
+      total += rsize(ED(n, DAT));
+    end
+    if (total < RESERVED_LINES + SHARED_LINES) begin
+      return;
+    end
+    shared = 0;
+    for (int n = 0; n < 4; n++) begin
+      held[n] = 0;
+      for (int i = 0; i < rsize(ED(n, DAT)); i++) begin
+        held[n] += pool[slot(ED(n, DAT), i)].dead ? 0 : 1;
+      end
+      shared += held[n] > RESERVED_LINES ? held[n] - RESERVED_LINES : 0;
+    end
+    for (int n = 0; n < 4; n++) begin
+      if (shared >= SHARED_LINES && held[n] > RESERVED_LINES) begin
+        full_tick[n] = tick;
+      end
+    end
   endfunction
 
   // Close what the agent left open when its reset starts. The tolerant
@@ -1050,7 +1103,7 @@
       end
       if (keep_answers && ch == DAT) begin
         for (int i = 0; i < rsize(ED(n, ch)); i++) begin
-          if (tick - int'(pool[slot(ED(n, ch), i)].tick) < (n < 2 ? 16 : 32)) begin
+          if (in_staging(n, int'(pool[slot(ED(n, ch), i)].tick), int'(pool[slot(ED(n, ch), i)].need))) begin
             pool[slot(ED(n, ch), i)].maybe = 1'b1;
           end
         end
@@ -1145,12 +1198,16 @@
     b_lnk_h2d_req_valid = 1'b0;
     b_lnk_h2d_rsp_valid = 1'b0;
     b_lnk_h2d_dat_valid = 1'b0;
+    late_waiting = '0;
+    late_stopped = '0;
+    late_release = '0;
     for (int n = 0; n < 4; n++) begin
       agent_reset_start(n, 1'b0);
       for (int u = 0; u < 4096; u++) begin
         uqid_state[n][u] = 2'(UQ_FREE);
         uqid_flags[n][u] = '0;
         poison_owed[n][u] = 2'd0;
+        pull_issued[n][u] = 1'b0;
       end
       uqid_open[n] = 0;
       orphan_answers[n] = 0;
@@ -1212,7 +1269,13 @@
       port_reset_waiting[pin - 1] = checks_on;
       port_low_seen[pin - 1] = 1'b0;
       agent_fall_tick[pin - 1] = tick;
-      agent_reset_start(pin - 1, 1'b1);
+      if (late_agents[pin - 1] && !pin_low[PIN_LINK]) begin
+        late_waiting[pin - 1] = 1'b1;
+        late_moved[pin - 1] = 1'b0;
+        late_moves[pin - 1] = 0;
+      end else begin
+        agent_reset_start(pin - 1, 1'b1);
+      end
     end
   endfunction
 
@@ -1225,7 +1288,11 @@
       end
       checks_on = 1'b1;
     end else if (pin < PIN_APB) begin
-      agent_reset_end(pin - 1);
+      if (late_waiting[pin - 1]) begin
+        late_release[pin - 1] = 1'b1;
+      end else begin
+        agent_reset_end(pin - 1);
+      end
     end
   endfunction
 
@@ -1313,6 +1380,41 @@
     end
   endfunction
 
+  // A late agent resets itself at the agent edge at which the block's valids and readies of that agent have all
+  // fallen, which must come within the reset's onset. From there to the pin's rise they stay low.
+  function automatic void late_reset_step();
+    if (!checks_on) begin
+      return;
+    end
+    for (int n = 0; n < 4; n++) begin
+      if (late_waiting[n]) begin
+        if (s_agt_h2d_valid[n] === 3'b000 && s_agt_d2h_ready[n] === 3'b000) begin
+          late_waiting[n] = 1'b0;
+          late_stopped[n] = late_moved[n];
+          $display("bench: agent %0d moved %0d messages at its pins after its reset pin fell, until its valids and readies fell %0d link cycles after the pin",
+                   n, late_moves[n], tick - agent_fall_tick[n]);
+          agent_reset_start(n, 1'b1);
+          if (late_release[n]) begin
+            late_release[n] = 1'b0;
+            agent_reset_end(n);
+          end
+        end else if (tick - agent_fall_tick[n] > reset_onset(n)) begin
+          fail($sformatf("agent %0d H2D valids %b and D2H readies %b not all low %0d link cycles after its reset pin fell",
+                         n, s_agt_h2d_valid[n], s_agt_d2h_ready[n], tick - agent_fall_tick[n]));
+        end else begin
+          late_moved[n] = 1'b1;
+        end
+      end else if (late_stopped[n]) begin
+        if (!pin_low[1 + n]) begin
+          late_stopped[n] = 1'b0;
+        end else if (s_agt_h2d_valid[n] !== 3'b000 || s_agt_d2h_ready[n] !== 3'b000) begin
+          fail($sformatf("agent %0d H2D valids %b or D2H readies %b high again during its reset, after all had fallen",
+                         n, s_agt_h2d_valid[n], s_agt_d2h_ready[n]));
+        end
+      end
+    end
+  endfunction
+
   // Divider phase
   function automatic void phase_step();
     logic [1:0] predicted;
@@ -1438,6 +1540,7 @@
     // a pull for an orphan is answered with a poisoned line at once
     if (ch == RSP && m.pull) begin
       link_seen[n][m.rdata] = '0;
+      pull_issued[n][m.rdata] = 1'b1;
       trigger_note(n, EV_PULL_LINK, m.rdata);
       if (int'(m.epoch) < epoch[n]) begin
         owe_poison(n, m.rdata);
@@ -1795,7 +1898,9 @@
     msg_t got;
     int index;
     logic [11:0] uqid;
+    string reason;
     uqid = s_lnk_d2h_rsp_uqid;
+    reason = "";
     got = '0;
     got.opcode = s_lnk_d2h_rsp_opcode;
     got.tag = uqid;
@@ -1806,6 +1911,12 @@
       if (verbose) begin
         $display("verbose %0d: link D2H response agent %0d opcode %h UQID %h", tick, n, s_lnk_d2h_rsp_opcode, uqid);
       end
+
+      // The block may close a snoop itself only once the agent's port takes nothing more
+      if (late_waiting[n] && s_lnk_d2h_rsp_opcode === RSP_I_HIT_I) begin
+        fail($sformatf("agent %0d UQID %h answered by the block with RspIHitI while the agent's port still took transfers, %0d link cycles after its reset pin fell",
+                       n, uqid, tick - agent_fall_tick[n]));
+      end
       if (s_lnk_d2h_rsp_opcode === RSP_I_HIT_I) begin
         if (uqid_state[n][uqid] == 2'(UQ_SENT) && !uqid_flags[n][uqid][F_OWE_FWDM]) begin
           uqid_state[n][uqid] = 2'(UQ_FREE);
@@ -1834,6 +1945,10 @@
           weights_grant(RSP, n);
           return;
         end
+        if (strict_rules && uqid_state[n][uqid] == 2'(UQ_ANSWERED)) begin
+          reason = $sformatf("agent %0d UQID %h answered by the block with RspIHitI, though the agent's response to it was transferred at its pins",
+                             n, uqid);
+        end
         continue;
       end
 
@@ -1869,6 +1984,9 @@
         return;
       end
     end
+    if (reason != "") begin
+      fail(reason);
+    end
     fail($sformatf("unexpected D2H response cache ID %0h opcode %0h UQID %h (%s)",
                    s_lnk_d2h_cache_id[RSP], s_lnk_d2h_rsp_opcode, uqid, expected_heads(RSP)));
   endfunction
@@ -1912,6 +2030,10 @@
     // A poisoned line that the block owes may leave in any order
     if (s_lnk_d2h_dat_poison === 1'b1 && s_lnk_d2h_dat_data === 256'd0) begin
       for (int n = 0; n < 4; n++) begin
+        if (map_id[n] === s_lnk_d2h_cache_id[DAT] && late_waiting[n]) begin
+          fail($sformatf("agent %0d poisoned line UQID %h made by the block while the agent's port still took transfers, %0d link cycles after its reset pin fell",
+                         n, s_lnk_d2h_dat_uqid, tick - agent_fall_tick[n]));
+        end
         if (map_id[n] === s_lnk_d2h_cache_id[DAT] && poison_owed[n][s_lnk_d2h_dat_uqid] != 2'd0) begin
           d2h_line = '0;
           d2h_line.tag = s_lnk_d2h_dat_uqid;
@@ -2173,7 +2295,7 @@
         uqid_state[n][e.tag] = 2'(UQ_DELIVERED);
 
         // A snoop that reaches an agent whose reset has begun is owed no answer
-        if (pin_low[1 + n] || pin_low[PIN_LINK]) begin
+        if ((pin_low[1 + n] && !late_waiting[n]) || pin_low[PIN_LINK]) begin
           uqid_state[n][e.tag] = 2'(UQ_FREE);
           uqid_open[n]--;
         end
@@ -2244,7 +2366,7 @@
 
   function automatic void answer_snoop(int n, msg_t snoop);
     msg_t answer;
-    if (pin_low[1 + n] || pin_low[PIN_LINK]) begin
+    if ((pin_low[1 + n] && !late_waiting[n]) || pin_low[PIN_LINK]) begin
       return;
     end
     answer_serial[n]++;
@@ -2305,7 +2427,7 @@
       e = agent_rsp[n];
       e.tick = tick;
       e.epoch = 16'(epoch[n]);
-      e.maybe = pin_low[1 + n] || pin_low[PIN_LINK];
+      e.maybe = (pin_low[1 + n] && !late_waiting[n]) || pin_low[PIN_LINK];
       rpush(ED(n, RSP), e);
       rpush_tick(AT(n, RSP));
       b_agt_d2h_rsp_valid[n] = 1'b0;
@@ -2334,10 +2456,12 @@
           beat_wait[n] = beat_gap[n];
         end
       end else begin
+        lines_done[n]++;
         e = agent_dat[n];
         e.tick = tick;
         e.epoch = 16'(epoch[n]);
         e.maybe = pin_low[1 + n] || pin_low[PIN_LINK];
+        e.need = lines_done[n];
         rpush(ED(n, DAT), e);
         rpush_tick(AT(n, DAT));
         agent_dat_beat[n] = 1'b0;
@@ -2387,8 +2511,8 @@
     b_agt_h2d_rsp_ready[n] = chance(ready_percent[n][RSP]);
     b_agt_h2d_dat_ready[n] = chance(ready_percent[n][DAT]);
 
-    // Offer and take nothing while this agent's reset is asserted
-    if (pin_low[1 + n] || pin_low[PIN_LINK]) begin
+    // Offer and take nothing while this agent's reset is asserted, unless it goes on until the block stops
+    if ((pin_low[1 + n] && !late_waiting[n]) || pin_low[PIN_LINK]) begin
       b_agt_h2d_req_ready[n] = 1'b0;
       b_agt_h2d_rsp_ready[n] = 1'b0;
       b_agt_h2d_dat_ready[n] = 1'b0;
@@ -2475,6 +2599,18 @@
     end
   endfunction
 
+  // Count the transfers at a late agent's pins after its reset pin fell
+  function automatic void late_count(int n);
+    logic [2:0] taken;
+    logic [2:0] handed;
+    if (!late_waiting[n]) begin
+      return;
+    end
+    taken = s_agt_h2d_valid[n] & {b_agt_h2d_dat_ready[n], b_agt_h2d_rsp_ready[n], b_agt_h2d_req_ready[n]};
+    handed = s_agt_d2h_ready[n] & {b_agt_d2h_dat_valid[n], b_agt_d2h_rsp_valid[n], b_agt_d2h_req_valid[n]};
+    late_moves[n] += $countones(taken) + $countones(handed);
+  endfunction
+
   function automatic void agent_step(int n);
     if (probe_waiting[n] && s_agt_h2d_valid[n][SNP] === 1'b1) begin
       int latency;
@@ -2497,6 +2633,7 @@
     if (checks_on) begin
       open_limit_check(n);
       snoop_order_check(n);
+      late_count(n);
       agent_h2d_transfers(n);
       agent_d2h_transfers(n);
     end
@@ -2571,11 +2708,15 @@
         if (poison_owed[n][u] == 2'd1) begin
           $display("bench: agent %0d poisoned line UQID %h not sent", n, u);
         end
+        if (poison_owed[n][u] == 2'd3) begin
+          $display("bench: agent %0d UQID %h got neither the agent's line nor a poisoned line", n, 12'(u));
+        end
       end
     end
-    return $sformatf("%0d H2D and %0d D2H messages undelivered, %0d unsent, %0d snoops unanswered, %0d agent messages, %0d host answers",
+    return $sformatf("%0d H2D and %0d D2H messages undelivered, %0d unsent, %0d snoops unanswered, %0d agent messages, %0d host answers, %0d poisoned lines owed",
                      must_left(1'b0), must_left(1'b1), sources + int'(link_busy != 0), open, agent_work,
-                     host_queue.size() + held_count);
+                     host_queue.size() + held_count,
+                     poison_required[0] + poison_required[1] + poison_required[2] + poison_required[3]);
   endfunction
 
   function automatic logic drained();
@@ -3225,10 +3366,36 @@
   function automatic void set_rule(int rule, int agent, int value);
     case (rule)
       0: strict_rules = value != 0;
+      2: late_agents[agent] = value != 0;
       default: beat_gap[agent] = value;
     endcase
   endfunction
 
+  // Exactly one response for a snoop, with one line if it promised one, and one line for a write pull that the
+  // host issued
+  function automatic void check_one(logic [127:0] p);
+    int n;
+    logic [11:0] uqid;
+    logic [13:0] seen;
+    int lines;
+    n = int'(p[1:0]);
+    uqid = p[13:2];
+    seen = link_seen[n][uqid];
+    if (p[14]) begin
+      lines = int'(pull_issued[n][uqid]);
+      if (seen[3:0] != 4'd0 || int'(seen[12:9]) != lines) begin
+        fail($sformatf("agent %0d write pull UQID %h (%s): the link carried %0d responses and %0d lines, expected none and %0d",
+                       n, uqid, lines != 0 ? "issued" : "never issued", seen[3:0], seen[12:9], lines));
+      end
+      return;
+    end
+    lines = int'(promises_line(seen[8:4]));
+    if (seen[3:0] != 4'd1 || int'(seen[12:9]) != lines) begin
+      fail($sformatf("agent %0d snoop UQID %h: the link carried %0d responses (last opcode %b) and %0d lines, expected one and %0d",
+                     n, uqid, seen[3:0], seen[8:4], seen[12:9], lines));
+    end
+  endfunction
+
   function automatic void check_outcome(logic [127:0] p);
     int n;
     logic [11:0] uqid;
@@ -3480,6 +3647,7 @@
         return 1'b0;
       end
       8'h1A: check_outcome(p);
+      8'h1B: check_one(p);
       8'h28: grant_order_arm(p);
       8'h29: begin
         flood_start(p);
@@ -3703,6 +3871,7 @@
     phase_step();
     agent_pin_checks();
     reset_checks();
+    late_reset_step();
     snoop_rate_step();
     link_h2d_transfers();
     credit_step();
@@ -3710,6 +3879,7 @@
     for (int n = 0; n < 4; n++) begin
       agent_step(n);
     end
+    buffer_step();
     host_step();
     reset_step();
     command_step();
@@ -3816,6 +3986,11 @@
     trigger_agent = 0;
     trigger_event = 0;
     trigger_uqid = '0;
+    late_agents = '0;
+    late_waiting = '0;
+    late_moved = '0;
+    late_stopped = '0;
+    late_release = '0;
     for (int ch = 0; ch < 3; ch++) begin
       link_ready_percent[ch] = 100;
       d2h_hold_fields[ch] = '0;
@@ -3870,7 +4045,11 @@
         poison_owed[n][u] = 2'd0;
         link_seen[n][u] = '0;
         snoop_open[n][u] = OPEN_NONE;
+        pull_issued[n][u] = 1'b0;
+        line_order[n][u] = 0;
       end
+      lines_done[n] = 0;
+      full_tick[n] = -1;
       poison_required[n] = 0;
       snoop_credited[n] = 0;
       snoop_credits_back[n] = 0;
diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -40,6 +40,7 @@
 OP_RULE = 0x18
 OP_TRIGGER = 0x19
 OP_EXPECT = 0x1A
+OP_ONE = 0x1B
 OP_GRANTS = 0x28
 OP_FLOOD = 0x29
 OP_SNOOP_WINDOW = 0x20
@@ -62,6 +63,7 @@
 # Bench rules changed by OP_RULE
 RULE_STRICT = 0
 RULE_BEAT_GAP = 1
+RULE_LATE_RESET = 2
 
 # Agent-side events that OP_TRIGGER waits for
 EVENT_SNOOP_TAKEN = 0
@@ -257,6 +259,11 @@
                    | field(int(poisoned), 23, 1))
         self.emit(OP_EXPECT, payload)
 
+    def exactly_one(self, agent, uqid, pull=False):
+        """The link carried exactly one response for a snoop and one line if that response promised one, or for a
+        write pull exactly one line if the host issued the pull and none if it did not."""
+        self.emit(OP_ONE, field(agent, 0, 2) | field(uqid, 2, 12) | field(int(pull), 14, 1))
+
     def mark(self, which):
         self.emit(OP_MARK, field(which, 0, 4))
 
@@ -1676,6 +1683,136 @@
     b.finish()
 
 
+# Agents that go on handing over after their reset pin falls, one at 500 MHz and one at 250 MHz, and the link
+# cycles from the take of the case's last snoop to the pin's fall: each cycle of four agent periods
+HANDOVER_AGENTS = (0, 2)
+HANDOVER_READS = 20
+HANDOVER_LATE_SNOOPS = 2
+HANDOVER_LATE_READS = 3
+
+
+def handover_pull(b, agent):
+    """A DirtyEvict whose GO_WritePull carries a UQID apart from the agent's snoops, which the model does not follow,
+    since the reset decides whether it reaches the link."""
+    uqid = (agent + 2) % ref.AGENTS << 10 | 0x200 | b.pull_seq
+    b.pull_seq = (b.pull_seq + 1) % 0x200
+    b.request(agent, opcode=10, pull_uqid=uqid)
+    return uqid
+
+
+def handover_case(b, agent, offset):
+    """The agent takes a snoop at each edge up to the open-snoop limit and answers each 8 agent cycles later,
+    every other one with RspIFwdM and its line one cycle after that, while it offers a request at every edge. So
+    answers, line beats and requests fall due at every edge after its reset pin falls, and it hands them over
+    until the block's valids and readies fall. Each snoop gets exactly one response at the link and each promise
+    or issued pull exactly one line."""
+    b.say(f"handover {agent} {offset}")
+    random_lead_in(b)
+    agent_knobs(b, agent, rsp_delay=OPEN_SNOOPS, dat_delay=OPEN_SNOOPS + 1, outbox=40)
+
+    # Queue a write pull and enough reads ahead of the snoops to keep a request at the pins until the reset acts
+    pulls = [handover_pull(b, agent)]
+    for _ in range(HANDOVER_READS):
+        b.request(agent)
+
+    snoops = []
+    for index in range(OPEN_SNOOPS):
+        if index % 2 == 0:
+            b.snoop(agent, opcode=2, answer=ref.RSP_I_FWD_M)
+        else:
+            b.snoop(agent, opcode=SNP_CUR, answer=RSP_I_HIT_SE)
+        snoops.append(b.last_uqid)
+    b.trigger(agent, EVENT_SNOOP_TAKEN, snoops[-1])
+
+    # Snoops and requests that meet the pin's fall
+    for _ in range(HANDOVER_LATE_SNOOPS):
+        b.snoop(agent, opcode=2, answer=ref.RSP_I_FWD_M)
+        snoops.append(b.last_uqid)
+    pulls.append(handover_pull(b, agent))
+    for _ in range(HANDOVER_LATE_READS):
+        b.request(agent)
+    b.reset(RESET_AGENT[agent], agent=MIN_AGENT_RESET[agent], wait=offset)
+    agent_knobs(b, agent)
+    b.drain()
+    b.credits()
+    for uqid in snoops:
+        b.exactly_one(agent, uqid)
+    for uqid in pulls:
+        b.exactly_one(agent, uqid, pull=True)
+
+
+def test_reset_handover(b):
+    b.power_up()
+    b.rule(RULE_STRICT, 1)
+    for agent in HANDOVER_AGENTS:
+        b.rule(RULE_LATE_RESET, 1, agent)
+        for offset in range(4 * AGENT_PERIOD[agent]):
+            handover_case(b, agent, offset)
+        b.rule(RULE_LATE_RESET, 0, agent)
+    b.finish()
+
+
+# A write pull whose line waits in the port's staging behind a full line buffer, and a second DirtyEvict that
+# reuses its CQID once both beats are taken
+STAGED_AGENT = 0
+STAGED_CQID = 12
+STAGED_PULLS = (0x27D, 0x2EE)
+STAGED_FILL = 80
+
+
+def test_reset_staged_pull(b):
+    agent = STAGED_AGENT
+    others = [other for other in range(ref.AGENTS) if other != agent]
+    b.power_up()
+    b.rule(RULE_STRICT, 1)
+
+    # Fill the reserved and shared lines from the other agents, with the link taking no data
+    b.say("buffer full")
+    b.mode(KNOB_LINK_READY[2], 0)
+    b.all_agents(KNOB_OUTBOX, 40)
+    snoops = {other: [] for other in range(ref.AGENTS)}
+    for _ in range(STAGED_FILL):
+        for other in others:
+            b.snoop(other, opcode=2, answer=ref.RSP_I_FWD_M)
+            snoops[other].append(b.last_uqid)
+    b.wait(1500)
+
+    # Fill the agent's own reserved lines
+    b.say(f"agent {agent} reserved")
+    for _ in range(ref.D2H_RESERVED_LINES):
+        b.snoop(agent, opcode=2, answer=ref.RSP_I_FWD_M)
+        snoops[agent].append(b.last_uqid)
+    b.trigger(agent, EVENT_LINE_TAKEN, snoops[agent][-1])
+    b.wait(40)
+
+    # The first pull's line goes into the staging, and a second DirtyEvict reuses the CQID after both beats. The
+    # model follows only the first, since the block may hold the second in the staging until the reset flushes it.
+    b.say("reused CQID")
+    first, second = STAGED_PULLS
+    _, address = b.request(agent, opcode=10, cqid=STAGED_CQID, pull_uqid=first)
+    b.block.d2h_request(agent, STAGED_CQID, 10, address)
+    b.trigger(agent, EVENT_LINE_TAKEN, first)
+    pull_arrives(b, agent, STAGED_CQID, first)
+    b.request(agent, opcode=10, cqid=STAGED_CQID, pull_uqid=second)
+    b.wait(90)
+    b.reset(RESET_AGENT[agent], agent=MIN_AGENT_RESET[agent])
+    b.wait(100)
+    b.mode(KNOB_LINK_READY[2], 100)
+    b.drain()
+    b.credits()
+
+    # The first line was still in the staging at the reset, so the host gets a poisoned line for it
+    b.expect(agent, first)
+    b.block.open[agent].line_left(first)
+    for uqid in STAGED_PULLS:
+        b.exactly_one(agent, uqid, pull=True)
+    for other in range(ref.AGENTS):
+        for uqid in snoops[other]:
+            b.exactly_one(other, uqid)
+    b.all_agents(KNOB_OUTBOX, 4)
+    b.finish()
+
+
 # Counters: each one driven to one below its limit, then to the limit and past it. Agents 0 to 2 are
 # disabled, and each of them and an unmapped cache ID take half of the count as snoops and half as
 # responses, while agent 3 takes data lines that match no entry, two beats each. Data lines are not
@@ -1915,6 +2052,8 @@
     "reset_open": (test_reset_open, (1,)),
     "counters": (test_counters, (1,)),
     "snoop_rate": (test_snoop_rate, (1,)),
+    "reset_handover": (test_reset_handover, (1,)),
+    "reset_staged_pull": (test_reset_staged_pull, (1,)),
 }
 
 
diff -ruN a/tb/runs_more.txt b/tb/runs_more.txt
--- a/tb/runs_more.txt
+++ b/tb/runs_more.txt
@@ -5,3 +5,9 @@
 
 # Snoops at the full rate: each agent alone takes one at every agent edge, all four together fill the link's one a cycle, agent 0 with its request ready held low absorbs its request credits and the two snoops of its port while the other three keep their rates, and then takes snoops again. Agents 0 and 2 answering 6 agent cycles late still take one at every edge. Stalls with 6, 7 and 8 snoops held open absorb the credits and what the open-snoop limit leaves the port. Agent 1's request credits written low and then at REQ_QUEUE_DEPTH, each followed by a link reset and a stall, with the rates checked again.
 +test=snoop_rate +seed=1
+
+# An agent at 500 MHz and one at 250 MHz that go on handing over answers, promised lines and requests after their reset pin falls, at each link cycle of four agent periods from the take of a snoop, until the block's valids and readies fall: the block closes none of the agent's snoops before then, the valids and readies stay low from then to the pin's rise, and the host gets exactly one response per snoop and one line per promise or issued write pull.
++test=reset_handover +seed=1
+
+# A write pull's line held in the port's staging by a full line buffer, its CQID reused by a second DirtyEvict once both beats are taken, then an agent reset: a poisoned line for the first pull and exactly one line for every write pull that the host issued.
++test=reset_staged_pull +seed=1
