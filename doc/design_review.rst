Design review
=============

The plan was reviewed before design work by reading it against the requirements alone and working concrete cases through it. A second read added the cases S1 to S6, and a read of the changed specification for S2 and S3 added S7 to S15. For release 1.2, T0 is the scan capture cycle that no timing mode of release 1.1 timed, and a read of the written test procedure (``doc/scan.rst``, "Test procedure") and of the plan of the capture mode, against the specification, the RTL and the last final netlist, before the capture constraints were written, added T1 to T11. For release 1.3, U0 is the change that moves the leaf clock gates' test enable onto ``scan_en`` on layout F10, and a read of its plan (``doc/scan.rst``, "Leaf clock gates on ``scan_en``: the plan of release 1.3") against the specification, the RTL, the change's script and its netlist before routing added U1 to U13. For release 1.4, the runs at ``REQ_QUEUE_DEPTH`` 4, 8 and 12 and the full-rate snoop run found V1 and V2, and a read of the snoop queue's load logic added V3, which a directed case then showed the pins cannot reach. For release 1.5, G1 to G5 are the findings of a read of the plan's direction against the requirements, the RTL, the sign-off configuration of E1 and the scan chain check, and H1 to H10 are those of one read of the change's plan (:doc:`change_1_5`) against the requirements alone, made after the change's stage scripts were drafted and before the change was run on E1. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run of this project that covers it. The run names are those of ``tb/runs.txt``.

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
     - run ``test=registers`` ("S12 write record": a map write refused while a taken GO_WritePull's line is held back, none of it or beat 0 only, and accepted once the line has left)
   * - S13
     - The D2H queue's reset text said that it resets its read toggles, which would show consumed response entries as full again.
     - medium
     - Only the request read toggles are reset. The text was corrected.
     - document fix
   * - S14
     - Returning a snoop's credit only when the snoop is closed limits the snoop rate at a queue depth of 4 to about one in 3 to 5 link cycles, so depth would change the rate.
     - medium
     - The credit returns when the agent takes the snoop, and open snoops move to a separate 8-entry table that holds loading only when full.
     - run ``test=snoop_rate`` in ``tb/runs_more.txt``, at depths 4, 8 and 12; at depth 4 it fails, because agents 0 and 1 take 4 snoops in every 12 link cycles
   * - S15
     - Three statements were unclear: whether the snoop order counts are realigned at an agent reset, whether a marked snoop answered on ``lrsp`` returns one credit or two, and the reset row's word for what happens to snoops.
     - low
     - The texts were made exact. The order counts are realigned at the reset, as before, and each snoop returns exactly one credit.
     - document fix; run ``test=reset_open`` checks credits
   * - T0
     - A scan test loads its response by one ``scan_clk`` pulse with ``scan_en`` low, which samples every D pin across all four trees on one clock. Release 1.1 times D pins only in the functional mode, on the functional clocks, where the ``pclk`` crossings have no hold check, and the shift mode leaves them untimed; ``scan_en``'s tree to the SE pins is timed in no mode. A capture that misses hold loads a wrong bit, and good parts fail their patterns.
     - high
     - A capture mode (``constraints/dcoh_capture.sdc``) holds ``scan_mode`` high, clocks every tree from ``scan_clk``, times every D pin at setup and hold and leaves ``scan_en`` free, timed from the procedure's window. The flow repairs its scenes at the tree, at global route and in the ECO, and the ECO trims the scan legs on the extracted wires.
     - sign-off timing in mode ``capture`` at SS, TT and FF; ``scripts/capture_hold.tcl`` before and after repair (``runs/release_1_2.rst``)
   * - T1
     - The procedure counted times from the ``scan_clk`` edge at the pin, while the constraints count port budgets from the mean arrival at the registers, 417.5 ps later at SS on layout F9. A tester that changes ``scan_in`` at 0 ns at the pin would load the new bit on the same edge, and every chain would be off by one.
     - high
     - The procedure now counts from the mean arrival at the registers and tells the tester to add the insertion delay that ``doc/integration.rst`` gives for each mode and corner.
     - document fix; the hand-off's clock latency table gives ``scan_clk`` for shift and capture at each corner
   * - T2
     - The procedure gave 1,723 shift edges and 24,542 SE pins, figures of the first full netlist; the chains of the final layout are longer (link chains of 1,848 to 1,849 flops on F9), so a shorter load would leave bits unloaded.
     - medium
     - The procedure takes the load length from the chain list that ``make signoff`` writes.
     - document fix; ``make check-scan`` writes the chain list and shifts every chain
   * - T3
     - Every clock gate is open in test, and most leaf gates' enables come from logic that reaches only gate enable pins (903 of 1,011 gates in F9's netlist), so a stuck-at fault on a register's load enable is not observed. The procedure said that the enable logic was tested.
     - medium
     - Release 1.2 listed those faults as untestable. Release 1.3 moves the 993 leaf gates' test enable onto ``scan_en`` (U0), so the registers behind a closed gate hold at the capture pulse and the enable logic is observed through them.
     - closed in release 1.3: the capture simulation (``make check-capture``) passes on layout E1 and fails with one leaf gate's enable stuck at 1, which F10 unloads unchanged
   * - T4
     - A limit of 80 ps on ``scan_clk`` skew over every register and macro fails on layout F9: 112.2 ps at SS, the 79 ``pclk`` flops arriving latest (534 to 536 ps) and the other trees by 472 ps.
     - medium
     - The ECO measures each tree's mean scan arrival on the extracted wires and trims the legs there; the scan legs' delay cells take the tree buffers' threshold, so that a leg matches the link tree at both corners.
     - ``make check-clocks`` (``scan_clk`` in shift and capture, 80 ps at every corner)
   * - T5
     - The procedure called the gated reset nets untestable; only their stuck-at fault at the inactive value is, while the active value forces a reset and is seen. The reset pins' own stuck-at-1 faults, with the pins held at 1, were not listed.
     - low
     - The text was made exact.
     - document fix
   * - T6
     - The procedure said that the primary inputs change only from 4.0 to 5.0 ns in shift as well, while the shift constraints time every input from 0 to 2.0 ns.
     - low
     - The text now says that shift times the inputs over the wider window, where only scan data paths matter.
     - document fix
   * - T7
     - Step 5 said that the first shift edge after the capture shifts out the first bit of the response; a tester that strobes after each of the load's edges misses that bit.
     - low
     - ``scan_out`` is strobed 8.0 ns after the capture edge and after every edge of the load but the last.
     - document fix; ``make check-scan`` compares every bit from the first edge on
   * - T8
     - The procedure gave no ``scan_clk`` waveform, no wait after ``scan_mode`` rises, whose tree no mode times, and no way out of test; it asked for ``clk_link`` and ``pclk`` to stop for the whole test where the multiplexers need it only while ``scan_mode`` changes.
     - low
     - The waveform (high for the first 5.0 ns), a wait of 100 ns after ``scan_mode`` rises, and an exit through the power-up resets were added, and the clocks need stop only while ``scan_mode`` changes.
     - document fix
   * - T9
     - The plan gave a live clock multiplexer as the reason why the reset crossing might need the scheme ``other`` in capture; ``scan_mode`` is constant there, and the real risk is a synchroniser's first stage feeding a live scan input.
     - low
     - The crossing check was run with the capture constraints on layout F9: it takes ``scan_en`` as 0 when it searches, and the capture entry with the scheme ``reset`` passed.
     - sign-off crossings, mode ``capture``
   * - T10
     - The procedure called the link reset state's synchroniser an ordinary single-clock path in test; it samples ``link_rst``, which ``scan_mode`` holds at 0.
     - low
     - The text now puts it with the resets.
     - document fix
   * - T11
     - The project's copy of the limits still gave ``scan_clk`` the shift mode alone, where the locked limits give shift and capture.
     - low
     - The locked limits were copied.
     - sign-off lock
   * - U0
     - The leaf clock gates are open at every capture pulse (T3), so 972 cells that reach only their enables are never observed, and the registers behind them load D whatever their enable holds.
     - medium
     - Each leaf gate's SE moves from ``scan_mode`` to the ``scan_en`` net of one of its own registers, as a metal-only change on F10's final database (``eco/scan_enable.tcl``). The router moved 38 routed neighbours to make way (488 nets changed, against 450), so the change holds every other net's wire as special wiring while it routes.
     - ``make check-capture``; sign-off ``frozen`` (0 cells changed, 450 nets rerouted) and the whole run of ``signoff/dcoh_eco.toml``
   * - U1
     - The scan, clock and interface documents still said that every gate is open in test, counted 17 root gates and called the leaf gates' enable faults untestable. An ATPG set up from them would expect D to load behind the 93% of leaf gates that a random pattern closes, and good parts would fail.
     - medium
     - ``doc/scan.rst``, ``doc/clocks.rst`` and ``doc/interface.rst`` describe the leaf gates on ``scan_en`` and the 18 root gates.
     - document fix; the capture simulation shows the behaviour
   * - U2
     - The plan called the change metal-only on M2 to M7, but the SE pins are on M1 and all 450 nets are routed again whole, so their pin vias on M1 change too (3,411 new, 3,298 gone). A first frozen check that held M1 failed on 453 nets.
     - medium
     - The plan says that the 450 nets are routed again whole, pin vias included, and the frozen check keeps base layers (cells, places and fill) rather than M1.
     - sign-off ``frozen``
   * - U3
     - A bound of 450 rerouted nets says nothing about which pins moved, and equivalence cannot see the change, since it holds ``scan_en`` and ``scan_mode`` at 0.
     - medium
     - ``scripts/check_eco_netlist.py`` compares the change's netlist with F10's and fails unless exactly the 993 leaf gates' SE pins moved, each from ``scan_mode``'s tree to a net carrying ``scan_en`` with even parity.
     - ``make check-eco-netlist``; cases ``eco_netlist_moved`` and ``eco_netlist_extra_change`` in ``tests/cases/run_cases.sh quick``
   * - U4
     - The plan said that a gate and its registers take their scan enable from one net; that holds for 33 gates, since registers hang on a median of 4 nets. The rule of the most registers leaves 34 gates more than 10 um from the nearest pin of their net (``clockgate$_110`` 87.9 um, about 3.2 mm of stubs), where the nearest net of the tree is never more than 5.3 um away.
     - low
     - The text was corrected. The rule was kept on layout E1: every gate stays on a net of its own registers, the stubs meet the slew and capacitance limits, and the SE pins have about 3.7 ns of setup slack. The worst ``scan_en`` slew at an SE pin rose from 179.6 to 276.6 ps against 320 ps (``runs/release_1_3.rst``). Taking the nearest of a gate's own registers' nets would shorten the stubs; that was not tried.
     - the change's electrical report and sign-off ``electrical``; not otherwise tested
   * - U5
     - The plan called the ENA checks new in capture; the kit's ICG times ENA whatever SE holds, so F10 timed them already, and only the 993 SE checks are new. The change's report defined a tree class that it never printed.
     - low
     - The text was corrected, and the report gives the paths by pin kind alone, since none missed.
     - ``scripts/capture_gates.tcl`` on F10 and on E1
   * - U6
     - The plan said that ``scan_en`` changes while the gates' latches are closed; at the end of its window it reaches some gates about 0.4 ns after their clock has fallen, while the latch is open. GCLK stays low through the low phase, so only the rising edge counts.
     - low
     - The text was corrected.
     - capture timing, SE setup and hold at SS, TT and FF
   * - U7
     - The set-up did not raise ``scan_en`` before the first load, so the leaf gates' latches could hold an unknown enable for the first edge and the first load would lose bits; the end of the test did not lower it.
     - low
     - Set-up step 3 raises ``scan_en`` before the 100 ns wait, and the end of the test lowers it with ``scan_mode``.
     - document fix; the shift simulation starts from an unknown state with ``scan_en`` high
   * - U8
     - The plan counted 16 cells left without a function; 4 inverters drive only those 16 buffers, so there are 20.
     - low
     - The text was corrected. The 20 cells stay in place, since the change is metal-only.
     - sign-off ``structure``
   * - U9
     - The root gates' 18 ENA pins and the 22 cells between the ``en_*_q`` registers and them reach nothing else, and stay untestable with the root gates open.
     - low
     - Listed as untestable in "What the ATPG must model". The root gates' test enable is ``scan_mode`` in the frozen RTL.
     - document fix; not tested
   * - U10
     - The capture simulation runs one pattern in zero delay with ``scan_en`` at 4.5 ns. About 93% of leaf gates are closed in a pattern, so one gate left on ``scan_mode`` would slip through one pattern about 7 to 10% of the time.
     - low
     - ``make check-capture`` runs four seeds. The structural checks catch a gate left on ``scan_mode`` on their own, and the window's ends rest on the capture timing.
     - ``make check-capture``, ``make check-scan``, ``make check-scan-enable``
   * - U11
     - A leaf gate's SE stuck at 0 shows only in shift, where the chain repeats one bit and loses another, not as dropped bits.
     - low
     - The ATPG model says so, and that the enables must be simulated in shift too.
     - document fix; not tested
   * - U12
     - The hand-off's capture models time ``scan_en`` into the gates' SE pins after the change, so views of F10 no longer describe the block.
     - low
     - The hand-off is rebuilt from the change's layout, and ``doc/integration.rst`` and ``doc/crossings.rst`` are regenerated from it.
     - ``make handoff`` and ``make check-timing-model`` on E1
   * - U13
     - With the kit's Liberty, a plain timer saw SE and ENA paths for only 7 of the 993 leaf gates, because root gates with SE held at 1 pass no edge under the cell's condition; the router's timer shows 993.
     - low
     - The change's stage stops unless every moved gate's SE pin is timed in capture at SS and FF, and ``scripts/capture_gates.tcl`` prints the count for any layout.
     - ``make eco-scan-enable``; ``scripts/capture_gates.tcl`` on F10 (0 SE pins timed) and E1
   * - V1
     - At ``REQ_QUEUE_DEPTH`` 4, the released build, agents 0 and 1 take 0.333 snoops per link cycle alone (133 of 200 in 400 link cycles), and agent 1 0.312 while agent 0 holds its request ready low, where the interface states one snoop at every agent edge (0.5) at every depth; 8 and 12 give 0.5. A snoop taken at agent edge T returns its credit on ``lnk_h2d_req_crd_rtn`` at link cycle T+3, the link's next snoop is accepted at T+5, written into the queue at T+8 after the splitter's two stages, loaded into the port at T+10 and taken at T+12. The credit loop of 12 link cycles needs 6 credits at one snoop every two cycles. Agents 2 and 3 have a loop of 16 link cycles, which 4 credits just cover.
     - medium
     - Fixed in release 1.5 by ``eco/snoop_path.patch`` (:doc:`change_1_5`): a snoop frees its entry and credit at the load into the port, and the link receiver returns the credit at its next edge, which brings the loop to 6 link cycles. In release 1.4 it was not fixed, since its RTL stayed frozen, and the proposal of that release was ``eco/proposed/snoop_credit_at_load.patch`` returns a snoop's credit when it is loaded into the port (the queue gets two more entries and a loaded flag per entry), loads a snoop straight from the splitter when none waits, and passes a freed credit straight to the return register. On copies of the RTL it gave 0.5 at 4, 8 and 12, with 6, 10 and 14 snoops absorbed (the programmed credits plus the port's two registers) and about 560 more flops at depth 4. The interface's credit rule and absorbed count change with it, and the bench's strict credit rule in ``test=reset_open`` fails on it as written. A patch that keeps the credit at the take reached 0.5 alone but 0.415 with agent 0 stalled, because a loop of 8 link cycles leaves no slack for the link layer's send order.
     - run ``test=snoop_rate`` of the release 1.5 bench at 4, 8 and 12 (passes; on release 1.4 it failed at 4)
   * - V2
     - An agent that answers each snoop 6 agent cycles after taking it holds 8 open snoops, counting the one presented, and the interface promises it one snoop at every agent edge. At every depth agent 0 takes 160 of 200 snoops in 400 link cycles and agent 2 89 of 100 (with a delay of 5, 177 and 100). The H2D queue counts an entry as open until the third link cycle after the edge at which the answer is taken (the D2H queue's seen register, then the answered flag, then the valid flag), and decides each load in the link cycle before the agent edge, so an answer frees room for a snoop two agent edges later at 500 MHz and one later at 250 MHz. Agents 0 and 1 are held to 6 open snoops by the interface's count and agents 2 and 3 to 7.
     - low
     - Fixed in release 1.5: the queue reads the agent's D2H response pins at the agent edge and frees the entry of an answer without a promise at that edge for the snoop loaded then (G1). In release 1.4 it was not fixed, and the choices were that the interface's promise becomes 6 open snoops for agents 0 and 1 and 7 for agents 2 and 3, or the RTL closes an entry in the cycle that the answer leaves the staging and lets the load decision count an answer being taken at the coming edge (``eco/proposed/open_snoop_close.patch``). The RTL change passed the late windows with exactly 8 open and every run at depth 8 on a copy, and was not tried at 4 and 12 or timed; it adds a path from the agent pins into the load decision.
     - run ``test=snoop_rate`` of the release 1.5 bench, late windows at 4, 8 and 12 (pass; on release 1.4 they failed)
   * - V3
     - Read in ``rtl/dcoh_h2d_queue.sv``: the load pointer steps over snoops marked for a block answer, while a take retires the head entry. If an agent is disabled and enabled again while snoops are queued, so that a marked snoop lies behind an unmarked head, a later take could retire the wrong entry.
     - low
     - No fix needed as far as the pins can reach it. A map write is refused unless the agent is quiescent, which needs its H2D queues empty, and an agent reset marks every queued snoop, so a marked snoop never lies behind an unmarked one. An enable written while the block's RspIHitI answers still wait for ``lnk_d2h_rsp`` is the one sequence that could, and the interface does not say whether those answers count as queued.
     - run ``test=registers`` ("V3 map, queued": a disable refused with snoops queued, a disabled agent's snoops answered with RspIHitI while its request ready is low, and snoops after the enable delivered in order); the enable with answers waiting is listed under Not covered in :doc:`verification`
   * - G1
     - Closing open snoops earlier on the link side cannot reach 8 open. Agent 2 answers each snoop 6 agent cycles after taking it. The load of snoop n+1 is decided in the link cycle before edge n, when the answer to snoop n-7, taken at edge n, can only be seen through a port register after that edge, so room comes one agent edge late and agents 2 and 3 stay at 7 open (89 of 100 in release 1.4), agents 0 and 1 rising only from 6 to 7.
     - medium
     - The load decision counts an answer taken at the coming edge. The queue reads ``agtN_d2h_rsp_valid``, ``_uqid`` and ``_opcode`` with the port's ``agtN_d2h_rsp_ready`` in its slot, through multicycle paths of 2 (500 MHz) or 4 (250 MHz) link cycles whose capture is the slot (``constraints/dcoh_snoop_count.sdc``, with its reason), and the bench drives random values on the pins in every other link cycle. No single-cycle path runs from an agent pin into a clk_link register.
     - run ``test=snoop_rate`` late windows at 4, 8 and 12 (0.5 and 0.25 with 8 open); sign-off timing in func at SS, TT and FF on E2
   * - G2
     - Synthesis turns register enables into leaf clock gates, so a change that carries next-state logic alone makes gated flops load every cycle and leaves a gate's enable decoding the old pointer. At depth 4 with a wrap at 6 the fifth push would overwrite entry 0 while S0 is held in the port, and one open entry would leak per wrap. A new gate hung below a leaf net adds about 100 ps at SS to sinks at up to 340.7 of 350 ps.
     - high
     - ``scripts/eco_diff.py`` compares each register's next-state function and its gate's enable function between E1's synthesized netlist and the patched one. On this patch no gate enable changes and every changed register is clocked from a root gate or none, so no gate is carried or added. The edit list carries the changed logic and is proved on the netlists before layout.
     - sign-off ``equiv`` of E2 against the patched synthesized netlist; ``make check-clocks`` (insertion, skew, crossings) and ``make check-scan-enable`` on E2
   * - G3
     - Two extra queue entries do not fit the area goal that E1 signed off with. About 560 new flops become scan flops of 0.3645 um2, 204 um2 before their logic, against 113 um2 of room under ``cell_area_um2`` 16,900 (E1: 16,786.7 um2), and leaving the goal out would drop it silently.
     - medium
     - ``signoff/dcoh_e2.toml`` keeps both goals of E1 (16,900 um2 and 119.3 mW). The fix that removes flops (B2) was chosen over the one that adds 520 (runs/snoop_path_choice.rst).
     - sign-off ``goals`` of ``signoff/dcoh_e2.toml``
   * - G4
     - New flops stitched by location land on the two to four chains that cover the queues, and ``scripts/scan_chains.py`` fails when the chains of one tree differ by more than one flop (``clk_link``: 10 chains of 1,848 or 1,849).
     - medium
     - The change adds no flop. Its 56 removed flops leave chains 5, 7 and 15 short (1,821, 1,837 and 1,833), and ``scripts/scan_rebalance.py`` moves 38 flops from the long ``clk_link`` chains into those three, each next to its nearest flop of the short chain, giving 1,843 or 1,844 on every chain.
     - ``make check-scan`` on E2 (chain list and scan shift simulation)
   * - G5
     - The absorbed count is not one figure. At depth 4 with 4 credits, an agent that takes 7 snoops, answers none and lowers its request ready lets the port load one more (7 open plus 1 held is 8), so it absorbs 5, not 6, and with 8 open it absorbs 4.
     - low
     - The interface states the count as the programmed credits plus min(2, 8 - K), and the bench computes it from its own count of open snoops.
     - run ``test=snoop_rate`` (stalls with 6, 7 and 8 open on agents 0 and 2) and ``test=reset_open`` ("S2 port")
   * - H1
     - An agent reset is seen on clk_link and on the agent's clock, which release at different times. If the queue loaded a snoop while the port was still in reset, the port would drop it after its entry and credit were freed, and the entry would never be answered. An answer closed at the pins would also be lost if the reset cleared the response staging.
     - high
     - No change needed. The queue treats the agent as in reset while either view is high (``agt_rst_link`` or ``agt_rst_port``) and loads nothing then, so no entry opens while either view is in reset, and the response staging is cleared only by ``rst_link_n``. The plan now says both.
     - run ``test=reset_sweep`` (every reset at its minimum length from each link cycle of the 250 MHz period) and ``test=reset_open`` ("S2 port", each snoop answered once)
   * - H2
     - The port load now depends on the response pins, so the path from the pins through the compare and the load decision to the port's output and skid registers is new, and the plan's timing section did not list it.
     - high
     - The port's registers run on the agent clock, so the path is timed in one agent cycle less the agent's input delay (about 0.94 ns at 500 MHz). The plan lists it among the changed paths. The multicycle file names clk_link as the capture clock, since a form that named the queue and the credit count as endpoints made synthesis give another netlist (87,259 cells against 83,346).
     - sign-off timing in func at SS, TT and FF on E2
   * - H3
     - Held wiring can shut a new cell's pins out of access, repair made before routing does not see the routed wires, and wires still held at extraction would drop out of the parasitics.
     - medium
     - Wires over new cells, and over cells of E1 that the repair grew in place, are left free for the router, repair runs on the extracted wires after the first route and again after each reroute (three rounds at most; X12 met setup after one), and every held wire is given back before any extraction.
     - the change's stage (``make eco-snoop-path``); sign-off ``routing``, ``parasitics`` and ``slack``; ``make check-clocks`` on E2
   * - H4
     - The edit list is proved by random simulation, which can miss a term that acts only when all 8 entries are valid and a 12-bit UQID matches (about 2^-20 per vector).
     - medium
     - The finding held: every list proved by simulation alone differed formally in 443 to 608 registers (runs/change_e2.rst). ``scripts/eco_diff.py`` now proves each decision of the list and the edited netlist by a SAT miter of every register, output and macro pin, and plans again from the counterexamples, and its self-test holds a rare-term case that the simulation passed. Sign-off's ``equiv`` and ``rtl`` stay the final proofs.
     - ``scripts/eco_diff.py --self-test`` (case ``changes_rare_term``); sign-off ``equiv`` and ``rtl`` on E2
   * - H5
     - The removal ceiling counts no buffer of the removed registers' old scan links, and the area of the change is not stated.
     - medium
     - The ceiling allows two buffers per changed scan link (150), which covers the old links' hold buffers, and the change's area against E1's is reported by the stage and in the run record.
     - sign-off ``goals`` of ``signoff/dcoh_e2.toml``
   * - H6
     - The multicycle rests on the slot masking every pin term, which neither timing nor a weak random-pin check would show to be kept, and an exception written to the whole clock would relax other paths.
     - medium
     - The exception names the pins and clk_link, not endpoints (H2). Half of the bench's random UQIDs are the agent's last 8 snoop UQIDs, so a wrongly sampled pin meets an open entry, and an RTL copy whose queue samples the pins at every link edge fails 6 of the 12 runs. The report of every clk_link endpoint of the pins (``make e2-mcp-endpoints``, ``eco/mcp_endpoints.tcl``, on X12) lists 596 register pins, all in the four H2D queues' open-snoop tables and load pointers and in the link receiver's credit counters (20), with the least setup slack 64.1 ps at SS; a timing run with the slot held at 0 was not made.
     - the release 1.5 bench in every run; the copy without the slot (runs/snoop_path_choice.rst); the endpoint report on E2
   * - H7
     - The record of the choice reads as if ``test=snoop_rate`` were among the 12 runs, and the bench's new checks were not listed. The bench's link always accepts a paid snoop at the same latency, so the 2 link cycles of slack that the interface grants are not exercised.
     - medium
     - ``test=snoop_rate`` is in ``tb/runs_more.txt``, outside the 12. The bench patch lists its checks (credit lead of at most 2, open-snoop limit at every edge, the absorbed rule). A link that accepts late is listed under Not covered in :doc:`verification`.
     - the release 1.5 bench at 4, 8 and 12
   * - H8
     - The change moves where an open-snoop entry opens and closes, and the protocol models in ``model/`` were not run again with the new points.
     - medium
     - Not done in this release. The bench's reset and rate cases cover the same-edge close and load, and the models are listed under Not covered in :doc:`verification`.
     - none beyond the bench; listed
   * - H9
     - V2 is fixed only for answers that promise no line. An agent that answers with RspIFwdM late still holds the entry until its line completes in the buffer.
     - medium
     - The interface already counts a promised line as part of the snoop's open time, and the late windows use answers without a promise. The case is listed under Not covered in :doc:`verification`.
     - none; listed
   * - H10
     - The hand-off's constraints must carry the multicycle paths, and new loads on the response pins could sit ahead of E1's input buffers and their hold cells.
     - low
     - ``make handoff`` writes E2's functional constraints with the multicycle file, and ``doc/integration.rst`` states the exception. The new loads connect behind the ports' own buffers, or behind a new buffer where E1 buffers a port through an inverter, since sign-off wants a buffer between a port and its logic (run X3 failed that check with 69 pins).
     - ``make handoff`` and ``make check-timing-model`` on E2
