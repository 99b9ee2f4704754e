Clocks and resets
=================

The block runs on three functional clocks. ``clk_link`` comes from the link layer at 1.0 GHz. The 500 MHz and 250 MHz clocks (``clk_div2`` and ``clk_div4``) are divided from it inside the block, so their rising edges coincide with rising ``clk_link`` edges. ``pclk`` is the 100 MHz APB clock and is asynchronous to the other three. In scan mode every flip-flop of the block is clocked by ``scan_clk`` instead. All of this is made in ``dcoh_clkgen`` (instance ``u_clkgen``), and the resets of every domain are made in ``dcoh_reset`` (instance ``u_reset``).

Clock tree
----------

Each clock pin passes a scan multiplexer first, which gives the ungated trunk of its domain. The divided clocks are made on the link trunk, buffered, and then pass their own scan multiplexers. The trunks feed the root gates, which stop whole branches when they are idle.

.. list-table::
   :header-rows: 1

   * - trunk
     - made by
     - frequency
     - carries
   * - ``clk_link_root``
     - ``u_link_mux`` from ``clk_link``
     - 1.0 GHz
     - the divider, the link-side enable registers, the link-side reset synchronisers, the ingress first stage, the credit counters, the clk_link side of the registers and the 12 link-side root gates
   * - ``clk_div2_root``
     - ``u_div2_gate``, ``u_div2_buf`` and ``u_div2_mux`` from ``clk_link_root``
     - 500 MHz
     - the reset synchronisers of agents 0 and 1, their port enable registers and the gates ``u_gate_port0`` and ``u_gate_port1``
   * - ``clk_div4_root``
     - ``u_div4_gate``, ``u_div4_buf`` and ``u_div4_mux`` from ``clk_link_root``
     - 250 MHz
     - the same for agents 2 and 3
   * - ``pclk_root``
     - ``u_pclk_mux`` from ``pclk``
     - 100 MHz
     - the APB side of the registers and its synchronisers

Every multiplexer, buffer and gate is a single kit cell behind a wrapper (``dcoh_clock_mux``, ``dcoh_clock_buf``, ``dcoh_clock_gate``, each with the cell as ``u_cell``), so the constraints and the clock tree scripts can find them by name. The clock cells are LVT, because a divided clock passes two multiplexers, two gates and a buffer before its tree starts, and its insertion delay target is 420 ps at the slow corner against 350 ps for ``clk_link``.

The generated clocks are defined on the output pins of ``u_clkgen/u_div2_buf/u_cell`` and ``u_clkgen/u_div4_buf/u_cell``, with ``clk_link`` as their source. Each is a train of whole ``clk_link`` pulses, so it is defined by its edges rather than by a division: edges 1, 2 and 5 of ``clk_link`` for ``clk_div2`` and edges 1, 2 and 9 for ``clk_div4``. Only rising edges are used by the registers, and the low phase is long enough for the latches of the root gates behind them.

Divider and phase
-----------------

The divider is a 2-bit count of link cycles (``div_phase``). It does not toggle a clock flip-flop. Instead two gates on the link trunk, ``u_div2_gate`` and ``u_div4_gate``, pass only the link edges at which the divided clocks rise, and their enable registers (``en_div2_q``, ``en_div4_q``) load from the next count, as does the register that drives ``div_sync``. A divided edge is therefore a link edge delayed by one gate, which keeps the skew between the domains small, and a simulation of the RTL sees the divided edges in the same time step as the link edge, so every register samples the values from before the edge.

.. list-table::
   :header-rows: 1

   * - ``div_phase`` in a link cycle
     - 0
     - 1
     - 2
     - 3
   * - ``div_sync`` in that cycle
     - 0
     - 0
     - 0
     - 1
   * - rising edge at the end of the cycle
     - none
     - ``clk_div2``
     - none
     - both

Units on the link side use ``div_phase`` to find the link cycle that ends on their agent's clock edge (phase 1 or 3 for agents 0 and 1, phase 3 for agents 2 and 3). ``div_sync`` is a register output of the block, so you can align your agents' clocks to the divided clocks from it.

The count is cleared to 0 in the first cycle of the link reset and runs freely otherwise, so the divided domains keep getting edges while they are in reset. A clear can lengthen one divided cycle but never shortens one, since it only changes which link edges pass. Because the reset is synchronised, the phase relative to ``rst_link_n`` differs from one reset to the next, which is why ``div_sync`` is given.

Scan
----

With ``scan_mode`` high the four multiplexers select ``scan_clk``, so the divider, the reset synchronisers, the enable registers and every other flip-flop shift on the one clock. The 18 gates of ``u_clkgen``, the two divider gates included, have ``scan_mode`` on their test enable and pass the clock. The 993 leaf gates that synthesis infers take ``scan_en`` on their test enable since release 1.3 (``doc/scan.rst``), so they pass the clock in shift and, at the capture pulse, only where their enable is 1. The reset outputs of ``dcoh_reset`` and the divider clear are forced released, and the memory wrappers hold their chip enables low. ``scan_out`` is driven low in the RTL and is connected when the chains are stitched in the layout. In the layout the pclk and divided multiplexers take scan_clk through a short chain of delay cells on their scan inputs, so that in shift every tree delivers the edge at about the link tree's time (``doc/physical.rst``).

Root gates
----------

Standard-cell power at idle must stay under 15% of full load, so whole branches are stopped at the root. There are 16 root gates. Each has one enable register, ``en_<branch>_q``, clocked by the same ungated trunk as its gate and placed beside it. The register is an ordinary balanced leaf of that trunk. A gate sees its clock earlier than the leaves that it drives, so its enable path is about 650 ps long, and the register must drive the gate directly with no logic between them.

Each enable register loads the OR of three terms: the branch's own ``busy`` output, the wakes of the units that push work into it, and the reset of the branch's domain. The reset term keeps the gate open for the whole reset, so a branch that was stopped when its reset started still gets the edges that clear it.

.. list-table::
   :header-rows: 1

   * - branch
     - gate
     - trunk
     - clocks
   * - ``split``
     - ``u_gate_split``
     - clk_link
     - the H2D splitter
   * - ``h2dq0`` to ``h2dq3``
     - ``u_gate_h2dq<N>``
     - clk_link
     - agent N's H2D queues and their two data macros
   * - ``d2hq0`` to ``d2hq3``
     - ``u_gate_d2hq<N>``
     - clk_link
     - agent N's D2H queues
   * - ``buf``
     - ``u_gate_buf``
     - clk_link
     - the D2H line buffer and its four macros
   * - ``trk``
     - ``u_gate_trk``
     - clk_link
     - the request tracker and its macro
   * - ``tx``
     - ``u_gate_tx``
     - clk_link
     - the D2H arbiters and the link egress registers
   * - ``port0`` to ``port3``
     - ``u_gate_port<N>``
     - clk_div2 (0, 1), clk_div4 (2, 3)
     - agent N's port, both halves

The wakes and reset terms of each enable are listed in the next table. A wake that is named "next" is high in the cycle before the work arrives, because that work is pushed and cannot wait. A gate passes the edge after the one at which its enable register loads, so a unit that has just taken pushed work is not yet busy in time to keep its clock for the following edge. Each pushed wake is therefore held for one more cycle, by the ingress valid registers for the splitter and by a register on the trunk for the others. Work that waits on a valid/ready or toggle handshake wakes the branch with the sender's state, which stays until the work is taken.

Where one edge moves work between two branches (a D2H grant pops a queue, loads the egress and allocates in the tracker), every branch involved must pass that edge. The enables of the receiving branches therefore include the busy terms of the sending ones, which costs nothing at idle, when every busy term is low.

.. list-table::
   :header-rows: 1

   * - branch
     - enable register loads
   * - ``split``
     - splitter busy, ingress wake (next) and the three ingress valids, ``link_rst``, any ``agt_rst_link``
   * - ``h2dq<N>``
     - queue busy, the splitter's wake for agent N (next) and its copy, ``agt_rst_link[N]``
   * - ``d2hq<N>``
     - queue busy, its wake (port staging not empty, a block-made RspIHitI offered), agent N's H2D queue busy, ``agt_rst_link[N]``
   * - ``buf``
     - buffer busy, its wake (a port holds a data beat), ``link_rst``, any ``agt_rst_link``
   * - ``trk``
     - tracker busy, the splitter's look-up wake (next) and its copy, any D2H queue busy or woken, an APB debug read, ``link_rst``, any ``agt_rst_link``
   * - ``tx``
     - egress busy, any D2H queue busy or woken, buffer busy, ``link_rst``
   * - ``port<N>``
     - both port halves busy, the H2D queue's port wake, any of agent N's three D2H valid pins, ``agt_rst_d2h[N]``

The port gate's enable register takes the agent's D2H valid pins directly, so a port that has stopped wakes on the first valid. The port holds its D2H readies low while its gate can be closed, so nothing is taken on an edge that the gate stops, and the agent sees its readies rise a few agent cycles after it raises a valid. The H2D queue loads the port only at an agent edge for which its own wake was high at the previous agent edge, because the port's enable register then holds it, and the gate passes that edge.

The ingress first stage stays on the trunk and is enabled per channel by its own valid pin, so the first message after idle is always captured.

Crossings
---------

Every path between ``clk_link``, ``clk_div2`` and ``clk_div4`` is synchronous and is timed at its true edges, so it has one link period in either direction. No such path has a multicycle exception. ``pclk`` is asynchronous to the others and is crossed only in the registers and the resets:

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - how
   * - APB request
     - pclk
     - clk_link
     - ``dcoh_sync`` on the request, with the address, write data and write flag held stable while it is up
   * - APB acknowledge
     - clk_link
     - pclk
     - ``dcoh_sync`` on the acknowledge, with the read data and error held stable while it is up
   * - link side in reset
     - clk_link
     - pclk
     - ``dcoh_sync`` on ``link_rst``
   * - ``presetn``
     - pin
     - pclk and clk_link
     - ``dcoh_sync`` in each
   * - ``rst_link_n``, ``rst_agtN_n``
     - pin
     - clk_link and the agent's domain
     - ``dcoh_sync`` in each

The held fields are not synchronised. They have been stable for at least the two cycles that the request or acknowledge needs to pass its synchroniser, so each of these paths is bounded by a maximum delay of one destination period instead of being timed.

Register access
---------------

An APB access is carried out in the clk_link domain by a four-phase handshake. The pclk side holds the access, raises the request and waits. The clk_link side captures the access, performs it, holds the answer and raises the acknowledge. The pclk side completes the access with ``apb_ready``, drops the request and waits for the acknowledge to fall before it takes the next access. An access therefore takes three to four pclk cycles of wait states, and five when its setup phase follows the previous access at once, because the pclk side is then still waiting for the acknowledge to fall. A read of the tracker debug window takes a little more.

While the link side is in reset, which the pclk side sees through its synchroniser, an access completes after one wait state with ``apb_slverr`` and read data zero. An access that is waiting when the link side goes into reset completes in the same way. The clk_link side comes out of reset waiting for the request to be low, so it never carries out an access that the link reset abandoned. ``presetn`` resets only the pclk side, so the APB side abandons an access in progress while a request that it has already raised is still carried out. The pclk side then waits for the acknowledge to fall before it accepts another access, so the handshake needs no reset of its own.

Resets
------

Each reset pin is synchronised by a ``dcoh_sync`` (two flip-flops, with no logic between the pin and the first) in every domain that it reaches, for assertion as well as release. The kit's scan flip-flops have no asynchronous reset, so every functional register takes one of the synchronous, active-high resets below.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - made from
     - resets
   * - ``link_rst_early``
     - clk_link
     - ``rst_link_n`` synchronised
     - the divider clear and the agent ports (through ``agt_rst_port``)
   * - ``link_rst``
     - clk_link
     - ``link_rst_early``, from the link cycle after every ``agt_rst_port[N]`` has risen, held while ``link_rst_early`` stays high and extended by 16 link cycles after it
     - the link side: every queue, the line buffer, the tracker, the counters, the error log and the clk_link side of the registers, and, with ``preset_link``, the configuration's reset values; its next value (``link_stop``) clears the link's H2D readies and D2H valids at the edge at which it rises
   * - ``agt_rst_port[N]``
     - agent N's clock
     - ``link_rst_early`` taken into the agent's domain, or ``rst_agtN_n`` synchronised there
     - agent N's port; its next value (``agt_stop_port[N]``) clears the H2D valids at the edge at which it rises
   * - ``agt_rst_d2h[N]``
     - agent N's clock
     - the terms of ``agt_rst_port[N]`` or ``agt_rst_link[N]``
     - the D2H half of agent N's port; its next value (``agt_stop_d2h[N]``) clears the D2H readies at the edge at which it rises
   * - ``agt_rst_link[N]``
     - clk_link
     - ``link_rst`` or ``agt_rst_port[N]``, one link cycle later
     - agent N's link-side queues, its buffer lines, and the orphan marking in the tracker
   * - ``preset``
     - pclk
     - ``presetn`` synchronised
     - the APB side of the registers
   * - ``preset_link``
     - clk_link
     - ``presetn`` synchronised
     - only the configuration's reset values, together with ``link_rst`` and ``link_rst_early``

The configuration's reset values are loaded only while ``link_rst``, ``link_rst_early`` and ``preset_link`` are all asserted, that is while the link side is in reset and both pins, as synchronised, are low. Either reset alone leaves the map, credits, weights and debug index as they are, and so does a ``presetn`` that falls after ``rst_link_n`` has risen, in the 16 cycles in which the link side is still in reset. The link side, which runs on in a link reset's onset until the agent ports have stopped, sends and takes its last messages with the configuration in use.

The link reset reaches the agent ports through ``link_rst_early``, while the link side enters reset behind them and is released 16 link cycles after ``link_rst_early``. The agent ports are therefore out of reset and ready before the link side starts to return credits and to offer them messages. Once in reset the link side stays there while ``link_rst_early`` is high, so a link reset asserted again in those 16 cycles, after the ports have left reset, keeps it in reset, and the 16 cycles start again when ``link_rst_early`` falls once more. ``agt_rst_link[N]`` stays high until agent N's port has left reset, so a link-side unit can read a low ``agt_rst_link[N]`` as "agent N is up". It rises one link cycle after ``agt_rst_port[N]``, at whose edge the port has already dropped its valids and readies, so an agent reset never lets the agent hand anything over while the link side of the agent is in reset.

The D2H half of a port stays in reset on ``agt_rst_d2h[N]`` until the agent's link side is out of reset as well, so an agent's D2H readies stay low for the whole of the link reset, its tail included.

In a link reset the divider restarts at the link edge at which ``link_rst_early`` has been high for one cycle, the third after the pin falls. Each port's reset register takes ``link_rst_early`` at its first agent edge from that one on: that edge itself when the divider's old phase made it an edge of the agent's clock, and otherwise the first edge after the restart, two link cycles later on agents 0 and 1 and four on agents 2 and 3. A port already in an agent reset has its reset register high before the pin falls. ``link_rst`` rises only at the link edge after the last of the four, and no earlier than the third link edge, so no port takes a transfer while the link side behind it is in reset, and the link's H2D readies and D2H valids fall with it: with no agent in reset, at the fourth link edge after the pin when the third is a 250 MHz edge, and otherwise at the eighth. The link side raises its H2D readies in the first cycle after ``link_rst`` falls.

Minimum lengths
---------------

A low pulse on a reset pin of length L clock periods is seen by its synchroniser for at least L - 1 cycles, because the first edge after the pin falls can be lost to metastability. A reset held for k cycles in a gated domain clears that domain on at least k - 1 edges, because the gate opens one cycle after the reset reaches its enable register. Each minimum below gives at least two reset edges in the slowest domain that the reset reaches, with every gate open.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
   * - ``rst_link_n``
     - 16 clk_link cycles
     - ``link_rst_early`` is high for at least 15 cycles. The divider is cleared at the end of the first, so 250 MHz edges follow 5, 9 and 13 cycles after the reset starts, and all three take the reset into agents 2 and 3. That gives the ports two edges on their gated clocks, and the link side, in reset from the cycle after the first of those edges and for 16 cycles after ``link_rst_early``, gets at least 25. The need is 14 cycles, so 16 leaves two cycles of margin.
   * - ``rst_agtN_n``, agents 0 and 1
     - 8 clk_link cycles
     - four 500 MHz periods, seen for at least three, which gives the port two gated reset edges. The link side follows the port's reset one link cycle later and holds it until the port is out of reset, so it is in reset for at least 6 link cycles.
   * - ``rst_agtN_n``, agents 2 and 3
     - 16 clk_link cycles
     - the same with four 250 MHz periods
   * - ``presetn``
     - 4 pclk cycles
     - seen for at least three pclk cycles, while the APB side needs one. The handshake is settled after the reset by waiting for the acknowledge, so it adds nothing.
   * - ``rst_link_n`` and ``presetn`` together
     - both low together for 16 clk_link cycles
     - the two synchronised copies overlap for at least 14 link cycles, and ``link_rst`` covers all of ``link_rst_early`` but its first six cycles at most, so ``link_rst``, ``link_rst_early`` and ``preset_link`` are high together for at least 8, and one cycle loads the reset values. ``presetn`` low only after ``rst_link_n`` has risen meets no cycle of ``link_rst_early`` and loads nothing

In a four-state simulation every flip-flop starts unknown, and so does the divider, whose gates then pass unknown clocks. The divider clear is found from the edge of the synchronised link reset, which cannot be found until the synchroniser has once seen ``rst_link_n`` high. Hold ``rst_link_n`` high for at least three link cycles before its first assertion in such a simulation. On silicon, and in a two-state simulation from a random state, the divider runs from whatever value it powers up with, and ``div_sync`` gives its phase.
