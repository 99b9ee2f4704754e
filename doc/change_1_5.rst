Release 1.5: the snoop path change on E1
=========================================

Release 1.5 corrects two faults of the snoop path that the runs of release 1.4 found (rows V1 and V2 of :doc:`design_review`). At ``REQ_QUEUE_DEPTH`` 4, the built size, agents 0 and 1 take one snoop every three link cycles instead of every two, because a request credit comes back 12 link cycles before the snoop that it pays for is taken and 4 credits cover only 8 (V1). At every depth an agent that answers late, within the 8 open snoops that the interface allows, is slowed, because an open-snoop entry closes three link cycles after its answer is taken (V2).

The fix is a change of the RTL that is made on the routed database of E1, giving layout E2. ``rtl/`` stays as locked and still builds F10 and E1. The change is the patch ``eco/snoop_path.patch``, which make applies to a copy of ``rtl/``, and the testbench changes that the new interface needs are ``eco/snoop_path_tb.patch``, applied to a copy of ``tb/``. E2 also carries the mend of two agent-reset faults that are in release 1.4 as well, ``eco/agent_reset.patch`` with its bench ``eco/agent_reset_tb.patch``, which make applies after the first two (Agent reset order below), and the mend of the link reset's order, ``eco/link_reset.patch`` with its bench ``eco/link_reset_tb.patch``, applied after those (Link reset order below).

The change
----------

The change is confined to the four H2D queues (``dcoh_h2d_queue``), the link receiver's request credit return (``dcoh_link_rx``) and the top's connection of each queue to its agent's D2H response pins. It holds at every depth from 4 to 12.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.4
     - release 1.5
   * - request queue entry
     - held from the write until the agent takes the snoop
     - freed in the link cycle that loads the snoop into the port, whose output register and skid entry then hold it
   * - request credit
     - returned in the third link cycle after the agent edge that takes the snoop
     - passed to the link receiver in the cycle of the load or of the block's own answer, and returned on ``lnk_h2d_req_crd_rtn`` at the next edge
   * - open-snoop entry
     - opened in the link cycle after the take, with the UQID of the queue's head entry
     - opened at the load, with the UQID of the entry being loaded, so the snoop presented and the one behind it are open entries too
   * - agent's answer
     - seen through the port's response staging and the D2H queue, and the entry freed three link cycles after the agent edge that takes it
     - read at the agent's D2H response pins at the agent edge that takes it (``seen_valid`` is ``agtN_d2h_rsp_valid`` with the port's ``agtN_d2h_rsp_ready``), so an answer that promises no line frees its entry for a snoop loaded at that same edge
   * - load decision
     - room while the open entries and the port's snoops number fewer than 8
     - room while an open entry is free or is being freed by the answer taken at this edge

The queue's head and load pointers now move together. A load needs the head entry unmarked, and the load pointer steps only over snoops marked for a block answer, so the entries between the two are always marked snoops that wait for their answer. The load therefore always takes the head entry, and the open entry takes the head entry's UQID, as before.

The queue treats an agent as in reset while either its clk_link view (``agt_rst_link``) or the port's own reset (``agt_rst_port``) is high, and loads nothing then, so no snoop is loaded into a port that is still in reset and no entry opens while either view is high. A promised line still closes its entry through the line buffer, as before, and the interface counts the line as part of the snoop's open time. An agent reset marks every open entry lost, including those of the snoops that the port held and lost with its reset, and the block answers each lost entry that has no response with RspIHitI once the reset has settled and the response staging is empty. A snoop that the port held at the reset is answered this way instead of from the queue's head. ``rst_link_n`` clears the table, the queue and the port together, as before. An answer closed at the pins is never lost to an agent reset, since the port's response staging is cleared only by ``rst_link_n``.

The D2H queues' ``seen_uqid_q`` and ``seen_promise_q`` registers lose their only load, and each queue's ``req_release_q`` is no longer needed, so synthesis drops 56 flops. ``seen_valid_q`` stays, since the response staging's empty flag uses it. No register is added and no clock gate changes its group.

Choice of the fix
~~~~~~~~~~~~~~~~~

Two fixes of V1 were built on copies of the RTL, each with the same correction of V2, and run at depths 4, 8 and 12. A first form of the chosen fix, with the credit returned from a register as in release 1.4, is listed too.

.. list-table::
   :header-rows: 1

   * - figure
     - A: credit at the load, two more queue entries
     - B: entry freed at the load, credit registered
     - B2: entry freed at the load, credit in the load cycle (chosen)
   * - snoops per link cycle, agents 0-1 / 2-3 alone, depths 4, 8, 12
     - 0.5 / 0.25 at each
     - 0.5 / 0.25 at 4 (8 and 12 not run)
     - 0.5 / 0.25 at each
   * - link with all agents, and with agent 0 stalled
     - 1.0 and 1.0 at each
     - 1.0 and 0.917 at 4 (agent 1 0.417)
     - 1.0 and 1.0 at each
   * - agent 1 while agent 0 is stalled
     - 0.5 at each
     - 0.417 at 4
     - 0.5 at each
   * - late windows, agent 0 / agent 2, 8 open
     - 0.5 / 0.25 at each
     - 0.5 / 0.25 at 4
     - 0.5 / 0.25 at each
   * - snoops absorbed, reset credits, none open
     - 6, 10, 14
     - 6 at 4
     - 6, 10, 14
   * - bench of release 1.4 at depth 4
     - 11 of 12 pass; ``test=reset_open`` fails on the old rule that a credit waits for the take
     - not run
     - 11 of 12 pass; ``test=reset_open`` fails on the old rule that a credit waits for the take
   * - synthesis at depth 4 against E1's (83,909 cells, 25,807 flops, 1,011 gates)
     - +1,008 cells, +520 flops, +40 clock gates, +259 um2
     - not run
     - -563 cells, -56 flops, no gate, -52 um2
   * - interface
     - the credit rule and absorbed count below
     - the same
     - the same

Fix A keeps each loaded snoop in the queue until the take and needs two more entries, about 560 flops at depth 4 with their scan flops, which is far beyond the 113 um2 that E1's goals leave (review G3). Fix B frees the entry at the load but returns the credit from a register, which leaves a credit loop of exactly 8 link cycles at depth 4, so the link's send order costs agent 1 a sixth of its rate while agent 0 is stalled. B2 passes the freed credit on in the cycle of the load, which brings the loop to 6 link cycles and leaves 2 for the link layer's send order. B2 meets every rate at every depth, removes cells instead of adding them, and needs no new register, clock gate or scan flop, so it is chosen.

The figures of A, B and B2 come from ``test=snoop_rate`` of the 1.4 bench, whose absorbed check still expects the programmed credits and so fails at every depth on all three (runs/snoop_path_choice.rst has the runs). The synthesis figures are from the same script with the multicycle constraints below, and the areas are synthesis's own estimate (E1's netlist: 31,361.3 um2).

Interface of release 1.5
------------------------

:doc:`interface` states the release's rules. In short:

- A request credit comes back when its snoop leaves the queue, that is when the snoop is loaded into the agent's port or answered by the block, not when the agent takes it. So the credits returned for an agent exceed the snoops that it has taken or that the block answered by at most 2, the snoops that its port holds.
- A snoop is open from its load into the port until the block has taken the agent's response and any promised line. An agent has at most 8 open, counting the snoop presented and the one behind it, and an answer taken at an agent edge frees room for a snoop presented at that edge. An agent that answers each snoop within 8 of its snoops, counting the one presented, takes one snoop at every agent edge.
- While an agent holds its request ready low, the block holds its programmed request credits' worth of snoops in the queue plus what the port can still load under the open-snoop limit, that is ``min(2, 8 - K)`` for K snoops that the agent has taken and not closed (review G5). With reset credits and none open that is 6, 10 and 14 at depths 4, 8 and 12.
- The link layer must send against a returned credit without assuming that the agent took the snoop. With credits at their reset value at depth 4, agents 0 and 1 keep one snoop every two link cycles when the link accepts the paid snoop within 2 link cycles after the credit pulse, as the bench's link does, plus 2 cycles of the link's own send order.

Agent reset order
-----------------

An agent's port drops its valids and readies at the agent edge at which its reset register rises, since they are cleared by that register's next value, and the link side of the agent follows one link cycle later instead of three link cycles after the pin. The agent can hand nothing over once any logic behind its pins is in reset, and the H2D queue answers an open snoop only after the agent's last chance to answer it. A D2H request that reuses the CQID of an open write pull waits in the port's request staging until the pull's line has reached the line buffer, so every open pull keeps its own tracker record. The mend adds no register and removes the agents' four ``clk_link`` reset synchronisers. Its faults, tests and figures are in ``runs/agent_reset.rst``.

Link reset order
----------------

Under ``rst_link_n`` the link side enters reset only at the link edge after every agent port's reset register has risen, and the link's H2D readies and D2H valids are cleared by the next value of the link side's reset, so they fall at that edge. No port takes a transfer into logic that is already in reset: each port drops its valids and readies at its own first agent edge of the reset, as before, and the link side follows the last of them (with no agent in reset, at the fourth or the eighth link edge after the pin, against the third before). Once in reset the link side stays there while the synchronised pin is low, so a link reset asserted again in the tail extends it. The configuration's reset values are loaded while the link side is in reset and both synchronised pins are low, so that neither the onset's last messages nor a ``presetn`` alone in the tail meets them. The mend adds no register. Its faults, tests and figures are in ``runs/link_reset.rst``.

Timing
------

The agents' D2H response pins now reach clk_link registers: the open-snoop table, the queue's pointers and the link receiver's request credit count. They also reach the port's output and skid registers through the load, and those run on the agent's clock, so that path is timed in one agent cycle less the agent's input delay (about 0.94 ns at 500 MHz after 60 ps of uncertainty, 1.88 ns at 250 MHz). Every such term is ANDed with the queue's slot, which is high only in the link cycle that ends on the agent's edge, so those registers take a value that depends on the pins only at the agent edge. ``constraints/dcoh_snoop_count.sdc`` gives these paths a setup multicycle of 2 link cycles for agents 0 and 1 and 4 for agents 2 and 3, with hold at the launch edge. No single-cycle path runs from an agent pin into a clk_link register. The bench's assertion for the exception is that it drives random values on these pins in every link cycle of the agent's cycle but the last, and every check must still hold (``eco/snoop_path_tb.patch``). The mode files of release 1.4 are unchanged, and E2's configuration adds this file to the functional mode. Synthesis with it met the clocks as closely as E1's did (the worst path is E1's, from ``u_link_tx.dat_head_q`` to ``lnk_d2h_dat_data``, 29 ps short by the estimate against E1's 23 ps).

The change on E1
----------------

The change is made by a scripted stage on E1's final database, ``build/dcoh/7_eco.odb``, which make runs after E1.

1. The patch is applied to a copy of ``rtl/``, which is synthesized with the same script, the same thread count and the multicycle file. Registers keep their names.
2. ``scripts/eco_diff.py`` compares that netlist with E1's synthesized netlist register by register. For each register that is new, removed or whose next-state function or clock gate enable changed, it takes from the patched netlist the logic that computes the new function, back to register outputs, ports and macro outputs, and for a changed gate the gate with its enable logic (review G2). The functions are compared by simulating both netlists on the same random values of every register output, port and macro output.
3. The stage inserts those cells into E1 and reconnects the changed registers' D pins and the gates' enable pins to them. E1's cells that are left without a load are removed, and removed registers are taken off their scan chains by joining their neighbours.
4. New cells are placed in free sites near their loads with every cell of E1 fixed, and the fill is taken out where they go and put back around them: each new cell starts at the middle of the cells that it connects to, the placer then finds their least wire length by its bound-to-bound net model, and the new cells alone are legalized and annealed for wire length and timing. No cell of E1 moves.
5. A new leaf gate, if any, hangs on the net that drives its sibling entries' gates, at the same depth of the tree, and takes ``scan_en`` on SE. New registers, if any, become scan flops shared out over every chain of their own tree, one spliced segment per chain, so that the tree's chains still differ by one flop at most (review G4). B2 adds neither. Its removed flops leave their chains short, and the chains of the tree are balanced again by moving flops at the chains' meeting points from long chains to short ones.
6. Setup, hold and slew are repaired on the changed paths alone, on the extracted wires after the first route, and every other cell and net is held. The repair sizes first, which adds no cell: new cells and the cells of E1 on a changed net may change size and threshold, and a cell of E1 that grows keeps its own origin where the sites that it then takes lie in its row and are free, and else keeps its old size at the new threshold. Then new cells alone may be buffered. The new cells' spare slack is given back as area. The repaired cells are legalized with the rest fixed, the changed nets are routed again, and the repair runs again, up to three rounds, while setup or hold still misses.
7. Only new and changed nets are routed, with every other wire held as special wiring, as in release 1.3. Wires that pass over a new cell are left free, because held metal there can leave a pin of the new cell without an access point, and the router moves them only where a new wire needs the room.
8. Every held wire is given back before extraction, the database is saved after each step, and the netlist, DEF, SPEF and GDS of E2 are written.

The proof of step 2 is formal, since a simulation misses a term that acts only when all 8 open entries are valid and a UQID matches. Sign-off's ``equiv`` compares E2's netlist with the patched synthesized netlist and ``rtl`` with the patched RTL.

Insertion delay (340.7 of 350 ps on ``clk_link`` in E1) and crossing skew (67.2 of 80 ps) are measured again on E2.

Ceilings
~~~~~~~~

The change is small in area. The edit list, which keeps E1's cells wherever their function is right, adds 1,957 cells and removes 963 before repair. With the snoop path patch alone, synthesis put the patched netlist 52 um2 below E1's and the list added 1,545 cells (154.6 um2) and removed 907 (117.0 um2); the agent-reset patch adds 464 cells to the synthesis, and with the link-reset patch synthesis gives 83,512 cells, 298 fewer than with the first two. The stage reports the cell area of E2 against E1's 16,786.7 um2 and the 113 um2 below the goal.

The edit list comes from ``scripts/eco_diff.py``. It compares E1's synthesized netlist with the patched one, and for each changed register it finds the nets of E1 that carry the old form of a changed signal and whose every load must see the new one (for example the port load into the port registers' enable multiplexers). It keeps an E1 cell whose function is right or becomes right with one input changed, re-drives the remaining nets with the patched logic rather than copying their fan-out, reuses E1's nets that already compute a needed function, and tries each net that feeds four or more changed registers as a cut. It proves each decision and the edited final netlist against the patched netlist, every register, output and macro pin, by a SAT miter, and plans again from any counterexample. The first lists were proved by simulation alone (61,440 vectors), which passed edits that sign-off's formal check then failed (runs/change_e2.rst). On the synthesis of the three patches the formally proved list adds 1,957 cells (no clock gate and no register), removes 963 (64 registers among them), moves 1,372 pins of E1 and re-drives 198 of its nets, and the stage changes the pins of 4,382 nets with it (with the snoop path patch alone: 1,545 cells added, 907 removed and 3,627 nets; with the first two patches: 1,890, 993 and 4,206). Sign-off sees a buffer between every port and its logic, so the stage takes the new cells' port loads behind the ports' own buffers, and gives a port that E1 buffers through an inverter or drives from logic a new buffer of its own (19 of them). A plain copy of every changed register's logic would have added 2,419 cells and removed 2,889. The ceilings below were set from the first proved list of the same script without its cut search (``--cut-reach`` above any net's reach), which adds 2,145 cells and removes 988, and from the 4,382 nets of the stage's edits, before the layout was repaired and routed. The snoop path patch alone had ceilings of 2,014, 1,495 and 6,785 from the same rule, and the first two patches 2,383, 1,157 and 7,467. ``scripts/scan_rebalance.py`` then finds 42 flops to move from the long ``clk_link`` chains to those that lost registers, changing 82 scan inputs, after which the ten chains hold 1,842 or 1,843 flops.

E2's sign-off configuration (``signoff/dcoh_e2.toml``) includes ``signoff/dcoh.limits.toml``, starts its frozen table at E1's final DEF and keeps ports, pins, pin order and outline. Its goals keep E1's cell area (16,900 um2) and sign-off power (119.3 mW), hold cells moved at 0, and hold cells added, cells removed and nets rerouted under the ceilings below, set from the patched synthesis before the change is made. They count the patch's cells, its clock gates, scan links and clock nets, and they do not move afterwards.

.. list-table::
   :header-rows: 1

   * - goal
     - from the patch's synthesis
     - ceiling
   * - ``cells_added``
     - 2,145 cells of the first proved edit list without cuts, no clock gate or register, and for repair one hold cell per changed scan link (82) and per response pin bit (72), and one cell in ten of the list for setup and slew (215)
     - 2,514
   * - ``cells_removed``
     - 988 cells of that list (64 of them registers), and two buffers per changed scan link for the old links' hold buffers (164)
     - 1,152
   * - ``nets_rerouted``
     - 4,382 nets whose pins the stage's edits change (clock and scan enable nets of the removed registers among them), the old and new nets of the 82 scan links (164), two nets per repair cell (738), and one net of E1 per new cell (2,514) that the router may move where its wire passes over the cell's pins
     - 7,798
   * - ``cells_moved``
     - no cell of E1 moves
     - 0

Checks on E2
------------

Every own check of release 1.4 runs on E2: clocks (insertion, skew, crossings, ``scan_clk``), the scan chains with their lengths, the scan shift simulation, the capture simulation against the patched synthesized netlist, the scan enable check, the reset simulation, the Vt share, the power ratio, utilization and the floorplan check. Equivalence in sign-off is against the patched synthesized netlist, and the design, bench, coverage and mutant groups run on the patched RTL and bench. ``make depths`` makes its copies at 4, 8 and 12 from the patched RTL and bench.

Review
------

The direction of this plan was read against the requirements, the RTL, the sign-off configuration of E1 and the scan chain check (rows G1 to G5 of :doc:`design_review`), and the plan itself was read once against the requirements alone, which gave rows H1 to H10. Those rows give each finding's case, severity, fix and the test or run that covers it. The plan above includes their fixes.
