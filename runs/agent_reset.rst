Agent-reset faults of the snoop and write-pull closing (release 1.5)
===================================================================

Two faults of the agent reset were found in simulation of the RTL that release 1.5 lays out (``rtl/`` with ``eco/snoop_path.patch``) at depths 4, 8 and 12. Both are also in ``rtl/`` of release 1.4 and in layout E1, and both leave the host waiting.

Faults
------

A response that the agent hands over after its reset pin falls can reach the host after the block has answered the same snoop. In the seen case agent 2 took snoop 0x2B8 at link edge 624, ``rst_agt2_n`` fell between 625 and 626, and the agent's RspIFwdM was transferred at agent edge 636. The block sent its own RspIHitI for 0x2B8 at edge 635 and the agent's RspIFwdM at 639, which promises a line that never comes. The link side of the agent entered reset three link cycles after the pin (``dcoh_reset``, the ``clk_link`` synchroniser and ``agt_rst_link_q``), and the H2D queue answered every unanswered open snoop four cycles later once the response staging was empty. The D2H half of the port took its reset only at the third agent edge and dropped its readies one agent edge after that, so it went on taking responses, requests and line beats, and its output register went on presenting a snoop. On agents 0 and 1 the margin was zero, on agents 2 and 3 negative.

A write pull whose line waits in the port's staging lost its record when the agent reused the CQID. The tracker holds one write record per entry {agent, CQID}, and the second pull on the reused CQID overwrote the first pull's UQID while the first line was still in the staging. An agent reset then marked only the second pull owed, and the host never got a line for the first (0x27D in the seen case).

Fix
---

``eco/agent_reset.patch``, applied by make after ``eco/snoop_path.patch``:

- The port's valid and ready registers are cleared by the next value of the port's reset registers (``agt_stop_port``, ``agt_stop_d2h``), so they fall at the agent edge at which the reset register rises. The link side of the agent (``agt_rst_link_q``) now follows the port's reset register one link cycle later, and its own ``clk_link`` synchroniser goes. The last transfer is at the agent edge at which the valids and readies fall, and the H2D queue's settle count starts at that edge, so the block answers an open snoop only when the agent can no longer answer it.
- The tracker's write records go to the D2H request queues (``trk_wrec``), and a request queue takes no request from the port's staging while the record of its CQID is open. A request that reuses the CQID of a pull whose line is still in the staging waits there until the line reaches the buffer, so every open pull keeps its own record until its line has left the staging or its poisoned line has been sent.

Holding the settle count until ``agt_rst_port`` has been high for one agent period and a link cycle also removes the double responses, as the analysis of the fault found, but it leaves the port taking transfers while the link side is in reset, which the requirements forbid. Per-pull records would avoid the wait for the second fault. They were not built: the staging can hold two taken lines per agent, so they need two more records per agent, about 112 flops with their UQIDs and flags, while the wait adds no flop.

Tests
-----

``eco/agent_reset_tb.patch`` adds ``test=reset_handover`` and ``test=reset_staged_pull`` to ``tb/runs_more.txt`` of the patched bench (sign-off's bench takes at most twelve runs, which ``tb/runs.txt`` holds).

.. list-table::
   :header-rows: 1

   * - run
     - without ``eco/agent_reset.patch``
     - with it
   * - ``test=reset_handover``
     - BENCH FAIL agent 0 UQID 015 answered by the block with RspIHitI while the agent's port still took transfers, 7 link cycles after its reset pin fell (link cycle 383). Run case by case: agents 0 and 1 fail at offsets 1 and 5 of 8, agents 2 and 3 at all 16.
     - pass at 4, 8 and 12
   * - ``test=reset_staged_pull``
     - BENCH FAIL traffic did not drain: ... 1 poisoned lines owed (link cycle 22048), after "agent 0 UQID 27d got neither the agent's line nor a poisoned line"
     - pass at 4, 8 and 12
   * - ``tb/runs.txt``, the other runs of ``tb/runs_more.txt``
     - 12 of 12, 2 of 2
     - 12 of 12, 2 of 2 at 4, 8 and 12

A probe of the reset levels, in a copy of the bench that is not committed, counted transfers at the agent pins while a reset level of the agent was high: one or two in every case before the fix, on every agent, and none after it. On agents 0 and 1 six of the eight offsets give a correct result at the link before the fix, so only the probe sees them. The same probe gave the reset figures that ``doc/interface.rst`` now states (Resets), with the pin falling at every link-cycle offset:

.. list-table::
   :header-rows: 1

   * - figure
     - agents 0 and 1
     - agents 2 and 3
     - before the fix
   * - pin fall to ``agt_rst_link`` rising
     - 6 or 7 link edges
     - 10 to 13
     - 3
   * - pin fall to the valids and readies falling
     - 3rd agent edge
     - 3rd agent edge
     - 3rd or 4th (0, 1), 2nd or 3rd (2, 3)
   * - pin rise to the D2H readies rising, a valid waiting
     - 5th agent edge
     - 5th agent edge
     - 5th agent edge

It also showed that a link reset leaves the agents' readies high for 2 (agents 0 and 1) or 4 (agents 2 and 3) link cycles after ``link_rst`` rises, because the divider restarts with it. That predates this fix, which does not change it; ``eco/link_reset.patch`` mends it later (``runs/link_reset.rst``).

Synthesis of the patched copy at depth 4 gives 83,810 cells and 25,743 flops, against 83,346 and 25,751 with ``eco/snoop_path.patch`` alone: the mend adds 464 cells and removes the eight flops of the four ``clk_link`` synchronisers. Its first form, in which the record look-up also gated the request storage enables, gave 83,676 cells and missed setup in layout run X14 (``runs/change_e2.rst``).

Not checked
-----------

- The protocol models of ``model/`` still follow release 1.4's reset order and tracker.
- The bench still allows an agent reset to act up to 8 agent cycles after its pin falls. The third edge rests on the probe.
- Only agents 0 and 2 hand over messages after the pin falls in ``test=reset_handover``. Agents 1 and 3 share their clocks and their port and queue RTL.
