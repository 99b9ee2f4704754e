Bench of presetn and rst_link_n in the link reset's tail, applied by make after eco/link_reset_tb.patch to a copy of
tb/ (doc/interface.rst)

New check: from the fall of the link's H2D readies in a link reset to the 19th link edge after rst_link_n rises, the
link's H2D readies and D2H valids stay low, and so do the credit returns from the next link edge on, since their
registers clear one edge after the link side enters reset. A link reset asserted again before the 16th link edge
after the rise extends that window, and the readies must then rise at exactly the 19th link edge after the last
rise. A later fall starts a new link reset.
New runs, in tb/runs_more.txt: reset_preset_tail, with presetn alone falling 3 to 15 link cycles after rst_link_n
rises, which must leave the configuration in use, the credit counts and the counters as they were, and
reset_link_again, with rst_link_n low again 2 to 19 link cycles after its release.

diff -ruN a/tb/dcoh_tb.sv b/tb/dcoh_tb.sv
--- a/tb/dcoh_tb.sv
+++ b/tb/dcoh_tb.sv
@@ -765,6 +765,15 @@
   int link_last_move;
   logic [2:0] link_d2h_last;
 
+  // Link side held in reset, from the fall of the link's H2D readies in a link reset to the 19th link edge after
+  // rst_link_n rises. A link reset asserted again before the 16th link edge after the rise extends it.
+  localparam int LINK_EXTEND = 16;
+  logic link_down;
+  logic link_ready_last;
+  int link_down_tick;
+  logic link_again;
+  int link_again_gap;
+
   // Measurements
   int probe_tick [4];
   logic [3:0] probe_waiting;
@@ -1181,6 +1190,18 @@
   endfunction
 
   function automatic void link_reset_start();
+    // Note a fall in the tail of the last link reset, or close its window at a later one
+    if (link_down && tick - release_tick[PIN_LINK] < LINK_EXTEND) begin
+      link_again = 1'b1;
+      link_again_gap = tick - release_tick[PIN_LINK];
+      $display("bench: rst_link_n low again %0d link cycles after its release, with the link side still in reset",
+               link_again_gap);
+    end else if (link_down) begin
+      link_down = 1'b0;
+      link_again = 1'b0;
+      $display("bench: rst_link_n low again %0d link cycles after its release, a new link reset",
+               tick - release_tick[PIN_LINK]);
+    end
     link_epoch++;
     link_fall_tick = tick;
     phase_fresh = 1'b0;
@@ -1444,6 +1465,54 @@
     end
   endfunction
 
+  // Hold the link side's outputs low from the fall of its H2D readies in a link reset to the 19th link edge after
+  // rst_link_n rises, also when the pin falls again in between. The credit returns are checked from the next edge,
+  // because their registers clear one edge after the link side enters reset.
+  function automatic void link_down_step();
+    int edge_number;
+    logic was_high;
+    was_high = link_ready_last;
+    link_ready_last = s_lnk_h2d_ready === 3'b111;
+    if (!checks_on) begin
+      return;
+    end
+
+    // Open the window at the fall of the readies
+    if (!link_down) begin
+      if (!pin_low[PIN_LINK] || !was_high || link_ready_last) begin
+        return;
+      end
+      link_down = 1'b1;
+      link_down_tick = tick;
+    end
+
+    // Close it at the 19th link edge after the rise, where the readies rise
+    edge_number = tick - (pin_low[PIN_LINK] ? link_fall_tick : release_tick[PIN_LINK]) - 1;
+    if (!pin_low[PIN_LINK] && edge_number >= LINK_TAIL) begin
+      link_down = 1'b0;
+      if (!link_again) begin
+        return;
+      end
+      link_again = 1'b0;
+      if (s_lnk_h2d_ready !== 3'b111) begin
+        fail($sformatf("link H2D readies %b at link edge %0d after rst_link_n rose, after a link reset asserted again %0d link cycles after its release: the readies rise at the 19th",
+                       s_lnk_h2d_ready, edge_number, link_again_gap));
+      end
+      $display("bench: link side held in reset for %0d link cycles, from the fall of its H2D readies through the pin low again %0d link cycles after its release, and its H2D readies high at link edge %0d after the last rise",
+               tick - link_down_tick, link_again_gap, edge_number);
+      return;
+    end
+
+    // Check the readies, the D2H valids and the credit returns
+    if (s_lnk_h2d_ready !== 3'b000 || s_lnk_d2h_valid !== 3'b000
+        || (tick > link_down_tick && {s_crd[SNP], s_crd[RSP], s_crd[DAT]} !== 12'h000)) begin
+      fail($sformatf("link H2D readies %b, D2H valids %b and request, response and data credit returns %h %h %h at link edge %0d after rst_link_n %s%s: the link side stays in reset from the fall of its H2D readies to the 18th link edge after the pin's last rise",
+                     s_lnk_h2d_ready, s_lnk_d2h_valid, s_crd[SNP], s_crd[RSP], s_crd[DAT], edge_number,
+                     pin_low[PIN_LINK] ? "fell" : "rose",
+                     link_again ? $sformatf(", low again %0d link cycles after its release", link_again_gap) : ""));
+    end
+  endfunction
+
   // Follow a link reset met with traffic. The link side enters reset at the link edge at which the link's H2D
   // readies fall, and the link's D2H valids fall at that edge too. The logic behind an agent port includes the link
   // side, so from then to the pin's rise every agent port's H2D valids and D2H readies must be low: the held agents
@@ -3992,6 +4061,7 @@
     phase_step();
     agent_pin_checks();
     reset_checks();
+    link_down_step();
     late_reset_step();
     link_hold_step();
     snoop_rate_step();
@@ -4123,6 +4193,11 @@
     link_holding = 1'b0;
     hold_agents = '0;
     link_stop_tick = -1;
+    link_down = 1'b0;
+    link_ready_last = 1'b0;
+    link_down_tick = 0;
+    link_again = 1'b0;
+    link_again_gap = 0;
     late_waiting = '0;
     late_moved = '0;
     late_stopped = '0;
diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -1854,6 +1854,78 @@
     b.finish()
 
 
+# presetn alone in the link side's tail, with every agent quiescent: presetn at its minimum length falls 3 to 15
+# link cycles after rst_link_n rises from its minimum length. From the third the two synchronised resets never meet,
+# even with the first edge of each lost to metastability, and the link side leaves reset at the 18th.
+PRESET_TAIL_OFFSETS = range(3, 16)
+PRESET_TAIL_SNOOP_WAIT = 10
+
+# A configuration far from the reset values, in which cache ID 1 is unmapped
+TAIL_MAP = ((1, 0x105), (3, 0x10B))
+TAIL_CREDITS = ((0, 0x00140502), (2, 0x000A0301))
+TAIL_WEIGHTS = ((ref.REG_WEIGHT_REQ, 0x4321), (ref.REG_WEIGHT_RSP, 0x3121), (ref.REG_WEIGHT_DAT, 0x1312))
+TAIL_DBG_INDEX = 0x25
+
+
+def write_tail_config(b):
+    """Writes the configuration, each write accepted, and reads it back."""
+    writes = [(ref.REG_MAP + 4 * agent, word) for agent, word in TAIL_MAP]
+    writes += [(ref.REG_CREDIT + 4 * agent, word) for agent, word in TAIL_CREDITS]
+    writes += list(TAIL_WEIGHTS) + [(ref.REG_DBG_INDEX, TAIL_DBG_INDEX)]
+    for address, word in writes:
+        if b.apb_write(address, word):
+            raise SystemExit(f"gen_vectors: the write of {word:#x} to {address:#05x} would be refused")
+    b.check_config()
+
+
+def map_traffic(b):
+    """Requests and snoops of every agent, addressed by the written map."""
+    b.traffic(snoops=3, requests=3)
+    b.drain()
+    b.credits()
+
+
+def test_reset_preset_tail(b):
+    b.power_up()
+    b.say("config")
+    write_tail_config(b)
+    for offset in PRESET_TAIL_OFFSETS:
+        b.say(f"presetn at +{offset}")
+        b.reset(RESET_LINK, phase=offset % 4, background=True)
+        b.reset(RESET_APB, wait=MIN_LINK_RESET + offset, background=True)
+
+        # Count and log an unmapped snoop while presetn is still low
+        b.snoop(cache_id=1, wait=PRESET_TAIL_SNOOP_WAIT)
+        b.drain()
+        b.credits()
+        b.check_config()
+        b.check_counters()
+        map_traffic(b)
+    b.finish()
+
+
+# rst_link_n asserted again 2 to 15 link cycles after its release, which extends the link reset, and 16 to 19, which
+# starts a new one. The divider restarts at the third link edge of the first pulse, so the gap alone sets the phase
+# of the second fall. First pulses of 17 to 19 link cycles put that fall at the other three phases of the 250 MHz
+# clock for each gap.
+LINK_AGAIN_GAPS = range(2, 20)
+LINK_AGAIN_LENGTHS = (MIN_LINK_RESET, MIN_LINK_RESET + 1, MIN_LINK_RESET + 2, MIN_LINK_RESET + 3)
+
+
+def test_reset_link_again(b):
+    b.power_up()
+    b.say("config")
+    write_tail_config(b)
+    for length in LINK_AGAIN_LENGTHS:
+        for gap in LINK_AGAIN_GAPS:
+            b.say(f"again {length} +{gap}")
+            b.reset(RESET_LINK, link=length, phase=gap % 4, background=True)
+            b.reset(RESET_LINK, wait=length + gap)
+            b.credits()
+            map_traffic(b)
+    b.finish()
+
+
 # Counters: each one driven to one below its limit, then to the limit and past it. Agents 0 to 2 are
 # disabled, and each of them and an unmapped cache ID take half of the count as snoops and half as
 # responses, while agent 3 takes data lines that match no entry, two beats each. Data lines are not
@@ -2096,6 +2168,8 @@
     "reset_handover": (test_reset_handover, (1,)),
     "reset_staged_pull": (test_reset_staged_pull, (1,)),
     "reset_link_handover": (test_reset_link_handover, (1,)),
+    "reset_preset_tail": (test_reset_preset_tail, (1,)),
+    "reset_link_again": (test_reset_link_again, (1,)),
 }
 
 
diff -ruN a/tb/runs_more.txt b/tb/runs_more.txt
--- a/tb/runs_more.txt
+++ b/tb/runs_more.txt
@@ -14,3 +14,9 @@
 
 # rst_link_n alone at its minimum length, in mid-traffic, at each phase of the divided clocks: the link layer holds its H2D valids and agents 0 and 2 hold their D2H valids and H2D readies high through the pin's fall. Every agent port's valids and readies fall no later than the link's H2D readies, at whose edge the link side enters reset, the link's D2H valids fall with those readies, and all stay low to the pin's rise.
 +test=reset_link_handover +seed=1
+
+# presetn alone at its minimum length, falling 3 to 15 link cycles after rst_link_n rises from its minimum length, in the link side's tail, with every agent quiescent and a configuration far from the reset values: the map, credits, weights and DBG_INDEX read back as written, every queue returns its programmed credit count, an unmapped snoop taken while presetn is low stays counted and logged, and traffic follows the written map.
++test=reset_preset_tail +seed=1
+
+# rst_link_n at its minimum length asserted again 2 to 19 link cycles after its release, also after first pulses of 17 to 19 link cycles, so that the second fall meets every phase of the 250 MHz clock at each gap. Up to 15 the link's H2D readies, D2H valids and credit returns stay low from the fall of the readies to the 19th link edge after the last rise, where the readies rise, and from 16 the second fall starts a new link reset. Then the programmed credit counts come back and traffic runs.
++test=reset_link_again +seed=1
