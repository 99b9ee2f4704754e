Protocol models
===============

Before their RTL is written, the order of snoops against responses, the agent reset and the request tracker are checked in two Murphi models. The message model (``model/dcoh_messages.m``) follows the messages of one agent, the block's queues for that agent and a host directory. The tracker model (``model/dcoh_tracker.m``) follows the request tracker pipeline clock by clock, with its flops, the D2H request arbiter and the H2D splitter. Both are checked with rumur.

Each model holds the block's rules in its base form. A constant at the top of the file selects a weaker rule, which must then fail. Each such failure is a counterexample, given below as a short trace that is meant to become a directed testbench case.

Running the models
------------------

You run both models with ``make model``, which calls ``model/run_models.sh``. The script writes a copy of the model for each variant under ``build/model/`` with its constants set, generates the checker with rumur for 4 threads, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it. It prints the state count and run time of each variant, and the rules of each counterexample trace. The script fails if a base variant finds an error, if a counterexample variant passes or fails on another property, or if any variant runs longer than 300 s. It does not run in CI.

Each checker's full output stays in ``build/model/NAME.log``. On 4 threads the search is not strictly breadth first, so a printed trace can hold steps that play no part in the failure. The traces in this document keep only the steps that do.

A message that reaches the agent, the block or the host in a state that does not expect it is reported as an error. The only exceptions are the injected errors that the tracker must drop.

Message model
-------------

The message model contains one agent, the block's queues for that agent and a host that owns the directory of two lines. Its steps are single events (a message sent, queued, presented, accepted or answered) in any order that the queues and credits allow. It has no notion of clock cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Contents
   * - Agent
     - A cache state (I, S, E or M) and a data freshness bit per line, two CQIDs, requests RdShared, RdOwn and DirtyEvict, writes to owned lines, silent drops of clean lines, and one slot for a snoop that it has accepted and not yet answered.
   * - Block, H2D side
     - A snoop queue of 2, a response queue of 2 and a data queue of 2 lines, each with its link credits, and one output register each for snoops and responses at the agent port.
   * - Block, D2H side
     - A one-entry D2H request queue, the tracker entry of each CQID (valid, orphan, expect GO, expect data, expect write pull), and the D2H response and data queues toward the host.
   * - Host
     - Per line a directory state (agent invalid, shared or owner), a memory freshness bit and one other cache (I, S or M). The host runs one transaction per line at a time. It grants agent reads with a GO and a data line in either order, answers DirtyEvict with GO_WritePull, and snoops the agent with SnpData or SnpInv when its own cache needs the line.
   * - Software
     - Agent reset (``rst_agtN_n``) asserted and released at any step, and the agent's cache-ID map enable cleared and set.

Data is modelled as a freshness bit on each copy of a line. A write sets the writer's copy fresh and all other copies, in memory or in flight, stale.

Snoop order
~~~~~~~~~~~

The splitter tags each snoop with the number of responses queued ahead of it for the same agent, which includes a response written in the same link cycle. Each response that the agent accepts (valid and ready on an agent clock edge) counts one off each waiting snoop. A snoop is loaded into the agent port's output register only when its count is zero, so that all earlier responses were accepted on an earlier agent edge. The model's steps are events, so "earlier edge" becomes "an earlier step".

The model assumes two things of the agent, and the specification must require them. The agent applies the responses and snoops that it accepts in the order it accepts them. A snoop to a line whose GO the agent has accepted, but whose data has not yet arrived, is held by the agent until the data arrives. The host is assumed to send a snoop to a line only after the GO of its previous grant of that line, either in an earlier link cycle or in the same one.

Agent reset and disable
~~~~~~~~~~~~~~~~~~~~~~~

When the agent's reset is asserted, the model does what the block does:

* The agent's cache and requests are lost. A dirty line is lost with them, and memory's copy becomes the value of the line.
* Snoops in the snoop queue and in the port register are answered with RspIHitI and their credits are returned. A snoop that arrives while the agent is in reset or disabled is answered in the same way.
* The response and data queues and the port registers are flushed, and their credits are returned.
* A request that has not won the arbiter is dropped.
* Live tracker entries become orphans. An orphan absorbs its GO, GO_WritePull and data line, returns their credits and is freed when it expects nothing more. The agent's D2H request ready stays low while any orphan is left.
* D2H responses and data lines that the block has already accepted from the agent still go to the host.

Software may clear the agent's enable only when the agent has no live tracker entry, its queues are empty and its cache holds no line. The block can check the first two conditions but not the last.

Checked properties
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 12 53

   * - Property
     - Kind
     - Meaning
   * - never two owners
     - invariant
     - The agent and the host cache do not both own a line, and neither holds a line that the other owns.
   * - host tracks the agent copy
     - invariant
     - The agent holds a line only if the host directory records a copy in the agent, and owns a line only if the directory records it as owner.
   * - agent data is the latest written, host cache data is the latest written
     - invariant
     - A valid copy in either cache holds the last value written.
   * - snoop accepted ahead of an earlier response
     - assertion
     - The agent does not accept a snoop while a response that the link delivered before it is still waiting.
   * - response matched to the wrong request, data matched to the wrong request
     - assertion
     - A GO, GO_WritePull or data line that the agent uses answers the request that now holds its CQID.
   * - credits match free queue space
     - invariant
     - Each H2D queue's link credits plus its occupancy equal its depth.
   * - no response is dropped as unexpected
     - invariant
     - With the orphan rule, the splitter drops no response or data line from a correct host.
   * - every snoop the host waits on is in flight, every write pull the host waits on is in flight
     - invariant
     - While the host waits for a snoop response, snoop data or write data, the message that will answer it is still somewhere in the block or the agent.
   * - every request and snoop completes
     - liveness
     - From each reachable state, a state with no request, snoop, tracker entry or queued message left can be reached.

The model also has cover points, which the run must reach: a snoop waiting behind a response, the agent holding a snoop for missing data, a snoop meeting the agent in reset, an orphan holding the request ready low, and a snoop taking a line that is being evicted.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock cycles and the link pipeline. The splitter acts on a message as it arrives, and the ordering in cycles is left to the tracker model and the testbench.
* Data beats. A line moves as one message.
* The other three agents, the D2H arbiter and the line buffer. The D2H queues toward the host are one FIFO per channel.
* A D2H line of which the block had accepted only the first beat when the agent was reset.
* Opcodes other than RdShared, RdOwn, DirtyEvict, GO-S, GO-E, GO_WritePull, SnpData and SnpInv, and the responses that these need.
* H2D messages other than snoops for a disabled agent, and cache-ID map changes.

Tracker model
-------------

The tracker model runs clock by clock on clk_link. Its one clock rule computes the next state of all registers from the current state. The agents and the host act between clock rules, so what they do takes effect at the next edge. An agent can therefore act in any link cycle, which covers all phases of the 500 MHz and 250 MHz agent clocks.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Pipeline stage
   * - N
     - The D2H request arbiter grants one agent's queued request in round-robin order. The entry {agent, CQID} is written at the end of cycle N, and the request enters the link egress register.
   * - N+1
     - The request is on the link pins.
   * - N+2
     - The earliest cycle in which the host's response can be on the link pins. The ingress register captures it at the end of the cycle.
   * - N+3
     - The splitter looks up the entry, updates its flops and writes the agent's queue at the end of the cycle.

The lookup in cycle N reads the flops as they were at the start of the cycle, so it sees the allocation of cycle N-1 and not one made in cycle N. No bypass from the arbiter to the splitter is needed, because a response reaches the splitter at least three cycles after its allocation. The specification must state that a host response cannot arrive before its request has left the link.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Table
     - Contents
   * - Entry flops
     - Per {agent, CQID}: valid, orphan, expect GO, expected data beats (2, 1 or 0) and expect write pull.
   * - D2H request path
     - A one-entry request queue and a registered request ready per agent, the round-robin pointer and the egress register.
   * - H2D path
     - Response and data ingress registers, the verdict of a data line's first beat, and per agent a one-entry response queue and a one-line data queue, each with one link credit.
   * - Agents
     - Agent 0 uses CQIDs 0 and 1 and agent 1 uses CQID 0, for reads (GO and a two-beat line) and writes (GO_WritePull). Either agent can be reset. Entry {1, 1} is never allocated and receives the injected errors.
   * - Host
     - Holds the requests it has received, and sends each response and data line whenever the channel and credit allow. It sends the two beats of a line in back-to-back cycles. It also injects errors: a GO and a data line for entry {1, 1}, and a data line for a write that has not been pulled.

The pipeline has only the stalls and bypasses that the plan states. A response or data line whose entry is not live, or does not expect it, is dropped with its credit returned and counted as an error. An orphan absorbs its expected messages and returns their credits. A response lookup and a data lookup of the same entry in one cycle are merged into one update of its flops, and the entry is freed when the merged update leaves nothing expected.

A data line is judged at its first beat, and its second beat follows that verdict, except that a reset between the beats turns delivery into absorption. A line's credit is returned once, when the agent takes the whole line, when the splitter absorbs or drops its second beat, or when a reset flushes the whole line. A reset that flushes half a line from the data queue leaves the credit to the absorbed second beat.

The agent's reset reaches the tracker as a level sampled on clk_link, and the model holds it for at least one sampled cycle. In a cycle in which the reset is sampled, the arbiter does not grant that agent, its queues are flushed, its live entries become orphans and the splitter writes nothing into its queues. A message for one of its live entries in that cycle is absorbed as if the entry were already an orphan. The agent's D2H request ready register is loaded from the reset and the orphan flags at the start of the cycle, so it rises one cycle after the last orphan is freed.

Checked properties
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 12 53

   * - Property
     - Kind
     - Meaning
   * - stale response matched to a live entry, stale data matched to a live entry
     - assertion
     - A message whose request was issued before the agent's last reset is not delivered to a live entry.
   * - response matched to the wrong request, data matched to the wrong request
     - assertion
     - A message that the agent takes answers its outstanding request.
   * - expected response dropped, expected data dropped
     - assertion
     - Only injected errors are dropped.
   * - allocation of a live entry
     - assertion
     - The arbiter does not allocate an entry that is still live.
   * - an entry that expects nothing is free
     - invariant
     - An entry is freed in the cycle in which its last expected message is looked up.
   * - a live entry belongs to an outstanding request
     - invariant
     - A live entry that is not an orphan always has its request outstanding at the agent.
   * - credits match messages in flight
     - invariant
     - Each agent's link credits plus the responses and lines in flight to it equal the queue depth.
   * - every entry is freed, the pipeline drains
     - liveness
     - From each reachable state, a state with all entries free, all queues empty and all credits back at the link can be reached.

Its cover points are a GO and the last data beat of one entry looked up in one cycle, an orphan left after its reset is released, a reset that splits a data line, a stray response at the splitter, and requests from both agents at the arbiter.

What the tracker model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tracker macro. It holds the line address and opcode for the error log and the APB debug window, and no lookup reads it. The model checks matching with a checking bit on each message instead.
* Snoops, which are in the message model.
* The D2H data path and the write data that follows a GO_WritePull.
* Queues deeper than one message or one line, and more than two CQIDs per agent.
* Link D2H backpressure and the timing of credit return pulses. A returned credit is available to the host at the next edge.
* Cache-ID decode, disabled agents and the link reset.

Results
-------

These figures come from a run of ``model/run_models.sh`` on 4 threads. The whole run, compilation included, took about 2 min 45 s. A failing variant stops at its first error, and on 4 threads its state count changes from run to run.

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 10 8

   * - Variant
     - Constants changed
     - Result
     - States
     - Time
   * - messages base
     - none
     - pass
     - 174,713
     - 5 s
   * - messages reset_cases_fixed
     - ``RESET_HELD_SNOOP``, ``RESET_PENDING_WRITE`` = ``CASE_FIXED``
     - pass
     - 216,812
     - 7 s
   * - messages snoop_after_go_presented
     - ``SNOOP_ORDER`` = ``ORDER_PRESENTED``, ``CHECK_ORDER`` = false
     - fails as expected, never two owners
     - 6,792
     - 0 s
   * - messages tag_misses_same_cycle_go
     - ``TAG_SAME_CYCLE`` = false
     - fails as expected, never two owners
     - 8,243
     - 0 s
   * - messages no_orphans
     - ``ORPHAN_RULE`` = false
     - fails as expected, response matched to the wrong request
     - 12,860
     - 0 s
   * - messages reset_loses_held_snoop
     - ``RESET_HELD_SNOOP`` = ``CASE_AS_SPECIFIED``
     - fails as expected, every snoop the host waits on is in flight
     - 3,694
     - 0 s
   * - messages reset_loses_write_pull
     - ``RESET_PENDING_WRITE`` = ``CASE_AS_SPECIFIED``
     - fails as expected, every write pull the host waits on is in flight
     - 22,673
     - 0 s
   * - messages reset_flushes_d2h
     - ``FLUSH_D2H_AT_RESET`` = true
     - fails as expected, every snoop the host waits on is in flight
     - 1,990
     - 0 s
   * - messages disable_with_lines
     - ``AGENT_DISABLE`` = ``DISABLE_WHEN_QUIET``
     - fails as expected, never two owners
     - 5,976
     - 0 s
   * - tracker base
     - none
     - pass
     - 2,774,168
     - 61 s
   * - tracker no_orphans
     - ``ORPHAN_RULE`` = false
     - fails as expected, stale response matched to a live entry
     - 14,567
     - 0 s
   * - tracker grant_in_reset_cycle
     - ``GRANT_IN_RESET_CYCLE`` = true
     - fails as expected, a live entry belongs to an outstanding request
     - 264
     - 0 s
   * - tracker free_per_lookup_path
     - ``FREE_FROM_MERGED_UPDATE`` = false
     - fails as expected, an entry that expects nothing is free
     - 3,411
     - 0 s
   * - tracker drop_keeps_credit
     - ``DROP_RETURNS_CREDIT`` = false
     - fails as expected, credits match messages in flight
     - 304
     - 0 s

The snoop_after_go_presented variant turns the order assertion off, because that assertion would stop the trace at the misordered acceptance, before two caches own the line. The tracker's no_orphans and free_per_lookup_path variants also set ``INJECT_ERRORS`` to false, so that their traces hold no injected messages. Each base variant reached all of its cover points. With the two in-flight invariants removed, the liveness property alone also fails on the held snoop case, so the hang is reported either way.

The message model's base variant leaves out the two open reset cases below. It does not reset the agent while the agent holds a snoop that it accepted and has not answered, or while a DirtyEvict of the agent is outstanding. Both models ran well within the five-minute limit at the sizes above, so neither was cut down.

Decisions
---------

The modeller had to decide the following, and the specification must state each one.

#. A snoop is presented at an agent port only after each H2D response to that agent that reached the splitter before it, or in the same link cycle, has been accepted by the agent on an earlier agent clock edge. The tag counts the response written in the same cycle. Presenting a snoop once the earlier GO is merely presented is not enough (counterexample 1), and neither is a tag that misses a same-cycle GO (counterexample 2).
#. The agent applies the responses and snoops that it accepts in the order it accepts them, and holds a snoop to a line whose GO it has accepted until that line's data has arrived.
#. The host sends a snoop to a line only after the GO of the previous grant of that line, in an earlier link cycle or the same one.
#. An agent reset flushes the agent's H2D queues, its port output registers and its D2H request queue, and returns the credit of each flushed message. Flushed snoops, and snoops that arrive while the agent is in reset or disabled, are answered with RspIHitI.
#. An agent reset does not flush D2H responses or complete D2H lines that the block has already accepted. They still go to the link (counterexample 6).
#. An agent reset loses the agent's dirty lines. The block writes nothing back, and the host later reads memory's copy.
#. Live tracker entries become orphans at an agent reset. An orphan absorbs its GO, GO_WritePull and data, returns their credits and is freed when it expects nothing more. The agent's D2H request ready stays low until the agent has no orphan left (counterexample 3).
#. Software clears an agent's enable only after the agent's cache has written back and dropped all its lines. The block's check of live entries and queues cannot see the cache (counterexample 7).
#. The arbiter does not grant an agent whose reset is sampled in the current cycle (counterexample 8).
#. The splitter's lookups read the entry flops as they were at the start of the cycle, without a bypass from the arbiter. A host response cannot arrive before its request has left the link, so a lookup comes at least three cycles after its allocation. If a lookup and an allocation meet on one entry in one cycle, which only a host protocol error can cause, the lookup sees the entry as free and drops the message, and the allocation stands.
#. A response lookup and a data lookup of one entry in the same cycle are merged into one update, and the entry is freed from the merged next state (counterexample 9).
#. A data line is judged at its first beat, and its second beat follows that verdict unless a reset comes between them. Each line returns one credit.
#. In a cycle in which an agent's reset is sampled, the splitter writes nothing into that agent's queues and absorbs a message for one of its live entries.
#. A response or data line whose entry is not live, or does not expect it, is dropped, counted as an error and its credit returned (counterexample 10).
#. The agent's D2H request ready is a register loaded from the reset and the orphan flags at the start of the cycle.
#. An agent answers a snoop to a line that it is evicting with RspIFwdM and data, and then answers the GO_WritePull with a line marked bogus. The host drops a bogus line.

Open findings
-------------

The block as planned leaves the host waiting forever in two cases. The models keep the properties that show it, and the base variant excludes the two cases until the specification settles them.

Snoop held by the agent at reset (counterexample 4). A snoop that the agent accepted and had not answered when it was reset is answered by nobody. The reset_cases_fixed variant passes when the block keeps each snoop that the agent has accepted and not yet answered, by the snoop's UQID, and answers it with RspIHitI at the reset.

Write pull lost at reset (counterexample 5). A GO_WritePull that arrives for an orphan is absorbed, one that waits in the response queue or port register is flushed, and one that the agent has accepted may never be followed by its data. In each case the host waits for write data that never comes. The reset_cases_fixed variant passes when the block sends a D2H data line marked bogus for each such pull. For the block to know about a pull that the agent has accepted, a write's tracker entry must stay live until its write data has been accepted from the agent.

Counterexamples
---------------

Each counterexample is given in plain steps, followed by the testbench case that it becomes. Line A and CQID 0 stand for any line and CQID.

1. Snoop presented while its GO waits (messages snoop_after_go_presented)

   #. The agent sends RdOwn for line A with CQID 0.
   #. The host sends the data line and GO-E for CQID 0. In a later link cycle it sends SnpInv for line A, to give the line to its own cache.
   #. The agent port presents the GO, but the agent holds its response ready low.
   #. With the weak rule the snoop is presented beside the GO, and the agent accepts the snoop first.
   #. The agent has no GO for line A yet, so it answers RspIHitI.
   #. The host records the agent as invalid and gives line A to its cache in M.
   #. The agent accepts the GO and installs line A in E. Two caches own line A.

   Testbench case. On a 250 MHz agent, hold ``agtN_h2d_rsp_ready`` low while a GO for line A and a later snoop to line A arrive. Check that the snoop's valid stays low until the cycle after the GO has been accepted, at each divider phase.

2. GO and snoop in one link cycle (messages tag_misses_same_cycle_go)

   #. The agent sends RdOwn for line A, and the host sends its data line.
   #. In one link cycle the host sends the GO on the response channel and SnpInv for line A on the request channel.
   #. The splitter tags the snoop without the GO written in the same cycle, so the snoop does not wait.
   #. The agent accepts the snoop before the GO and answers RspIHitI, and the steps end as in counterexample 1.

   Testbench case. Drive a GO and a snoop to the same agent in the same link cycle, with the agent's response ready held low. Check that the snoop is presented only after the GO has been accepted.

3. Stale GO matched to a reused CQID (messages no_orphans, tracker no_orphans)

   #. The agent sends RdShared for line A with CQID 0, and the request wins the arbiter and reaches the host.
   #. The agent is reset and released. Without the orphan rule the entry is freed and the request ready rises at once.
   #. The agent sends RdShared for line B with CQID 0, and it is allocated.
   #. The host's GO for line A arrives. The splitter finds CQID 0 live and expecting a GO, and passes it to the agent as the answer for line B.

   In the tracker model the same case takes 5 link cycles. The read is allocated in cycle 1. The reset is sampled in cycle 2 and frees the entry. The reset is released, and the request ready register is loaded high at the end of cycle 3. The new read is queued and allocated in cycle 4, while the old GO is captured from the link. The lookup in cycle 5 matches the old GO to the new entry.

   Testbench case. Reset an agent with reads outstanding, release it, and hold the host's answers until the agent has tried to reuse the same CQIDs. Check that ``agtN_d2h_req_ready`` stays low until the old GOs and data lines have been absorbed, that no old message reaches the agent, and that each absorbed message returns its credit.

4. Snoop held by the agent at reset, open (messages reset_loses_held_snoop)

   #. The agent sends RdShared for line A, and the host sends its data line, then its GO and SnpInv for line A.
   #. The agent accepts the GO while its data ready is low, so the data line waits in the data queue.
   #. The agent accepts the snoop and holds it until the data arrives.
   #. The agent is reset. The snoop is in neither the snoop queue nor the port register, so the block does not answer it, and the host waits for its response forever.

   Testbench case. Make the agent accept a snoop and not answer it, then assert ``rst_agtN_n``. Check that the host receives one response for that snoop. The case fails until the open finding is settled.

5. Write pull lost at reset, open (messages reset_loses_write_pull)

   #. The agent reads line A with RdOwn, writes it and sends DirtyEvict for line A with CQID 0.
   #. The host sends GO_WritePull for CQID 0, and it waits in the agent's response queue.
   #. The agent is reset. The pull is flushed, and the host waits for the write data forever.

   The same hang follows when the pull arrives after the reset and the orphan absorbs it, and when the agent has accepted the pull and is reset before its data is accepted.

   Testbench case. Reset an agent at three points of a DirtyEvict (before the pull arrives, with the pull queued, and after the agent has taken the pull). Check that the host receives one data line for each pull. The case fails until the open finding is settled.

6. D2H response flushed by a reset (messages reset_flushes_d2h)

   #. The host snoops line A, and the agent, or the block on the agent's behalf, answers it.
   #. The response waits in the block's D2H response queue.
   #. The agent is reset, and a block that flushes that queue drops the response. The host waits for it forever.

   Testbench case. Hold the link's D2H ready low, let the agent answer a snoop, assert ``rst_agtN_n`` and then release the ready. Check that the response, and its data if it has any, still reaches the link.

7. Agent disabled while it holds a line (messages disable_with_lines)

   #. The agent reads line A and holds it in S. Its tracker entry is free and its queues are empty.
   #. Software clears the agent's enable, which the block accepts.
   #. The host sends SnpInv for line A. The block answers RspIHitI on the agent's behalf.
   #. The host gives line A to its cache in M while the agent still holds it.

   Testbench case. Clear an agent's enable only after the agent has dropped all its lines, and check that snoops to it are answered with RspIHitI and their credits returned. The testbench's agent model must flag a disable while it holds lines as a test error.

8. Request granted in the reset cycle (tracker grant_in_reset_cycle)

   #. Agent 0 queues a read with CQID 1.
   #. Its reset is sampled in the cycle in which the arbiter grants the read. The entry is written as live, and the orphaning of that cycle, which reads the flops as they were at the start of the cycle, misses it.
   #. The reset is released. The entry is live and not an orphan, while the agent has no request outstanding, so the request ready rises and the agent can reuse CQID 1 against it.

   Testbench case. Assert ``rst_agtN_n`` so that it reaches the tracker in the cycle in which the agent's queued request would win the arbiter. Check that the request does not reach the link, or that its answers are absorbed, and that ``agtN_d2h_req_ready`` stays low until then.

9. GO and last data beat in one cycle (tracker free_per_lookup_path)

   #. Agent 1 reads with CQID 0, and the read is allocated in cycle 1.
   #. The host sends the first data beat in cycle 3, and the second beat together with the GO in cycle 4.
   #. In cycle 5 both lookups hit the entry. Each lookup path frees the entry only if the other field was already clear at the start of the cycle, so neither frees it.
   #. The entry stays live with nothing expected, and nothing frees it.

   Testbench case. Send a read's GO in the same link cycle as its second data beat. Check that a cache-ID map write for the agent is accepted (``apb_slverr`` low) once the read has completed, which shows that no tracker entry is left live.

10. Dropped message keeps its credit (tracker drop_keeps_credit)

    #. The host sends a GO for a CQID that has no request outstanding.
    #. The splitter looks it up in the next cycle, finds no live entry and drops the GO.
    #. A block that does not return the dropped message's credit leaves the link one response credit short for that agent, and after as many drops as credits the agent's responses stop.

    Testbench case. Send GOs and data lines for CQIDs with no outstanding request and for writes that have not been pulled. Check that each is counted as an error, that each returns one credit on ``lnk_h2d_rsp_crd_rtn`` or ``lnk_h2d_dat_crd_rtn``, and that traffic to all agents continues.
