Protocol models
===============

Before their RTL is written, the order of snoops against responses, the agent reset and the request tracker are checked in two Murphi models. The message model (``model/dcoh_messages.m``) follows the messages of one agent, the block's queues for that agent and a host directory. The tracker model (``model/dcoh_tracker.m``) follows the request tracker pipeline clock by clock, with its flops, the D2H request arbiter and the H2D splitter. Both are checked with rumur.

Each model holds the block's rules in its base form. A constant at the top of the file selects a weaker rule, which must then fail. Each such failure is a counterexample, given below as a short trace that is meant to become a directed testbench case.

Running the models
------------------

You run both models with ``make model``, which calls ``model/run_models.sh``. The script writes a copy of the model for each variant under ``build/model/`` with its constants set, generates the checker with rumur for 4 threads, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it. It prints the state count and run time of each variant, and the rules of each counterexample trace. The script fails if a base variant finds an error, if a counterexample variant passes or fails on another property, or if any variant runs longer than 300 s. It does not run in CI.

The output folder is ``build/model/`` unless you set ``MODEL_OUT`` to another one. Each checker's full output stays in ``NAME.log`` there. On 4 threads the search is not strictly breadth first, so a printed trace can hold steps that play no part in the failure. The traces in this document keep only the steps that do.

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
     - A cache state (I, S, E or M) and a data freshness bit per line, two CQIDs, requests RdShared, RdOwn and DirtyEvict, writes to owned lines and silent drops of clean lines. It holds up to one accepted snoop per line and answers its snoops in any order, each with its response first or, for a promised line, with the line first. It sends the line of a write pull after it has taken the pull, and the CQID is free again once the pull is taken.
   * - Block, H2D side
     - A snoop queue of 2, a response queue of 2 and a data queue of 2 lines, each with its link credits, and one output register each for snoops and responses at the agent port.
   * - Block, D2H side
     - A one-entry D2H request queue, the tracker entry of each CQID (valid, orphan, expect GO, expect data, expect write pull), the write pull record of each CQID (open, line), and the D2H response and data queues toward the host.
   * - Host
     - Per line a directory state (agent invalid, shared or owner), a memory freshness bit and one other cache (I, S or M). The host runs one transaction per line at a time. It grants agent reads with a GO and a data line in either order, answers DirtyEvict with GO_WritePull, and snoops the agent with SnpData or SnpInv when its own cache needs the line. It takes a poisoned line as the data that it asked for.
   * - Software
     - Agent reset (``rst_agtN_n``) asserted and released at any step, and the agent's cache-ID map enable cleared and set.

Data is modelled as a freshness bit on each copy of a line. A write sets the writer's copy fresh and all other copies, in memory or in flight, stale. When a reset loses the only current copy of a line (a dirty line, or a promised line that the block had not taken), memory's copy becomes the value of the line, and the poisoned line that the block sends for it carries no value.

A snoop is open from its arrival at the splitter until the block has taken the agent's response and, for RspSFwdM and RspIFwdM, the promised line. It holds its snoop queue entry and credit while it is open. The block instead returns the credit when the agent takes the snoop and keeps the open snoop in a table of 8 entries per agent, which holds further snoops back when full. The model keeps the simpler form, in which the credits bound the open snoops, so it does not check the table's own limit or the credit timing of the block. A write pull is open from the cycle in which the splitter passes it to the entry until the agent's line for it has been taken. Its record stays with the CQID when a new request reuses the CQID.

Snoop order
~~~~~~~~~~~

The splitter tags each snoop with the number of responses queued ahead of it for the same agent, which includes a response written in the same link cycle. Each response that the agent accepts (valid and ready on an agent clock edge) counts one off each waiting snoop. A snoop is loaded into the agent port's output register only when its count is zero, so that all earlier responses were accepted on an earlier agent edge. The model's steps are events, so "earlier edge" becomes "an earlier step".

The model assumes two things of the agent, and the specification must require them. The agent applies the responses and snoops that it accepts in the order it accepts them. A snoop to a line whose GO the agent has accepted, but whose data has not yet arrived, is held by the agent until the data arrives. The host is assumed to send a snoop to a line only after the GO of its previous grant of that line, either in an earlier link cycle or in the same one.

Agent reset and disable
~~~~~~~~~~~~~~~~~~~~~~~

When the agent's reset is asserted, the model does what the block does:

* The agent's cache and requests are lost. A dirty line is lost with them.
* Snoops in the snoop queue and in the port register are answered with RspIHitI, and their credits are returned. A snoop that arrives while the agent is in reset or disabled is answered in the same way.
* A snoop that the agent holds is closed with its credit returned. The block sends RspIHitI if it has taken nothing for the snoop, RspIFwdM if it has taken the promised line and no response, and a poisoned line if it has taken a response that promises a line and not the line.
* Each open write pull record is closed with a poisoned line, whether the pull waits in the response queue, at the port or in the agent.
* The response and data queues and the port registers are flushed, and their credits are returned.
* A request that has not won the arbiter is dropped.
* Live tracker entries become orphans. An orphan absorbs its GO and data line and returns their credits. It answers a GO_WritePull with a poisoned line. It is freed when it expects nothing more. The agent's D2H request ready stays low while any orphan is left and while a poisoned line waits in the D2H data queue.
* D2H responses and data lines that the block has already taken from the agent still go to the host.

Software may clear the agent's enable only when the agent has no live tracker entry, no open snoop or write pull, its queues are empty and its cache holds no line. The block can check all but the last condition.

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
     - Each H2D queue's link credits plus its occupancy equal its depth. The snoop queue's occupancy counts every open snoop.
   * - no response is dropped as unexpected
     - invariant
     - With the orphan rule, the splitter drops no response or data line from a correct host.
   * - unexpected snoop response, unexpected snoop data, unexpected write data
     - assertion
     - The host gets exactly one response for each snoop, and exactly one line (possibly poisoned) for each line that a response or a write pull asked for.
   * - every snoop the host waits on is in flight, every write pull the host waits on is in flight
     - invariant
     - While the host waits for a snoop response, snoop data or write data, the message that will answer it is still somewhere in the block or the agent.
   * - every request and snoop completes
     - liveness
     - From each reachable state, a state with no request, snoop, tracker entry or queued message left can be reached.

The model also has cover points, which the run must reach: a snoop waiting behind a response, the agent holding a snoop for missing data, the agent holding two snoops, a promised line owed after its response, a response owed after its promised line, a write pull record that outlives a reuse of its CQID, a poisoned line holding the request ready low, a snoop meeting the agent in reset, an orphan holding the request ready low, and a snoop taking a line whose write pull the agent has taken.

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock cycles and the link pipeline. The splitter acts on a message as it arrives, and the ordering in cycles is left to the tracker model and the testbench.
* Data beats. A line moves as one message.
* The other three agents, the D2H arbiter and the line buffer. The D2H queues toward the host are one FIFO per channel.
* A D2H line of which the block had taken only the first beat when the agent was reset. The tracker model covers this for write lines.
* A second snoop to a line while the host waits on the first, so the agent holds at most one snoop per line.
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
   * - Write pull records
     - Per {agent, CQID}: open, the pull's UQID and whether the first beat of its line has been taken. Per agent a closing flag, set when a reset is first sampled and cleared when the poisoned lines are sent.
   * - D2H write path
     - Per agent a beat on the agent pins and the ingress register that captures it. A beat names its pull by UQID, and the agent may leave cycles between the two beats of a line.
   * - D2H request path
     - A one-entry request queue and a registered request ready per agent, the round-robin pointer and the egress register.
   * - H2D path
     - Response and data ingress registers, the verdict of a data line's first beat, and per agent a one-entry response queue and a one-line data queue, each with one link credit.
   * - Agents
     - Agent 0 uses CQIDs 0 and 1 and agent 1 uses CQID 0, for reads (GO and a two-beat line) and writes (GO_WritePull). Either agent can be reset. Entry {1, 1} is never allocated and receives the injected errors. With write lines, each agent uses CQID 0 only and only agent 0 writes (below).
   * - Host
     - Holds the requests it has received, and sends each response and data line whenever the channel and credit allow. It sends the two beats of a line in back-to-back cycles. With write lines, it holds a write until it gets one D2H line for the pull's UQID. It also injects errors: a GO and a data line for entry {1, 1}, and a data line for a write that has not been pulled.

The pipeline has only the stalls and bypasses that the plan states. A response or data line whose entry is not live, or does not expect it, is dropped with its credit returned and counted as an error. An orphan absorbs its expected messages and returns their credits. A response lookup and a data lookup of the same entry in one cycle are merged into one update of its flops, and the entry is freed when the merged update leaves nothing expected.

A data line is judged at its first beat, and its second beat follows that verdict, except that a reset between the beats turns delivery into absorption. A line's credit is returned once, when the agent takes the whole line, when the splitter absorbs or drops its second beat, or when a reset flushes the whole line. A reset that flushes half a line from the data queue leaves the credit to the absorbed second beat.

The agent's reset reaches the tracker as a level sampled on clk_link, and the model holds it for at least one sampled cycle. In a cycle in which the reset is sampled, the arbiter does not grant that agent, its queues are flushed, its live entries become orphans and the splitter writes nothing into its queues. A message for one of its live entries in that cycle is absorbed as if the entry were already an orphan. The agent's D2H request ready register is loaded from the reset and the orphan flags at the start of the cycle, so it rises one cycle after the last orphan is freed.

The write pull record opens in the cycle in which the splitter passes a pull to a live entry, and a GO_WritePull that an orphan absorbs is answered with a poisoned line at once. The record closes when the second beat of the agent's line for that UQID leaves the ingress register, and the line then goes to the host. A beat that is on the agent pins at the edge where the reset is first sampled is still transferred. The poisoned lines for the agent's open records are therefore decided in the first cycle in which the closing flag is set and the ingress register was empty at the start of the cycle, which is one cycle after the reset is first sampled, or two when that edge transferred a beat. A first beat without its second beat never leaves. The agent's request ready stays low while the closing flag is set.

With write lines at the base size the search had passed 216 million states after 30 minutes, so they are checked in a variant of their own (write_lines). In it each agent uses CQID 0 only and only agent 0 writes, which keeps the run near one minute. The base variant keeps the two CQIDs of agent 0 and writes from both agents, but there a write ends when the agent takes its pull.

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
   * - two lines for one write pull
     - assertion
     - The host gets at most one line, the agent's or a poisoned one, for each write pull.
   * - every entry is freed, the pipeline drains
     - liveness
     - From each reachable state, a state with all entries free, all records closed, all queues empty and all credits back at the link can be reached. With write lines this includes a line for every pull.

Its cover points are a GO and the last data beat of one entry looked up in one cycle, an orphan left after its reset is released, a reset that splits a data line, a stray response at the splitter, requests from both agents at the arbiter, and with write lines a reset between the two beats of a write line, a reset that meets the last beat in the ingress register and a record that outlives a reuse of its CQID.

What the tracker model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tracker macro. It holds the line address and opcode for the error log and the APB debug window, and no lookup reads it. The model checks matching with a checking bit on each message instead.
* Snoops, which are in the message model.
* The D2H data path other than the write lines, the D2H link side and the line buffer. A complete write line goes to the host at once.
* In the write_lines variant, agent 0's second CQID and writes from agent 1.
* An agent that reuses a CQID for a new write while it still owes the line of an earlier pull on it. The message model shows why the agent must not (counterexample 13).
* Queues deeper than one message or one line, and more than two CQIDs per agent.
* Link D2H backpressure and the timing of credit return pulses. A returned credit is available to the host at the next edge.
* Cache-ID decode, disabled agents and the link reset.

Results
-------

These figures come from a run of ``model/run_models.sh`` on 4 threads. The whole run, compilation included, took about 6 min. Each time is the checker's own run, without rumur and the compiler. A failing variant stops at its first error, and on 4 threads its state count changes from run to run.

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
     - 287,399
     - 12 s
   * - messages snoop_after_go_presented
     - ``SNOOP_ORDER`` = ``ORDER_PRESENTED``, ``CHECK_ORDER`` = false
     - fails as expected, never two owners
     - 7,403
     - 0 s
   * - messages tag_misses_same_cycle_go
     - ``TAG_SAME_CYCLE`` = false
     - fails as expected, never two owners
     - 13,731
     - 0 s
   * - messages no_orphans
     - ``ORPHAN_RULE`` = false
     - fails as expected, response matched to the wrong request
     - 15,795
     - 0 s
   * - messages reset_loses_held_snoop
     - ``RESET_OPEN_SNOOP`` = ``SNOOP_QUEUED_ONLY``
     - fails as expected, every snoop the host waits on is in flight
     - 2,405
     - 0 s
   * - messages reset_drops_snoop_line
     - ``RESET_OPEN_SNOOP`` = ``SNOOP_NO_POISON``
     - fails as expected, every snoop the host waits on is in flight
     - 21,626
     - 0 s
   * - messages reset_hit_i_after_line
     - ``RESET_OPEN_SNOOP`` = ``SNOOP_HIT_I_AFTER_LINE``
     - fails as expected, host cache data is the latest written
     - 16,493
     - 1 s
   * - messages reset_loses_write_pull
     - ``RESET_OPEN_PULL`` = ``PULL_LOST``
     - fails as expected, every write pull the host waits on is in flight
     - 24,566
     - 0 s
   * - messages write_pull_takeover
     - ``PULL_CQID_REUSE`` = true
     - fails as expected, every write pull the host waits on is in flight
     - 200,333
     - 3 s
   * - messages reset_flushes_d2h
     - ``FLUSH_D2H_AT_RESET`` = true
     - fails as expected, every snoop the host waits on is in flight
     - 1,175
     - 0 s
   * - messages disable_with_lines
     - ``AGENT_DISABLE`` = ``DISABLE_WHEN_QUIET``
     - fails as expected, never two owners
     - 4,642
     - 0 s
   * - tracker base
     - none
     - pass
     - 2,774,168
     - 73 s
   * - tracker no_orphans
     - ``ORPHAN_RULE`` = false
     - fails as expected, stale response matched to a live entry
     - 1,991
     - 0 s
   * - tracker grant_in_reset_cycle
     - ``GRANT_IN_RESET_CYCLE`` = true
     - fails as expected, a live entry belongs to an outstanding request
     - 469
     - 0 s
   * - tracker free_per_lookup_path
     - ``FREE_FROM_MERGED_UPDATE`` = false
     - fails as expected, an entry that expects nothing is free
     - 5,945
     - 0 s
   * - tracker drop_keeps_credit
     - ``DROP_RETURNS_CREDIT`` = false
     - fails as expected, credits match messages in flight
     - 200
     - 0 s
   * - tracker write_lines
     - ``WRITE_LINES`` = true
     - pass
     - 2,177,812
     - 50 s
   * - tracker poison_before_beats_settle
     - ``WRITE_LINES`` = true, ``DECIDE_AT_SAMPLE`` = true
     - fails as expected, two lines for one write pull
     - 12,323
     - 0 s

The snoop_after_go_presented variant turns the order assertion off, because that assertion would stop the trace at the misordered acceptance, before two caches own the line. The tracker's no_orphans and free_per_lookup_path variants also set ``INJECT_ERRORS`` to false, so that their traces hold no injected messages, and so does poison_before_beats_settle. Each passing variant reached all of its cover points. The tracker's write lines are checked only at the cut-down size given under Tracker model, and the message model was not cut down.

Decisions
---------

The modeller had to decide the following, and the specification must state each one.

#. A snoop is presented at an agent port only after each H2D response to that agent that reached the splitter before it, or in the same link cycle, has been accepted by the agent on an earlier agent clock edge. The tag counts the response written in the same cycle. Presenting a snoop once the earlier GO is merely presented is not enough (counterexample 1), and neither is a tag that misses a same-cycle GO (counterexample 2).
#. The agent applies the responses and snoops that it accepts in the order it accepts them, and holds a snoop to a line whose GO it has accepted until that line's data has arrived.
#. The host sends a snoop to a line only after the GO of the previous grant of that line, in an earlier link cycle or the same one.
#. An agent reset flushes the agent's H2D queues, its port output registers and its D2H request queue, and returns the credit of each flushed message. Flushed snoops, and snoops that arrive while the agent is in reset or disabled, are answered with RspIHitI.
#. A snoop keeps its queue entry and credit until the block has taken the agent's response and promised line. At a reset the block answers a held snoop for which it has taken nothing with RspIHitI (counterexample 4), and sends a poisoned line for a promised line that it has not taken (counterexample 11).
#. At a reset, a held snoop whose promised line the block has taken without its response is answered with RspIFwdM, not RspIHitI (counterexample 12).
#. A write pull record stays open from the pull until the agent's line for it has been taken in full, also across a reuse of the CQID. At a reset each open record gets a poisoned line, and a pull that reaches an orphan gets one at once (counterexample 5).
#. An agent does not send a new write with a CQID while it still owes the line of an earlier write pull on that CQID, because the second pull takes over the record (counterexample 13).
#. The poisoned lines of a reset are decided only after every beat that the agent transferred before the reset has reached the record (counterexample 14). The agent's request ready stays low until they have left.
#. An agent reset does not flush D2H responses or complete D2H lines that the block has already accepted. They still go to the link (counterexample 6).
#. An agent reset loses the agent's dirty lines. The block writes nothing back, and the host later reads memory's copy.
#. Live tracker entries become orphans at an agent reset. An orphan absorbs its GO, GO_WritePull and data, returns their credits, answers a GO_WritePull with a poisoned line and is freed when it expects nothing more. The agent's D2H request ready stays low until the agent has no orphan left (counterexample 3).
#. Software clears an agent's enable only after the agent's cache has written back and dropped all its lines. The block's check of live entries and queues cannot see the cache (counterexample 7).
#. The arbiter does not grant an agent whose reset is sampled in the current cycle (counterexample 8).
#. The splitter's lookups read the entry flops as they were at the start of the cycle, without a bypass from the arbiter. A host response cannot arrive before its request has left the link, so a lookup comes at least three cycles after its allocation. If a lookup and an allocation meet on one entry in one cycle, which only a host protocol error can cause, the lookup sees the entry as free and drops the message, and the allocation stands.
#. A response lookup and a data lookup of one entry in the same cycle are merged into one update, and the entry is freed from the merged next state (counterexample 9).
#. A data line is judged at its first beat, and its second beat follows that verdict unless a reset comes between them. Each line returns one credit.
#. In a cycle in which an agent's reset is sampled, the splitter writes nothing into that agent's queues and absorbs a message for one of its live entries.
#. A response or data line whose entry is not live, or does not expect it, is dropped, counted as an error and its credit returned (counterexample 10).
#. The agent's D2H request ready is a register loaded from the reset and the orphan flags at the start of the cycle.
#. An agent answers a snoop to a line that it is evicting with RspIFwdM and data, and then answers the GO_WritePull with a line marked bogus. The host drops a bogus line.

Findings for the specification
------------------------------

The base variants build the reset rules of the interface specification, and two points had to be added to make them pass.

RspIHitI after a line (counterexample 12). An agent may send a promised line before its response. If it is reset in between, the specification answers the snoop with RspIHitI and still sends the line. The host can take the RspIHitI first, finish the snoop from memory's stale copy and then meet a line that nothing asked for. The base variant answers such a snoop with RspIFwdM, which is true of the agent after its reset and makes the host wait for the line. The row "snoop taken at the agent pins, no response to it taken" of the specification must say so.

Two pulls on one CQID (counterexample 13). The specification lets a second pull take over the entry's record. If the agent reused the CQID for a second write before it sent the first pull's line, a reset then leaves the first pull without a line. The base variant requires the agent not to do so. The alternative is a record per open pull rather than per entry.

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

4. Snoop held by the agent at reset (messages reset_loses_held_snoop)

   #. The agent sends RdOwn for line A, and the host sends its data line, then its GO and SnpData for line A in one link cycle.
   #. The agent accepts the snoop and holds it.
   #. The agent is reset. With the old rule only queued and presented snoops are answered, so nobody answers this one, and the host waits for its response forever.

   Testbench case. Make the agent accept a snoop and not answer it, then assert ``rst_agtN_n``. Check that the host receives exactly one RspIHitI with the snoop's UQID, and that the snoop credit returns only then.

5. Write pull lost at reset (messages reset_loses_write_pull)

   #. The agent reads line A with RdOwn, writes it and sends DirtyEvict for line A with CQID 0.
   #. The host sends GO_WritePull for CQID 0, and it waits in the agent's response queue.
   #. The agent is reset. With the old rule the pull is flushed with nothing sent, and the host waits for the write data forever.

   The same hang follows when the pull arrives after the reset and the orphan absorbs it, and when the agent has taken the pull and is reset before its line is taken.

   Testbench case. Reset an agent at four points of a DirtyEvict: before the pull arrives, with the pull queued, after the agent has taken the pull, and after the first beat of its line. Check that the host receives exactly one line with the pull's UQID each time, poisoned on both beats, with data zero and the agent's cache ID, and that ``agtN_d2h_req_ready`` stays low until it has left.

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

11. Promised line lost at reset (messages reset_drops_snoop_line)

    #. The agent reads line A with RdOwn and writes it. The host sends SnpData for line A.
    #. The agent answers RspSFwdM, and the host takes the response. The line is not sent yet.
    #. The agent is reset. A block that answers held snoops but sends no poisoned line leaves the host waiting for the line forever.

    Testbench case. Let the agent send RspSFwdM or RspIFwdM and hold back its line, then assert ``rst_agtN_n``. Check that the response reaches the link unchanged and is followed by one poisoned line with the snoop's UQID.

12. RspIHitI after the line (messages reset_hit_i_after_line)

    #. The agent reads line A with RdOwn and writes it. The host sends SnpData for line A.
    #. The agent sends its line first, and the block takes it.
    #. The agent is reset before it sends its response. The block answers RspIHitI.
    #. The host takes the RspIHitI before the line, finishes the snoop and gives its cache memory's stale copy of line A.

    Testbench case. Let the agent send a snoop's line and hold back its response, then assert ``rst_agtN_n``. Check that the host receives the line unchanged and RspIFwdM with the snoop's UQID. The case fails until the specification's reset table gives RspIFwdM for this row.

13. Second pull on one CQID (messages write_pull_takeover)

    #. The agent sends DirtyEvict for line A with CQID 0, takes the GO_WritePull and holds back its line.
    #. The agent reuses CQID 0 for RdOwn of line B, writes B and sends DirtyEvict for line B with CQID 0.
    #. The GO_WritePull for line B takes over the record of CQID 0.
    #. The agent is reset. The block sends a poisoned line for line B only, and the host waits for line A forever.

    Testbench case. The testbench's agent model must flag a write with a CQID whose earlier pull it has not answered as a test error. Reset an agent that has reused such a CQID for a read, and check that the write pull still gets its poisoned line.

14. Poisoned line decided before the last beat (tracker poison_before_beats_settle)

    #. Agent 0 sends a write with CQID 0, and the host sends its WritePull. The agent takes it.
    #. The agent drives the first beat of its line, and in a later cycle the second beat.
    #. The reset is first sampled at the edge that transfers the second beat.
    #. A block that decides in that cycle sees the record with one beat taken and sends a poisoned line. In the next cycle the second beat completes the agent's line, which also goes to the host. The host gets two lines for one pull.

    Testbench case. On a 500 MHz and a 250 MHz agent, assert ``rst_agtN_n`` so that it is first sampled at each of the two edges that transfer a write line's beats. Check that the host receives exactly one line for the pull, the agent's if its second beat was transferred and a poisoned one if not.
