Verification
============

The block is verified by one self-checking testbench, ``tb/dcoh_tb.sv`` (top module ``dcoh_tb``), written from :doc:`interface` alone. It instantiates the block once as ``dut``, plays the link layer, the host, all four agents and the APB master, and compares everything that the block delivers with what the interface lets it deliver. It reads its stimulus from a folder of vectors, which ``tb/gen_vectors.py`` writes with the reference model ``model/dcoh_ref.py``. The bench writes no files, uses no DPI and looks at nothing but the block's ports.

From release 1.5 the bench of the block is the copy of ``tb/`` and ``model/`` to which make applies ``eco/snoop_path_tb.patch``. Make writes it beside each patched copy of the RTL: ``build/e2/`` at the built depth of 4, and ``build/depth/d8/`` and ``build/depth/d12/`` (Queue depths below). Each such folder holds ``rtl/``, ``tb/``, ``model/``, ``vectors/`` and a design file, and make writes it again whenever the content of one of its inputs changes. File names under ``tb/`` and ``model/`` in this document are those of the copy. The copies' vectors are not committed, and a change to the bench of release 1.5 is made in the patch.

Running the bench
-----------------

The copy's ``tb/run.sh`` builds the bench in the copy's ``tb/`` folder (``build/e2/tb/verilator``, or the folder that ``TB_BUILD`` names) and makes the runs listed in the copy's ``tb/runs.txt``, printing each run's figures and verdict:

.. code-block:: sh

   make e2-copy                                           # the patched RTL, bench, model and vectors in build/e2/
   B="--rtl build/e2/rtl --vectors build/e2/vectors"
   build/e2/tb/run.sh $B                                  # every run, two-state simulation
   build/e2/tb/run.sh $B test=workload,seed=1 3           # one run by name, one by its line number
   build/e2/tb/run.sh $B --four-state                     # every run in the four-state simulator
   build/e2/tb/run.sh $B --list build/e2/tb/runs_more.txt # the further runs, on the RTL only

A run passes when its last line is ``BENCH PASS``. Every failure prints ``BENCH FAIL`` with the reason and the link cycle, then stops. The plusarg ``+verbose`` prints every link message and every snoop taken by an agent, ``+trace=N`` prints the block's valids, readies, credit returns and ``div_sync`` for the first N link cycles, and ``+rsp_noise=0`` holds the agents' D2H response pins between agent edges (Response pins below).

``tb/runs.txt`` holds the twelve runs of the sign-off bench, which sign-off's design file ``build/e2/design.json`` gives with the copy's vectors. ``tb/runs_more.txt`` lists the seven runs that it leaves out, in the same format, and ``make signoff`` runs them at every depth through ``make depths``. For a run at depth 8 or 12, run ``make depth-rtl`` and use the copy's own runner, RTL and vectors in the same way (``build/depth/d8/tb/run.sh --rtl build/depth/d8/rtl --vectors build/depth/d8/vectors``).

``tb/`` itself stays unpatched as the bench of release 1.4 and of layout E1. You run it with ``tb/run.sh`` and the same options but without ``--rtl`` and ``--vectors``, on ``rtl/`` and the committed vectors of ``tb/vectors``, where it still passes. Release 1.4's configuration ``signoff/dcoh_eco.toml`` runs it, in CI with its lock, design and bench groups (``make ci-signoff-e1``) and in full with ``make signoff-e1``. It holds the block to the rules of release 1.4, so on the patched RTL it fails ``test=reset_open`` and ``test=snoop_rate`` (Snoop rate below). After a change to ``model/`` or to the top's ``REQ_QUEUE_DEPTH`` default, run ``python3 tb/gen_vectors.py`` and commit ``tb/vectors`` with the change.

Structure
---------

Every output is sampled in the middle of the link cycle, and every input is driven 200 ps after the clock edge. No register of either clock can then see a value changed at its own edge, whichever way the simulator orders the divided clocks. The bench keeps a link cycle counter and does all its work once a cycle.

Clocks
   ``clk_link`` takes the period given by ``+period_ns`` (1.0 ns in every run) and ``pclk`` is 10 ns, with an offset so that its edges never meet those of ``clk_link``. The agents' clocks are derived from ``div_sync``: the edge that ends a cycle with ``div_sync`` high is an edge of agents 0 to 3, and agents 0 and 1 also have the edge two cycles later. The bench drives agent inputs only just after that agent's edges, apart from the values that it puts on the D2H response pins between edges (Response pins below).

Link layer
   One credit counter per agent and channel, started at zero by ``rst_link_n``. A message is sent only against a credit (a data line takes one for both beats, sent back to back), except a message with an unmapped cache ID, which spends none. Among the agents with a credit, the oldest message goes first. D2H readies are random at a percentage that each test sets.

Host
   The host answers each D2H request seen at the link with the messages that its opcode expects: GO for the reads, RdOwnNoData, CLFlush, CleanEvictNoData and reserved opcodes, GO_WritePull for the writes and evictions, and two data beats for RdCurr, RdOwn, RdShared and RdAny. Its latency is fixed at 40 link cycles from the request's transfer at the link to the answer being offered at the link, which is within the 100 cycles that one line every 4 cycles with 32 CQIDs needs. A test may hold the answers and release them one at a time, or raise the latency. After a link reset the host forgets every request from before it.

Agents
   Each agent issues the requests of its list with CQIDs taken in turn, waiting while the next CQID is busy. It answers every snoop with a response (opcode ``01xxx`` after the snoop's, never RspIHitI, unless the test names another) and, for SnpData, SnpInv and any response that promises a line, a data line with the snoop's UQID. It answers every write pull with a line under the pull's UQID and keeps the CQID busy until both beats of that line are sent. A test may hold beat 1 of its lines back for a number of agent cycles. Its readies are random at a percentage per channel, and it stops taking snoops while four answers are waiting. During its own reset and during a link reset an agent offers and takes nothing. After a reset it forgets its requests and starts its CQIDs at 0 again, so it reuses the CQIDs of its orphans.

Response pins
   In every link cycle of an agent cycle but the last, the bench drives random values on that agent's ``agtN_d2h_rsp_valid``, ``agtN_d2h_rsp_opcode`` and ``agtN_d2h_rsp_uqid``, and puts the agent's real values back for the last link cycle before the edge. Half of the random UQIDs are those of the agent's last eight snoops, so that they meet open snoops. The block may read these pins only at the agent's own edge, through the multicycle paths of ``constraints/dcoh_snoop_count.sdc``. The random values are the testbench's check behind those paths, since every other check must still hold with them. After a link reset the pins carry the real values until ``div_sync`` has been seen again, since the divider's phase may change at that reset. The values are on by default and ``+rsp_noise=0`` turns them off.

APB master
   An APB3 master on ``pclk``. An access in progress when ``presetn`` falls is abandoned, and the next one starts in the first ``pclk`` cycle after ``presetn`` rises.

Directed D2H commands
   A test can hold every agent's snoop data lines and release them from a common agent edge, agent N offering from its edge a given number of link cycles later, lines back to back. Each released beat must be taken at the first edge after its offer, so the link cycle in which the staging first sees it is known. The test then names the agent order of the next data lines at the link, which ``tb/gen_vectors.py`` (``write_schedule``) works out from the write schedule of :doc:`d2h`: a beat 0 in cycles with ``div_phase[0]`` high and a beat 1 in the others, the oldest staging head of that kind first, the lower agent on a tie, ages counted from the cycle in which the beat is first seen and saturating at 7. The bench also counts the data beats taken at each agent's pins, and can follow the D2H readies of each port over idle agent cycles.

Grant order
   A test can name the agent order of the next messages on each D2H channel at the link. ``tb/gen_vectors.py`` works it out with the arbiters' grant rule of :doc:`interface` (``Arbiter`` in the model), for bursts that the link holds with its D2H readies low: one agent's two messages fill a channel's egress first, the other messages then all wait, and the arbiters' last winner and run carry over from one burst to the next.

Floods
   For the counters, the link layer can send long runs of one H2D message that the bench makes itself (a SnpCur, a GO or a data line to one cache ID), kept a few messages ahead of it, several runs at once on different channels.

Checks
------

The checks run in every cycle in which the interface defines the output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - what
     - check
   * - delivered messages
     - Each agent's H2D channels and each agent's share of the D2H link channels must match the expected messages in order, every field and both data beats exactly, with the two beats of a line consecutive. A message that can be lost to a reset is marked so and may be skipped, but nothing from before an agent's reset may reach that agent after the reset pin rises.
   * - snoop answers
     - Every snoop sent for a mapped agent is answered exactly once at the link, by the agent or by a RspIHitI from the block, and a RspIHitI answers only a snoop that never reached the agent or, after an agent reset, one whose response the agent had not handed over.
   * - agent reset rules
     - In ``test=reset_open`` the bench holds the block to the table of Agent reset and open transactions in :doc:`interface`. A response taken at the agent pins must leave. A snoop taken by the agent and not answered gets RspIHitI, or RspIFwdM when its line was taken. A promised or pulled line not taken, and a pull for an orphan entry, get a poisoned line (data zero, poison on both beats, the UQID and the agent's cache ID). No beat of a partial agent line may leave. After each case the bench compares the responses and lines that the link carried for the case's UQID with the model's outcome.
   * - snoop order
     - At every agent edge at which a snoop is presented, every response for that agent accepted at the link in or before the snoop's link cycle has been transferred at an earlier agent edge.
   * - open snoops
     - At every agent edge, the snoops that the agent has taken and the block has not closed, plus the one presented, number at most 8. The bench closes a snoop when its response is taken at the pins and, for a response that promises a line, when beat 1 of the line is taken. The check rests while a reset pin is low, and for 24 link cycles after the agent's reset pin rises or 56 after ``rst_link_n`` rises.
   * - stale snoops
     - Once the reset pins are high and each reset has had time to act (16 link cycles from the fall of the reset of agent 0 or 1, 32 for agents 2 and 3 and for the link reset), every snoop presented to an agent is one accepted at the link since, or one that the resets left alone.
   * - held offers
     - A valid from the block stays high, with its fields unchanged, until it is taken, on the link and at the agent pins.
   * - credits
     - Credits held by the link layer never exceed the programmed count. After a link reset each bit pulses in consecutive cycles until the programmed count has been returned, and after traffic drains the link layer holds exactly the programmed count again.
   * - request credits
     - In every run, the request credits returned for an agent never exceed by more than 2 the snoops that it has taken, that the block has answered or that were discarded, because a credit comes back when its snoop is loaded into the port, which holds two.
   * - readies
     - H2D readies are high whenever the link side is out of reset, once they have risen within 32 cycles of ``rst_link_n`` rising.
   * - idle readies
     - Where a test asks for it, an agent's three D2H readies are high at its second to fourth edge after the last agent cycle in which one of its D2H valids was high, and low from the sixth until a valid rises again: :doc:`d2h` has the port lower them after four agent cycles with no valid and an empty staging, and the readies seen at an edge were loaded at the edge before. The fifth edge is left free for a staging that empties one agent cycle late.
   * - grant order
     - The messages of each burst of ``test=ordering``'s grant-order case leave each D2H channel in the agent order that the grant rule gives, and every one of them leaves.
   * - write order
     - The data lines released by a directed offer reach the link in the agent order that the write schedule gives, and each released beat is taken at the first edge after its offer.
   * - line buffer capacity
     - With the link taking no D2H data and no other agent holding a line, an agent hands over exactly 2 x (32 + 128 + 2) beats plus its staging (4 beats for agents 0 and 1, 3 for agents 2 and 3) before its data ready falls, and the ready is then low: its 32 reserved lines, all 128 shared lines, one line in the egress skid's two entries and one on the bank outputs, which :doc:`d2h` frees at its beat 1 read.
   * - orphans
     - An agent's D2H request ready stays low while answers to its requests from before its reset are still to reach the link. It is also low while a poisoned line that its reset owes has not left, from the cycle named under resets below, whether or not the reset pin has risen again. ``STATUS`` bit 12+N is read while such a line is held at the link.
   * - resets
     - The link ports' readies, D2H valids and credit returns are low from the ninth cycle of ``rst_link_n``, since the link side enters reset at the eighth link edge at the latest, and the H2D readies stay low to the 19th link cycle after the pin rises, since the link side leaves reset at the 18th. From the fall of the link's H2D readies in a link reset to the 19th link edge after the pin's last rise, the readies and D2H valids are low, and the credit returns from one edge later, since their registers clear one edge after the link side enters reset. A fall of the pin before the 16th link edge after its rise extends that window, and the readies must then rise at exactly the 19th edge after the last rise. An agent's H2D valids and D2H readies are low from the 16th cycle of its reset (agents 0 and 1) or the 32nd (agents 2 and 3 and the link reset). Every agent reset, the shortest included, must show its D2H request ready low at one of its agent edges in those first 16 or 32 link cycles after the pin falls.
   * - ``div_sync``
     - ``div_sync`` is high exactly once every four cycles, never unknown once the link side is out of reset, and every agent output changes only just after that agent's clock edge.
   * - APB
     - Each read returns the value that the model gives and each access the expected ``apb_slverr``, with read data zero on an error.
   * - drain
     - At the end of each phase every expected message has arrived, every snoop is answered, the credits are whole and the counters hold the model's values.
   * - progress
     - Every wait has a deadline, each APB access 400 ``pclk`` cycles and the run 400,000 link cycles.

Reference model
---------------

``model/dcoh_ref.py`` holds the interface's rules at the level of messages, with the queues taken to drain between the steps that a test makes. It gives the H2D steering (lowest agent with the cache ID, disabled agents, unmapped IDs, counters and error log), the tracker (expectations per opcode, what each response clears, orphans, a live CQID requested again), the register file (reset values, ranges, refusals, reads of unlisted addresses), the weighted round-robin order, the credit ledger, the snoops absorbed behind a low request ready, the snoop order rule as a check on a trace of events, and the snoops and write pulls that an agent holds open with the answers that its reset makes. ``tb/gen_vectors.py`` runs a test through the model and writes each command with the outcome that the model gives: each message's fate, each register's value, and each counter. It reads the ``REQ_QUEUE_DEPTH`` default from the top of the RTL that ``--rtl`` names (``rtl/`` unless given), since the bench cannot override it. The model runs its own self-test each time the vectors are written.

Runs
----

Counting each counter to 0xFFFF would not fit sign-off's limit on the gate netlists, so ``test=counters`` is a run of ``tb/runs_more.txt`` on the RTL alone, which ``make signoff`` runs at every depth. In the bench runs of the change's choice (``runs/snoop_path_choice.rst``), made in the two-state simulator, the runs of ``tb/runs.txt`` took about 4 s together at depth 4, and ``test=counters`` took 195,799 link cycles and about 6 s at depth 4, and 171,219 link cycles at 8 and 12. With release 1.4's bench the build takes about 2 minutes, and the four-state simulator takes about 5 s for ``tb/runs.txt`` and 1 s for ``test=counters``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it covers
   * - ``test=workload``
     - Snoop latency to each agent at each of the four link cycles of the 250 MHz period, each from full idle. Then the sustained workload: every agent reads lines and is snooped, answering with a response and a data line, first with all agents active and then with agent 0 holding its H2D readies low and sending nothing. Then the D2H data ready is held low until the line buffer is full, twice, so that every line is reused with its data checked.
   * - ``test=idle``
     - 2,000 cycles with the link up and nothing sent, then for each agent a request, a GO, a data line, a snoop, its response and its data line, each from full idle and each delivered within 64 cycles. Then the idle readies of every port after a response alone, after a response and a data line, and after four snoop answers in a row. Then each agent disabled in turn and sent one snoop after 300 idle cycles, with every gate closed, which the block must answer with exactly one RspIHitI.
   * - ``test=ordering``
     - Three GOs released in consecutive cycles and a snoop to the third GO's line in the next cycle or in the same cycle as the third GO, on agents 2, 3 and 0. A GO held at the pins of agents 1 and 3 by a low response ready while a snoop to its line waits. Random response readiness with snoops and reads mixed. Weights of 2 (requests, agent 0), 3 (responses, agent 1) and 3 (data, agent 2) with every agent kept waiting. Grant order: weights of 0 to 3 on each channel and four bursts held by low D2H readies, in which agents join and leave between bursts, a winner comes back to its unfinished run, and a lone agent goes past its weight, each burst's order checked on the request, response and data channels. Throughout the run ``scan_clk`` runs at the scan test's 10 ns period with ``scan_mode`` low, which functional mode must not see.
   * - ``test=registers``
     - Reset values, writes with unlisted bits, credit fields out of range, unlisted addresses, a map write refused while a read is outstanding, the debug registers, responses and data with no live entry, unmapped and disabled-agent messages with their counters and error log, counters cleared by a write, two agents with one cache ID, a CQID made live twice, every request opcode, and a read closed by GO_Err and a write closed by GO_WritePull_Drop, after which the host's usual answers find no entry. Then the write record of S12: agent 1 takes a DirtyEvict's GO_WritePull, so that its entry is no longer live, and holds its line back, first all of it and then beat 1. A map write is refused meanwhile, with the map read back unchanged and ``STATUS`` showing the agent not quiescent, and the same write is accepted once the line has left. Last, with agent 1's request ready held low, a disable is refused while two snoops wait for the agent, a disable accepted while the agent is quiescent makes the block answer the next two snoops with RspIHitI, and after the enable a disable is refused again with two snoops waiting, and every snoop that found the agent enabled is delivered once its ready rises.
   * - ``test=reset_link``
     - ``rst_link_n`` alone in mid-traffic with non-default credits, map and weights, and an unmapped message waiting through the reset and taken in its first ready cycle. Then ``rst_link_n`` while agent 2's port holds two snoops that the agent has not taken and its queue is full behind them, with one more snoop waiting at the link for a credit, which the reset drops, and the block's RspIHitI for a snoop of the disabled agent 3 waiting at the link behind a low response ready. The credits must come back at the programmed counts, nothing from before the reset may be presented or answered after it, and a fresh snoop to each agent goes through. Last, APB accesses refused during a long link reset, an access cut by ``rst_link_n`` at five offsets and the next access served, and ``rst_link_n`` with ``presetn`` loading the reset values.
   * - ``test=reset_agent``
     - Each agent's reset alone in mid-traffic at its minimum length, longer resets of every agent, snoops sent during a reset, and reads outstanding at a reset whose answers the orphans absorb while the agent reuses their CQIDs.
   * - ``test=reset_apb``
     - ``presetn`` alone in mid-traffic at three offsets with an access abandoned, an access in the first cycle after it, the configuration in use unchanged, and a write cut by the reset. Then a few unmapped, disabled-agent and no-entry errors, whose counts and error log read unchanged after ``presetn`` alone and zero after ``rst_link_n`` alone.
   * - ``test=reset_sweep``
     - From a random start, each reset at its minimum length asserted in each of the four link cycles of the 250 MHz period in mid-traffic, then the resets in six combinations and ``presetn`` alone.
   * - ``test=buffer``
     - Write order: in four rounds, a request valid held at every agent's pins (the link takes no request) keeps the ports awake while the agents' snoop data is held; the lines are then released at chosen agent edges and must leave in the write schedule's order. The first two rounds meet all four beat 0s in one cycle, so that agent 1 starts from both of its beat 0 staging entries; the last two make an older head of a higher agent go first. Capacity: with the link taking no data, each agent in turn answers 170 snoops and must hand over exactly the beats of its reserved and all shared lines, the egress and its staging, and then every line leaves with its data checked.
   * - ``test=random``, seeds 2 and 3
     - Random map, credits and weights, all request and snoop opcodes, random readiness, gaps and host latency, and in each of three rounds one agent reset, a disabled agent and an unmapped message.
   * - ``test=reset_open``
     - First a DirtyEvict on each of the 128 tracker entries while the host holds its GO_WritePull, with ``DBG_STATE`` of every entry read (0x0B: live, expects GO, expects a write pull). For each agent, a reset at its minimum length after random traffic, at a random offset of 0 to 7 link cycles from an event at the agent pins: a SnpInv taken and not answered, an answer taken while the link holds its response ready low, a RspIFwdM with none of its line or with beat 0 only, and eight RspIFwdM taken at once with none of their lines, so that every open-snoop entry owes a poisoned line. Then ten SnpCur per agent answered with RspIHitSE, which promises no line, eight of them open at once, and a reset that must make no poisoned line. Then the "S2 port" case for each agent: with its request ready low, the port holds two snoops (one presented and one behind it), the queue is full and one more snoop waits at the link for a credit, and a reset of 100 link cycles starts, during which one more snoop is sent. Each of these snoops must be answered exactly once with RspIHitI, none of them may be presented after the reset, every request credit must come back, and three fresh snoops then go through. Then a DirtyEvict whose GO_WritePull is queued in the block, presented at the port, taken with no line, or answered with beat 0 only at the reset, and a GO_WritePull that arrives for an orphan entry while the link holds its data ready low. Last, agent 3 takes 32 pulls, one on each CQID, each with the UQID of a line of agent 2 that the buffer completed just before, and is reset with all 32 lines owed.
   * - ``test=counters`` (``tb/runs_more.txt``, RTL only)
     - Every counter to 0xFFFE, then one event to 0xFFFF and more that leave it there. Agents 0 to 2 are disabled and take, with an unmapped cache ID, 32,767 snoops and 32,767 responses each, while agent 3 takes 32,767 data lines that match no entry, two beats each. Agent 3 is then disabled and takes its own snoops and responses, while the full counters take 4,000 more data lines each. The counts and the error log then read unchanged after ``presetn`` alone and zero after ``rst_link_n`` alone, with the configuration kept.
   * - ``test=reset_handover`` (``tb/runs_more.txt``)
     - Agents 0 and 2 go on handing over responses (some of them RspIFwdM with their lines), line beats and requests, and taking H2D messages, at every agent edge after their reset pin falls, until the block's valids and readies of the agent have all fallen. The pin falls at each link cycle of four agent periods after the agent takes a snoop (8 cases for agent 0, 16 for agent 2). The block must answer none of the agent's snoops itself while the port can still take a transfer, the valids and readies must stay low until the pin rises, a response taken at the pins is never replaced by RspIHitI, and the link must carry exactly one response for each snoop and one line for each promise and each issued write pull.
   * - ``test=reset_staged_pull`` (``tb/runs_more.txt``)
     - The link holds its data ready low while agents 1 to 3 fill their reserved lines and all shared lines and agent 0 its reserved lines. Agent 0 then hands over the line of a GO_WritePull (UQID 0x27D, CQID 12), which waits in the port's staging, reuses CQID 12 for a second DirtyEvict and is reset for 8 link cycles. The link must carry a poisoned line for 0x27D, and exactly one line for every pull that the host issued and one response for each of the 272 snoops.
   * - ``test=reset_link_handover`` (``tb/runs_more.txt``)
     - ``rst_link_n`` alone at its minimum length in mid-traffic, falling twice at each of the four link cycles of the 250 MHz period. From the pin's fall the link layer holds its three H2D valids high, with messages for cache ID 15, which no agent holds, and holds its D2H readies low, while agents 0 and 2 hold their D2H valids and H2D readies high. The link side enters reset at the edge at which the link's H2D readies fall, so the link's D2H valids must be low from that edge, and every agent port's H2D valids and D2H readies must be low from it to the pin's rise; a held pin still high after it would be a transfer into logic in reset. Transfers at the held pins before then are counted and dropped with the reset. The link's D2H valids are high before the edge in some cases of the run, and the agent ports fall at the third, fifth or seventh link edge.
   * - ``test=reset_preset_tail`` (``tb/runs_more.txt``)
     - With every agent quiescent, a configuration far from the reset values (``MAP_1`` 0x105, ``MAP_3`` 0x10B, ``CREDIT_0`` 0x00140502, ``CREDIT_2`` 0x000A0301, weights 0x4321, 0x3121 and 0x1312, ``DBG_INDEX`` 0x25), each write accepted. Then ``rst_link_n`` alone at its minimum length, and ``presetn`` alone at its minimum length falling 3 to 15 link cycles after ``rst_link_n`` rises, in the link side's tail. After each case the map, credits, weights and ``DBG_INDEX`` must read back as written, every queue must return its programmed credit count, a snoop to cache ID 1, unmapped under the written map, taken while ``presetn`` is low must be counted and logged, and traffic must follow the written map.
   * - ``test=reset_link_again`` (``tb/runs_more.txt``)
     - ``rst_link_n`` at its minimum length, asserted again 2 to 19 link cycles after its release, after first pulses of 16 to 19 link cycles, so that the second fall meets every phase of the 250 MHz clock at each gap. Up to a gap of 15 the link's H2D readies, D2H valids and credit returns must stay low from the fall of the readies to the 19th link edge after the last rise, where the readies rise, and from 16 on the second fall starts a new link reset. After each case the programmed credit counts must come back and traffic runs.
   * - ``test=snoop_rate`` (``tb/runs_more.txt``)
     - Snoops at the full rate, each a SnpCur that the agent answers at once with RspIHitSE. Each agent alone, then all four together, then agent 0 with its request ready held low until its request credits are spent while the other three run on, then agent 0 released. Then agents 0 and 2 alone again, each answering every snoop 6 agent cycles after taking it, which keeps 8 snoops open. Then stalls of agents 0 and 2 with K = 6, 7 and 8 snoops taken and not answered. Last, ``CREDIT_1`` is written with 2 and then with ``REQ_QUEUE_DEPTH``, each followed by a link reset, with a stall of agent 1 after the first and its alone, all-agents, stalled and released windows again after the second. Made at depths 4, 8 and 12.

Figures
-------

The workload run prints the figures that the sign-off limits hold as goals.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - FIGURE
     - how it is measured
   * - ``h2d_cycles_per_line``, ``d2h_cycles_per_line``
     - Link cycles between the last beat of one line and the last beat of the line 512 lines later, on the H2D and D2H data channels at the link, divided by 512, with all agents active. A block that moves a line every two cycles prints exactly 2.000.
   * - ``h2d_stalled_cycles_per_line``, ``d2h_stalled_cycles_per_line``
     - The same, measured after agent 0 has held its readies low for 600 cycles.
   * - ``snoop_latency_fast_cycles``, ``snoop_latency_slow_cycles``
     - The largest number of link cycles from the edge at which a snoop is taken at the link to the agent edge after which it is presented, for agents 0 and 1 and for agents 2 and 3, over the four link cycles of the 250 MHz period, each snoop sent after 80 idle cycles.
   * - ``workload_start_ns``, ``workload_end_ns``
     - The sustained window, both phases, for the full-load power figure.
   * - ``idle_start_ns``, ``idle_end_ns``
     - The idle window of ``test=idle``, for the idle power figure.

``test=snoop_rate`` prints the snoop figures. Each rate is the number of snoops counted in a window of 400 link cycles, divided by 400.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - FIGURE
     - how it is measured
   * - ``snoop_rate_alone_agent0`` to ``3``
     - Snoops taken at the agent's pins while only that agent is snooped.
   * - ``snoop_rate_link_all``, ``snoop_rate_all_agent0`` to ``3``
     - Snoops accepted at the link, and taken at each agent's pins, while all four agents are snooped.
   * - ``snoop_absorbed``
     - Snoops accepted at the link for agent 0 that it has not taken and the block has not answered, once its request ready has been held low until the link holds no credit for it and has seen none come back for 40 cycles.
   * - ``snoop_rate_link_stalled``, ``snoop_rate_stalled_agent1`` to ``3``
     - The same as with all four agents, while agent 0 holds its request ready low.
   * - ``snoop_rate_kept``
     - 1 when none of agents 1 to 3 took fewer snoops in the stalled window than with all four agents running, else 0.
   * - ``snoop_rate_link_released``, ``snoop_rate_released_agent0``
     - Snoops at the link, and at agent 0's pins, after agent 0 raises its request ready again. The rate of agent 0 is printed and not checked.
   * - ``snoop_rate_late_agent0``, ``2``
     - Snoops taken at the agent's pins while only that agent is snooped and it answers late.
   * - ``snoop_late_delay_agent0``, ``2``
     - Agent cycles from the edge at which the agent takes a snoop to the edge after which it offers the answer, in the late window.
   * - ``snoop_late_answer_agent0``, ``2``
     - The most agent cycles from the take of a snoop to the take of its answer at the agent's pins, in the late window.
   * - ``snoop_late_open_agent0``, ``2``
     - The most open snoops that the agent held ahead of an edge in the late window, counted as the pins show them: taken and not yet answered, plus the one presented. The snoop that the port holds behind the presented one, which the interface also counts, does not show at the pins.

Snoop rate
----------

``test=snoop_rate`` holds the block to the figures of Snoop rate and request queue depth in :doc:`interface`, and measures each limit where it binds. Each agent is first snooped alone, so that only its port and its request credits can slow it, and it must take a snoop at every agent edge: 200 for agents 0 and 1 and 100 for agents 2 and 3 in a window. All four agents are then snooped together, so that the link's one snoop per cycle binds and the D2H response channel carries one RspIHitSE per cycle, and the link must carry 400 snoops in the window. The bench's link layer sends the oldest snoop among the agents with a credit, so the split among the agents in this window is the link layer's choice and is printed but not checked. Agent 0 then holds its request ready low. Once the link has spent agent 0's credits with a snoop for it still waiting, the snoops that the block holds for agent 0 must equal its programmed request credits plus min(2, 8 - K), where K is the bench's count of agent 0's open snoops, and the model's count and its K must equal the bench's. In the stalled window agents 1 to 3 must each take a snoop at every agent edge, the link must still carry 400 snoops, and none of them may take fewer than it did with agent 0 running. After agent 0 raises its ready, the link must again carry one snoop per cycle.

Each window lasts 400 link cycles, a whole number of 250 MHz periods, so every agent has exactly 200 or 100 edges in it and the counts are exact. A window starts 300 link cycles after the change before it. That covers the longest change of state, at depth 12, where the link layer gives agents 2 and 3, whose waiting snoops are older, a third of the link each until each of their queues holds 12 snoops. A window fails when the link has run out of snoops for an agent that it measures, because it would then measure no limit. The agents answer at the edge at which they take a snoop and may hold up to 16 answers, so that only the block can slow them.

Agents 0 and 2 are then each snooped alone once more and answer late. This holds the block to the open-snoop limit of Agent reset and open transactions in :doc:`interface`, under which an agent that answers each snoop within 8 of its snoops, counting the one presented, is not slowed. The bench's agent offers each answer d agent cycles after the edge at which it takes the snoop, and the block takes it at the next edge, d + 1 edges after the snoop. With one snoop taken at every edge, the agent then holds open, ahead of each edge, the d + 1 snoops taken at the last d + 1 edges, plus the one presented, so d + 2 in all. The largest delay within the limit is d = 6, for both agents, since it is counted in the agent's own cycles. The first answer of the backlog waits an edge for the port's D2H readies to wake, and at one answer an edge every later answer would then stay an edge late, so the agent skips one snoop edge 100 link cycles into the backlog and its answers catch up. The bench times every answer in the window and stops the run when one was taken more than 7 agent cycles after its snoop, because the window would then measure no limit. The agent must take a snoop at every agent edge.

The stalls with open snoops hold the absorbed count where the open-snoop limit binds. Agents 0 and 2 in turn take K = 6, 7 and 8 snoops, hold their answers for 400 agent cycles and lower their request ready, and the block must then hold the programmed credits plus 2, 1 and 0 snoops. Last, ``CREDIT_1`` is written with 2 and a link reset loads it, after which agent 1 must absorb 4 snoops. ``CREDIT_1`` is then written with ``REQ_QUEUE_DEPTH`` and loaded by a second link reset, after which agent 1's alone window and the windows with all agents, with agent 1 stalled and with it released are checked again, without their figures printed, and agent 1 must absorb ``REQ_QUEUE_DEPTH`` + 2.

A missed window, count or rate is recorded and the run goes on, so every window is measured, and the run then fails with the number of misses and the first of them. Release 1.4 missed the alone and stalled figures at depth 4 and the late figures at every depth, for the causes of rows V1 and V2 of :doc:`design_review`, and the record "Choice of the snoop path fix" (``runs/snoop_path_choice.rst``) holds the runs of the change that corrects them.

The figures below come from the bench runs of the change's choice (``runs/snoop_path_choice.rst``), in which the bench of release 1.5 ran in the two-state simulator on patched copies of the RTL at depths 4, 8 and 12, and ``test=snoop_rate`` passed at every depth in about half a second. The ``make depths`` of the sign-off run will replace them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - FIGURE
     - depth 4
     - depth 8
     - depth 12
   * - ``snoop_rate_alone_agent0``, ``1``
     - 0.500, 0.500
     - 0.500, 0.500
     - 0.500, 0.500
   * - ``snoop_rate_alone_agent2``, ``3``
     - 0.250, 0.250
     - 0.250, 0.250
     - 0.250, 0.250
   * - ``snoop_rate_link_all``
     - 1.000
     - 1.000
     - 1.000
   * - ``snoop_rate_all_agent0`` to ``3``
     - 0.250 each
     - 0.250 each
     - 0.250 each
   * - ``snoop_absorbed``
     - 6
     - 10
     - 14
   * - ``snoop_rate_link_stalled``
     - 1.000
     - 1.000
     - 1.000
   * - ``snoop_rate_stalled_agent1``, ``2``, ``3``
     - 0.500, 0.250, 0.250
     - 0.500, 0.250, 0.250
     - 0.500, 0.250, 0.250
   * - ``snoop_rate_kept``
     - 1
     - 1
     - 1
   * - ``snoop_rate_link_released``, ``snoop_rate_released_agent0``
     - 1.000, 0.500
     - 1.000, 0.490
     - 1.000, 0.453
   * - ``snoop_rate_late_agent0``, ``2``
     - 0.500, 0.250
     - 0.500, 0.250
     - 0.500, 0.250
   * - ``snoop_late_delay_agent0``, ``2``
     - 6, 6
     - 6, 6
     - 6, 6
   * - ``snoop_late_answer_agent0``, ``2``
     - 7, 7
     - 7, 7
     - 7, 7
   * - ``snoop_late_open_agent0``, ``2``
     - 8, 8
     - 8, 8
     - 8, 8
   * - absorbed by agents 0 and 2 with K = 6, 7 and 8 open (checked, not printed)
     - 6, 5, 4
     - 10, 9, 8
     - 14, 13, 12
   * - absorbed by agent 1 with ``CREDIT_1`` at 2 and at ``REQ_QUEUE_DEPTH`` (checked, not printed)
     - 4, 6
     - 4, 10
     - 4, 14

The same bench runs include two bad inputs that were run to see the checks fail, both at depth 4. Release 1.4's bench on the patched RTL fails ``test=reset_open`` on its rule that a request credit waits for the take, and ``test=snoop_rate`` on its absorbed count, which expects the 4 programmed credits where the block holds 6. A copy of the patched RTL whose queue samples the response pins at every link edge, so that the multicycle paths no longer hold, fails 6 of the 12 runs of ``tb/runs.txt`` and ``test=snoop_rate`` with the random response pins on, and passes all 14 with ``+rsp_noise=0``.

Queue depths
------------

The block is built with ``REQ_QUEUE_DEPTH`` at 4, and the requirements accept 4 to 12 with 8 planned. The bench cannot override parameters, and from release 1.5 every depth runs on a copy of ``rtl/`` that ``scripts/depth_rtl.py`` writes, ``build/e2/`` at 4 and ``build/depth/dN/`` at 8 and 12. The copy differs from ``rtl/`` only in the top's default (at 4 not at all), and the script fails if any other line differs. It then applies the patches of ``DEPTH_PATCHES`` in ``mk/depth.mk`` (``eco/snoop_path.patch``) to the copy, copies ``tb/`` and ``model/`` beside it and applies those of ``DEPTH_BENCH_PATCHES`` (``eco/snoop_path_tb.patch``), and fails if one does not apply. Beside the copy it writes ``files.f`` and ``models.f``, a design file that names the copy, the copied bench and model, the runs of the copied ``tb/runs.txt`` with ``+vectors=DIR/vectors`` and ``constraints/dcoh_snoop_count.sdc`` after the functional constraints, a sign-off configuration for the design, bench and coverage groups, and the vectors, which the copied ``tb/gen_vectors.py --rtl`` writes for the copy's depth. Depth 4 uses ``build/e2/design.json``, ``build/e2/vectors`` and the block's own sign-off configuration, ``signoff/dcoh_e2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it does
   * - ``make depth-rtl``
     - The copies, design files, configurations and vectors at 4 (``make e2-copy``), 8 and 12, written again when the content of their inputs changes.
   * - ``make depth-bench``
     - At 4, 8 and 12, ``signoff run CONFIG --only design,bench,coverage --out build/depth/dN/signoff``, the coverage of ``dcoh_h2d_queue.sv`` and ``dcoh_regs.sv`` from its output, and the runs of the copy's ``tb/runs_more.txt`` in Verilator, with the copy's own ``tb/run.sh --list``. Every depth and list runs even after another fails, and the target fails at the end.
   * - ``make depth-synth``
     - Synthesis of the top at 8 and 12 with the multicycle file, one depth after the other, each redone only when the content of the copy's sources changes. Depth 4 takes the patched synthesis of E2 (``make e2-synth``). The cells and flops are in :doc:`spec`, section Size.
   * - ``make depths``
     - All three, then a table of runs passed and failed, coverage, cells and flops for each depth. ``make signoff`` runs it after the reset check.

A run passes as in sign-off, when its last line is ``BENCH PASS`` and no line holds ``BENCH FAIL``. A copy without ``tb/runs_more.txt`` fails the step. Sign-off takes a design file whose RTL lies in the build folder, and judges the copy as it judges the block.

A run of ``tb/runs_more.txt`` that fails must be listed in ``signoff/pending`` with its depths and the start of its BENCH FAIL line. ``tb/run.sh --pending`` counts such a run as a listed miss only when its BENCH FAIL line starts with the listed text, and fails a listed run that passes.

In the bench runs of the change's choice (``runs/snoop_path_choice.rst``) the bench of release 1.5 ran both lists in the two-state simulator, with ``tb/run.sh`` and not under sign-off, on patched copies of the RTL at each depth:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``REQ_QUEUE_DEPTH``
     - ``tb/runs.txt``
     - ``tb/runs_more.txt``
   * - 4
     - 12 of 12 pass
     - 2 of 2 pass
   * - 8
     - 12 of 12 pass
     - 2 of 2 pass
   * - 12
     - 12 of 12 pass
     - 2 of 2 pass

Sign-off reports coverage over the whole RTL. ``scripts/depth_coverage.py`` counts single files from the same run data (the ``.dat`` file of each run in sign-off's coverage folder). It counts lines and branches as sign-off does, leaves out the points that sign-off leaves out, and fails unless its totals over every file equal sign-off's. The coverage figures below are those of release 1.4, on ``rtl/`` with its own bench, from ``make depths`` in run W6 at commit ``8b72fa0``. The ``make depths`` of the sign-off run gives them for the patched RTL and the bench of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``REQ_QUEUE_DEPTH``
     - coverage of the whole RTL, lines and branches
   * - 4
     - 1,419 of 1,425, 576 of 582
   * - 8
     - 1,419 of 1,425, 576 of 582
   * - 12
     - 1,419 of 1,425, 577 of 582

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - file, at 4, 8 and 12
     - lines
     - branches
     - not reached
   * - ``dcoh_h2d_queue.sv``
     - 194 of 194
     - 97 of 97
     - none
   * - ``dcoh_regs.sv``
     - 222 of 226
     - 89 of 93
     - the ``default`` items of the pclk and clk_link state machines (lines 171 and 265), which no state code reaches, the settle state held while the request is still up (line 235), and the saturation of ``count_next`` (line 520)

None of the points not reached depends on the depth, and ``test=counters``, outside sign-off's runs, drives every counter to 0xFFFF and past it. Sign-off does not count the wrap branch of ``req_step`` (line 620 of release 1.4's ``dcoh_h2d_queue.sv``), which Verilator records as never taken although the queue pointers wrap in every run with traffic. Line and branch coverage cannot show whether a queue fills. On release 1.4 a count of occupancy, added to a copy of the queue for one trial, showed every agent's snoop queue full at each of the three depths in ``test=ordering``, ``test=reset_agent`` and ``test=reset_link``. A copy of that RTL at 12 whose queue wraps one entry early failed 7 of the 12 runs of its bench. ``test=registers`` writes ``CREDIT_N`` with the depth's request credit count, which must be accepted, and with one more, which must be refused, and a copy of release 1.4's RTL at 12 that refuses 12 failed it. In the bench of release 1.5, the port cases of ``test=reset_link`` and ``test=reset_open`` and the stalls of ``test=snoop_rate`` fill an agent's queue and port on purpose, and the absorbed count shows that both are full.

In run W6 the copies and vectors took under 2 s. Each depth's sign-off step took 1.5 to 2 minutes, and ``tb/runs_more.txt`` 3 to 3.5 minutes, almost all of it the simulator's build. Synthesis took about 15 s per depth with 8 threads, and ``make depths`` about 15 minutes in all.

Mutants
-------

Sign-off's mutant draw (``signoff run signoff/dcoh.toml --only design,bench,coverage,mutants``) runs every bench run against each drawn mutant. The draws below were made on ``rtl/`` with the bench of ``tb/``, and ``signoff/dcoh_e2.toml`` draws from the patched RTL and runs the bench of release 1.5 against each mutant. On the RTL before the agent-reset change for S2 and S3 (commit ``d8c94dc``) and the bench of ten runs, four survived, all within the bars: 29 of 30 caught over all modules (96.7 %, bar 85 %) and 17 of 20 in control logic (85 %, bar 70 %). Each now has a test written from the specification, and the draw of the same RTL catches 30 of 30 and 20 of 20. Each new check fails with its mutant and passes on the RTL, in Verilator and in the four-state simulator. No survivor was left as equivalent: each changes what the ports show.

The agent-reset change (``5ec0ab0``) moves the draw. Its mutants at the same places, 17, 93 (the idle counter) and 94 (the age reset), are caught by the same runs, and the compare of shared line 41, no longer drawn, still fails ``test=buffer`` (326 beats) when made by hand in a copy of that RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant (draw of ``d8c94dc``)
     - exact change
     - why the bench missed it
     - test that catches it
   * - 17
     - ``rtl/dcoh_clock_gate.sv:10``: the test enable, ``scan_mode`` (the net that Yosys names ``u_clkgen.u_div2_gate.test_enable``), inverted at pin SE of ``u_clkgen.u_gate_d2hq3.u_cell`` only. The report's net name points at the divider, but the pin is the root gate of agent 3's D2H queues. In functional mode that gate then never closes; in scan mode it would follow its enable.
     - An open gate clocks queue registers whose enables are already exact, except for the block-made RspIHitI: the H2D queue sees it taken only when the D2H queue's gate enable was up (``lrsp_ready & d2hq_open``). A block answer that starts with agent 3's D2H queues idle is then pushed twice. The runs snooped a disabled agent 2, or disabled agents with traffic around.
     - ``test=idle``, "disabled, idle": each agent disabled in turn and snooped after 300 idle cycles. The mutant sends two RspIHitI for agent 3's snoop, and the snoop answer check fails on the second. No test needs ``scan_mode``, which the bench holds low.
   * - 90
     - ``rtl/dcoh_port_d2h.sv:120``, port 2: ``idle_now`` inverted as the condition of ``if (!idle_now)`` in the logic of ``idle_count_d`` alone, so the counter counts busy agent cycles and clears in idle ones while ``awake_d`` keeps the right condition.
     - After three or more busy agent cycles the readies fall after one idle cycle, and after fewer they never fall and the port's gate never closes. Low readies only delay the agent and high ones cost only power, so every message still arrived; no check looked at when the readies fall.
     - ``test=idle``, "idle readies": the mutant keeps agent 2's readies high past the sixth idle edge, or (after a longer burst) drops them at the second.
   * - 91
     - ``rtl/dcoh_d2h_buffer.sv:546``: ``cand_q == SHARED_W'(i)`` inverted in ``take_line`` of shared line 41 (``g_shared[41]``). Every shared allocation of another line also marks line 41 taken, with the allocating agent as owner.
     - From the first shared allocation on, line 41 stays taken until its owner's reset, so the buffer holds 255 lines. The workload's two fills ran all agents at once and checked the data, not the number of lines taken.
     - ``test=buffer``, "buffer capacity": agent 0 hands over 326 beats instead of 328.
   * - 92
     - ``rtl/dcoh_d2h_buffer.sv:176``: ``rst || !visible[a][e]`` stuck at 1 for agent 1's staging entry 2 (``age_q[1][2]``, which the report calls ``u_d2hbuf.age_q``), so that entry's age always reads 0.
     - Agent 1's beat 0 in entry 2 (the beat 0 of every second line) loses to any older head and to agent 0 on a tie, and to agents 2 and 3 once their heads have aged. Only the order in which agents' lines enter the buffer changes: each agent's lines still leave in order with their data, and the throughput figures stay at 2.000 because another agent uses the slot.
     - ``test=buffer``, "write order", second round: the write schedule gives agents 0, 1, 2, 3, and the mutant sends agent 2's line before agent 1's.

The RTL that closes open snoops and write pulls at an agent reset (commit ``f6748a7``) gives a new draw. With the bench of ``b367eed`` six of its mutants survived, all in that logic: 28 of 30 were caught over all modules and 16 of 20 in control logic. With the cases added to ``test=reset_open`` the draw catches 30 of 30 (100 %) and 18 of 20 (90 %), and line and branch coverage stay at 99.6 % and 99.0 %. Mutants 22 and 30 change one open-snoop entry, which was found in the draw's ``mutated.v``. Mutants 90 and 93 change one tracker entry that the netlist does not name, so their tests cover every entry.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant (draw of ``f6748a7``)
     - exact change
     - why the bench missed it
     - test that catches it
   * - 22
     - ``rtl/dcoh_h2d_queue.sv:367``, agent 3: ``offer_index_q == OPEN_IW'(entry)`` inverted for open-snoop entry 5. The acknowledgement of a poisoned line for any other entry also frees entry 5, and one for entry 5 leaves it valid.
     - No case left more than one poisoned line owed at agent 3, and entry 5 is used only while entries 0 to 4 are open.
     - "S2 owed 8": eight RspIFwdM taken at once by agent 3 with none of their lines. The first acknowledgement frees entry 5, and the bench reports its poisoned line (UQID ``c2e``) as never sent.
   * - 30
     - ``rtl/dcoh_h2d_queue.sv:370``, agent 3: the promise flag of open-snoop entry 4 set by every answer.
     - The agents answered SnpData and SnpInv, which always send a line, so the entry still closed. Fewer than five snoops were open at once.
     - "S2 no promise": ten SnpCur answered with RspIHitSE, eight open at once, then a reset. Entry 4 never closes, and the reset makes a poisoned line that no answer promised (UQID ``c35``).
   * - 90
     - ``rtl/dcoh_tracker.sv:232``: ``buf_line_done[i/32] && wrec_q[i]`` stuck at 1 for one write record of agent 3. The record closes whenever its UQID equals that of the last line that the buffer completed, for any agent.
     - No pull used the UQID of a line completed just before it.
     - "S3 reused UQID": 32 pulls of agent 3, one on each CQID, each with the UQID of agent 2's line completed just before, then a reset. One owed poisoned line (UQID ``86e``) is never sent.
   * - 93
     - ``rtl/dcoh_tracker.sv:190``: ``alloc_pull`` stuck at 0 for one tracker entry. A write request there does not expect its pull. GO_WritePull still matches on its GO, and the agent still sends its line.
     - Without a reset nothing at the link changes, and the reset cases used a few CQIDs of each agent.
     - "pull on each CQID": ``DBG_STATE`` of the entry reads 0x03 instead of 0x0B.
   * - 106
     - ``rtl/dcoh_h2d_queue.sv:415``, agent 1: bit 0 of ``offer_hold_q - 2'd1`` inverted. The hold is loaded only with 2, so it now goes from 2 to 0 in one cycle, and the next owed entry is offered one cycle earlier.
     - Not caught, and no test from the interface can catch it. The served entry is already freed at the acknowledging edge, and the egress takes no offer for three cycles after each poisoned line, so the earlier offer sends the same lines. Only the start of the next poisoned line can move, which the interface leaves free.
     - None. "S2 owed 8" owes eight lines at agent 1, and every one leaves with the mutant.
   * - 108
     - ``rtl/dcoh_h2d_queue.sv:411``, agent 2: the hold loaded after an acknowledgement is 3 instead of 2, so the next owed entry is offered one cycle later.
     - Not caught, for the same reason: every owed line still leaves, one cycle later at most, and the interface sets no time for a poisoned line.
     - None. "S2 owed 8" covers it at agent 2.

To repeat a mutant against the bench as it stands, build the bench with the draw's ``mutated.v`` as ``bench0/build.log.cmd`` in sign-off's mutants folder shows, and add ``+signoff_mutant=NUMBER`` to a run (``runs/NUMBER.log.cmd`` there gives the plusargs).

Review findings and cases
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - run
   * - R1
     - ``test=idle``
   * - R2
     - ``test=ordering`` (GO backlog on agents 2, 3 and 0), and the snoop order check in every run
   * - R3
     - ``test=workload`` (two full fills of the line buffer)
   * - R4
     - ``test=workload`` (``d2h_stalled_cycles_per_line``, agents 2 and 3 on one clock)
   * - R5
     - ``test=reset_agent``, ``test=reset_link``, ``test=reset_sweep``, with the credit checks in every cycle
   * - R6
     - ``test=reset_agent`` (RspIHitI, orphans, CQID reuse)
   * - R7
     - ``test=reset_sweep`` (random start, minimum lengths, every phase) and the four-state runs
   * - R8
     - ``test=registers`` (map write refused), ``test=reset_apb`` (``presetn`` alone in mid-traffic)
   * - R9
     - every run: ``div_sync`` and the agent pins after every reset
   * - second review, case 1
     - ``test=ordering`` (GO held at the agent pins)
   * - second review, case 4
     - ``test=registers`` and ``test=random`` (snoop to a disabled agent)
   * - second review, cases S2 and S3
     - ``test=reset_open``, with "S2 port" for snoops held in the port at the reset
   * - second review, case 6
     - ``test=reset_link``, ``test=reset_apb``, ``test=reset_sweep``, ``test=reset_preset_tail`` (configuration kept by either reset alone, ``presetn`` in the link reset's tail included, reset values with both)
   * - S12
     - ``test=registers`` (map write refused while a write record is open)
   * - second review, case S14
     - ``test=snoop_rate`` in ``tb/runs_more.txt``, at depths 4, 8 and 12
   * - V1, V2
     - ``test=snoop_rate`` at depths 4, 8 and 12 (the alone, stalled and late windows, and the stalls with 6, 7 and 8 snoops open), the request credit bound and the open-snoop check in every run, and ``test=reset_link`` and ``test=reset_open`` for snoops in the port at a reset
   * - V3
     - ``test=registers`` (map writes with snoops queued)

Assumptions
-----------

Where the interface leaves a choice, the bench takes these readings:

- ``CNT_NO_ENTRY`` counts both beats of a data line that matches no entry. ``CNT_UNMAPPED`` and ``CNT_DISABLED_N`` count a data line as one message or as two beats, and the bench accepts either.
- ``DBG_STATE`` bit 0 is not checked for an orphan, which may or may not count as live.
- The counters and ``ERR_LOG`` must read unchanged after ``presetn`` alone, since only ``rst_link_n`` is said to clear them.
- The order of RspIHitI among the agent's own responses is free.
- An agent reset's effect starts at the third agent edge after its pin falls (Resets in :doc:`interface`), which the bench still takes as at most 8 agent cycles. Before that, a high D2H request ready is accepted even where the reset owes a poisoned line, because an idle port lowers its readies by itself and can wake again before the reset reaches it.
- A line whose second beat was taken at the agent pins within 8 agent cycles of the reset pin falling may still be in the port's staging, so the bench accepts either that line or a poisoned line in its place, and for a snoop without a response either RspIFwdM with the line or RspIHitI without it. So may a line taken earlier, when it is one of the last lines that the staging holds and the line buffer has lately had no line free for the agent. A line already seen at the link is never replaced.
- The runs other than ``test=reset_open`` keep a tolerant reading of an agent reset. They accept but do not require the block's RspIHitI for a snoop that the agent had taken, the responses and lines taken just before the reset, and the poisoned lines.
- The divider's phase may change at a link reset, and the bench follows ``div_sync`` again afterwards.

Not covered
-----------

- A ``REQ_QUEUE_DEPTH`` other than 4, 8 and 12, since the bench cannot override parameters and runs each depth on a copy of the RTL (Queue depths above).
- The runs of ``tb/runs_more.txt`` on the gate netlists, since ``test=counters`` is too long for them (Runs above). Both run on the RTL at every depth, and the counts after ``presetn`` alone and ``rst_link_n`` alone are also checked in ``test=reset_apb``, which runs on the netlists.
- Scan shift and ``scan_mode``, which a separate simulation covers.
- A transfer at the agent pins in the cycles between a reset pin falling and the reset acting, other than in ``test=reset_handover`` and ``test=reset_link_handover``, whose agents 0 and 2 go on until the valids and readies fall. The agents of the other runs take nothing during their reset, and agents 1 and 3 are not driven that way.
- The onset of an agent reset at exactly the third agent edge. The bench allows up to 8 agent cycles, and the third edge was measured with a probe of the reset levels on the patched copy, which is not part of the bench.
- The edge at which the link side enters reset, other than as the edge at which the link's H2D readies fall. The bench sees only the pins, so ``test=reset_link_handover`` checks the ports against that edge, and the edges stated in :doc:`interface` (Resets) were read from the run's printout, not checked by it.
- The link reset's tail with traffic in flight. In ``test=reset_preset_tail`` and ``test=reset_link_again`` every agent is quiescent through the resets, the pins' metastability is not modelled (so ``presetn`` falls from the third link cycle after the rise on), and for gaps of 16 to 19 the cycles in which the link side is briefly out of reset are not checked.
- A credit count that comes back short after a link reset fails only by the bench's general time-out, while one that comes back over the programmed count fails at once, so ``test=reset_preset_tail`` programs every count below its reset value.
- ``apb_slverr`` on a write to a read-only register, and ``DBG_HI`` bits 31 to 19 reading zero, which the interface states and the bench does not check.
- When an agent reset acts inside the block. The bench sees only the pins, so outside ``test=reset_handover`` it counts every snoop that the block answers for the reset as answered once the pin falls, and the open-snoop check rests until the reset has settled.
- The snoop that the port holds behind the presented one. The block counts it as open but the bench cannot see it at the pins, so the open-snoop check is one-sided. The bench's count is never above the block's, and a snoop held behind past the limit shows only once it is presented. A block that holds back snoops too early is caught only where a rate window measures it (``test=snoop_rate``).
- A link layer that holds back a paid snoop on purpose. The bench's link sends against a returned request credit as soon as its send order allows, so the latest acceptance that keeps the rate (Snoop rate and request queue depth in :doc:`interface`) is not tried on its own.
- Late answers that promise a line. The late windows answer with RspIHitSE, so a snoop that stays open until its promised line completes in the line buffer is checked by the open-snoop and reset checks but not against the rate.
- The snoop path of release 1.5 in the protocol models of ``model/`` (``make model``), which the change leaves as they were in release 1.4. The message model still returns a snoop's credit when the open snoop closes, not at its load into the port.
- The arbiters' state after ``rst_link_n`` (last winner agent 3, run 0), which shows only when two agents reach an arbiter in the same cycle after the reset, a cycle that the bench cannot choose from the pins.
- How ``CNT_UNMAPPED`` and ``CNT_DISABLED_N`` count a data line, which the interface leaves open (Assumptions above).
- A map write that enables an agent while the block's RspIHitI answers for it still wait for ``lnk_d2h_rsp``, since the interface does not say whether those answers count as queued for quiescence (review row V3).
