Design review
=============

The plan was reviewed before design work by reading it against the requirements alone and working concrete cases through it. A second read added the cases S1 to S6, and a read of the changed specification for S2 and S3 added S7 to S15. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run of this project that covers it. The run names are those of ``tb/runs.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the ingress data registers behind a root gate, the first snoop after idle is caught only by the valid register, and the splitter steers stale fields. The host waits forever for its response. The same holds for the first H2D response and data and an agent's first D2H request.
     - high
     - The ingress first stage stays on the trunk behind leaf gates enabled by each valid pin. Each stage's valid opens the next stage's gate one cycle ahead. A gated port holds its D2H ready low, and its D2H valid pins feed an ungated wake register.
     - run ``test=idle`` (first message on every channel of every agent from full idle)
   * - R2
     - Three GOs to agent 2 in link cycles 0 to 2 and a snoop to the third GO's line in cycle 3 reach the agent with the snoop first, so two caches own the line.
     - high
     - Each snoop carries its agent's response write count and waits until every earlier response has been transferred at the agent pins (S1 made the rule stricter).
     - Murphi message model; run ``test=ordering``
   * - R3
     - The kit's 256x128 model ORs each write into the old word, so a reused buffer line reads back the OR of old and new data.
     - medium
     - The project's own models of all three macros overwrite.
     - run ``test=workload`` reuses every buffer line with data checked
   * - R4
     - With agent 0 stalled every write slot is needed, and one staged D2H beat per agent loses slots when agents 2 and 3 start lines on the same edge.
     - medium
     - Each port stages at least two D2H beats and the write schedule serves the oldest beat first.
     - ``FIGURE d2h_stalled_cycles_per_line`` of ``test=workload``
   * - R5
     - An agent reset with credits held by the link layer either stops H2D ready for all agents or accepts into logic in reset, and a fresh credit return afterwards grants more credits than entries.
     - high
     - Agent resets leave the link-side credit counters alone. Every flushed entry returns its credit, messages for an agent in reset are accepted, discarded and credited, and only the link reset returns the programmed count.
     - reset runs, with the bench's credit invariant checked every cycle
   * - R6
     - Flushed snoops get no response, and a reused CQID receives the old request's GO and data.
     - high
     - The block answers flushed and discarded snoops with RspIHitI. Flushed tracker entries stay as orphans whose GO and data are absorbed, and the agent's D2H request ready stays low until none is left.
     - Murphi message and tracker models; reset runs (reads outstanding, CQIDs reused)
   * - R7
     - With the divider held in reset the divided domains see no edge, so agent outputs keep their power-up state, and a domain behind a closed gate stays unreset.
     - high
     - The divider is cleared only in the first cycle of the link reset and then runs. Every root gate is open while its domain is in reset. Each reset's minimum length covers its synchronisers and two edges of the slowest clock that it reaches.
     - four-state reset simulation (``tests/reset4``); reset runs from a random start
   * - R8
     - Changing agent 1's cache ID with a read outstanding drops the returning GO and data and leaks credits. A ``presetn`` that resets the live map does the same.
     - medium
     - Map writes are refused unless the agent is quiescent, and ``presetn`` alone never changes the configuration in use.
     - run ``test=registers`` (map write with traffic outstanding, ``presetn`` in mid-traffic)
   * - R9
     - The agents see neither the divided clocks nor their phase, so an agent clock one link cycle off leaves 1 ns for a 3.88 ns budget.
     - medium
     - The block gives the phase on ``div_sync``, and the integration notes tell the top to align the agents' clocks to it.
     - every run checks ``div_sync`` against the agent clocks after every reset
   * - R10
     - Root-gate enable registers on the ungated trunk see their clock at 50 to 95 ps while the farthest sinks arrive near 300 ps, which breaks the 80 ps skew target.
     - medium
     - The enable registers are ordinary balanced leaves placed beside their gates, with about 650 ps for each enable path.
     - the project's skew script; the enable paths in the slack report
   * - risk 1
     - The divided clocks' 420 ps insertion budget is close to what RVT clock cells give after the divider, the scan mux and the root gate.
     - medium
     - LVT cells on the divider path and SLVT tree buffers and gates; the divided clocks reach 374 and 371 ps at SS.
     - ``scripts/check_clocks.tcl`` (run F5)
   * - risk 2
     - The core width leaves about 85 um beside the macros for the west strip, pin channels and halos.
     - medium
     - The floorplan step stops if the width is short; the built core leaves 23.3 um between the buffer row and the agent bands.
     - the floorplan check (``scripts/check_floorplan.py``)
   * - S1
     - Agent 2 holds its response ready low with GO-E for line X presented. Every earlier response has been presented, so a snoop rule based on presentation releases SnpInv X, which the agent accepts first and answers as a miss, and then owns X.
     - high
     - A snoop waits until every response accepted at the link before it, or in the same cycle, has been transferred at the agent pins on an earlier agent edge.
     - run ``test=ordering``; Murphi message model
   * - S2
     - Agent 1 accepts SnpInv X and is reset before it answers, or its answer is flushed from the D2H response queue, or the data that RspIFwdM promised is flushed from the line buffer. The host waits for X forever.
     - high
     - A snoop taken by the agent stays in an open-snoop table until its response and any promised line are taken. At the reset the block answers each unanswered entry with RspIHitI, keeps every response already taken at the pins, and sends a poisoned line for a broken promise.
     - run ``test=reset_open``; Murphi message model
   * - S3
     - An orphaned DirtyEvict's GO_WritePull is absorbed, so no data reaches the host and later accesses to the line hang.
     - high
     - Each tracker entry keeps a write record from its pull until the agent's line with the pull's UQID is taken. A record left open by a reset, and a pull that meets an orphan, get a poisoned line from the block, and the agent counts as having orphans until it has left.
     - run ``test=reset_open``; Murphi message and tracker models
   * - S4
     - A snoop to a disabled agent that still appears as a sharer is dropped without a response, and the host hangs.
     - high
     - Snoops for a disabled agent are answered with RspIHitI, and software must flush an agent's cache before disabling it.
     - run ``test=registers``
   * - S5
     - An asynchronously asserted reset reaches synchronous pointer logic inside its setup window, so some pointer bits clear and credits are lost.
     - high
     - Assertion and release are both synchronised in each domain, with no combinational path from the reset pin.
     - reset runs in every cycle of a transfer between clocks; the crossing check
   * - S6
     - No reset can load the configuration's reset values without breaking another rule: resetting the link copies with ``rst_link_n`` loses programmed credits, and leaving them unreset makes them random at power-up.
     - medium
     - Reset values are loaded only while ``rst_link_n`` and ``presetn`` are both asserted. Either reset alone keeps the configuration, and reads return the copies in use.
     - run ``test=registers``; four-state reset simulation
   * - S7
     - A RspIFwdM that leaves the response staging only after the reset has settled, because the host holds the response channel, finds no poisoned line owed, so its snoop is never closed and the host never gets the line.
     - high
     - The owed condition is worked out at every cycle from the entry's flags, so a late answer is still served.
     - run ``test=reset_open`` (answer still inside the block at the reset)
   * - S8
     - Lines whose two beats were transferred at the pins but still sat in the port staging at the reset are dropped and replaced by poisoned lines, against a rule that kept every line taken at the pins.
     - high
     - The interface counts a line as taken once it has left the staging for the line buffer. A line in flight at the reset reaches the host either as sent or as a poisoned line, never both and never neither.
     - run ``test=reset_open``
   * - S9
     - An agent reuses a CQID before sending its first pull's line, a second pull on the entry replaces the write record, and a reset then leaves the first line without a poisoned replacement.
     - high
     - The interface forbids reusing a CQID whose write pull the agent has not answered with both beats of its line.
     - interface rule; not tested, since a conforming agent cannot make it
   * - S10
     - An agent sends a promised line before its response and is reset before the response, so the host gets RspIHitI and an unasked-for line.
     - high
     - An unanswered open snoop whose line was taken is answered with RspIFwdM instead of RspIHitI.
     - run ``test=reset_open``
   * - S11
     - Poisoned lines owed by the snoop side are not counted as orphans, so ``d2h_req_ready`` rises while the host still waits for them.
     - medium
     - Each agent's pending open snoops from before the reset are counted with the tracker's orphans in ``STATUS`` and in the request ready.
     - run ``test=reset_open``
   * - S12
     - An open write record does not keep the agent from being quiescent, so a map write can change the cache ID of a line still owed.
     - medium
     - Open write records count as live for quiescence.
     - no directed case yet; ``test=registers`` checks quiescence with every pull answered
   * - S13
     - The D2H queue's reset text said that it resets its read toggles, which would show consumed response entries as full again.
     - medium
     - Only the request read toggles are reset. The text was corrected.
     - document fix
   * - S14
     - Returning a snoop's credit only when the snoop is closed limits the snoop rate at a queue depth of 4 to about one in 3 to 5 link cycles, so depth would change the rate.
     - medium
     - The credit returns when the agent takes the snoop, and open snoops move to a separate 8-entry table that holds loading only when full.
     - no run drives snoops at the full rate; the 8-entry limit is stated in the interface
   * - S15
     - Three statements were unclear: whether the snoop order counts are realigned at an agent reset, whether a marked snoop answered on ``lrsp`` returns one credit or two, and the reset row's word for what happens to snoops.
     - low
     - The texts were made exact. The order counts are realigned at the reset, as before, and each snoop returns exactly one credit.
     - document fix; run ``test=reset_open`` checks credits
