Scan
====

Every functional flip-flop of the block, the divider and the reset synchronisers included, sits on one of 16 scan chains between ``scan_in[N]`` and ``scan_out[N]``. In shift mode you hold ``scan_mode`` and ``scan_en`` high and toggle ``scan_clk``. The scan multiplexers in ``u_clkgen`` then clock all four trees (``clk_link``, ``clk_div2``, ``clk_div4`` and ``pclk``) from ``scan_clk``, every clock gate passes the clock because its test enable is high (``scan_mode`` at the root gates of ``u_clkgen``, ``scan_en`` at the leaf gates), the resets are held released and the memories are disabled. The macros hold no scan state.

Scan is added in the layout, not in synthesis. Synthesis maps every register to a DFFHQN cell, and the layout flow replaces each one by the SDFH cell of the same size and threshold, then links the chains by location once the cells have a first placement. The RTL therefore carries the scan ports with ``scan_out`` tied low, and the stitch replaces those ties by the chain ends.

Chains
------

A chain never leaves its clock tree. The four trees are balanced separately by the clock tree builder, so a link from one tree to another would need a lockup latch, and giving each tree its own chains needs none. The 16 chains are shared out among the trees so that the longest chain is as short as it can be: each tree starts with one chain, and each further chain goes to the tree whose chains are then longest. Within a tree the flops are split into regions of equal count by repeated halving across the longer side of their spread, so the chains of one tree differ in length by one flop at most.

The first full netlist has 24,542 flops, which the trees share as follows.

.. list-table::
   :header-rows: 1

   * - tree
     - flops
     - chains
     - flops a chain
   * - ``clk_link``
     - 17,223
     - 10
     - 1,722 to 1,723
   * - ``clk_div2``
     - 3,890
     - 3
     - 1,296 to 1,297
   * - ``clk_div4``
     - 3,350
     - 2
     - 1,675
   * - ``pclk``
     - 79
     - 1
     - 79

A shift therefore takes 1,723 ``scan_clk`` cycles. The ``pclk`` chain is short, but moving its flops onto another tree's chain through a lockup latch would free one chain for ``clk_link`` and still leave the ``clk_div4`` chains at 1,675 flops, so the gain would be under 3%.

The regions are paired with the scan ports in order of height, since the ports sit on the east edge. Each chain starts at the flop nearest its ``scan_in`` pin and takes the nearest remaining flop at each step, which keeps the links short. The last flop is chosen first, as the flop nearest the ``scan_out`` pin that may end a chain.

Order behind the tree
~~~~~~~~~~~~~~~~~~~~~

The stitch comes before any clock tree, so the order by location meets the tree's skew at random. A link from one flop's QN to the next flop's SI has about 19 ps of hold at the fast corner when both flops hang on one clock net (about 37 ps from clock to QN, against 7 to 8 ps of SI hold and 10 ps of hold uncertainty). Where the two flops hang on different leaves, the 5% derate on the part of the clock path that they do not share takes most of what is left over the flow's 15 ps hold margin. On run H1 of release 1.1 (``runs/release_1_1.rst``), chain links took 3,802 of the 9,174 hold cells.

Once the tree stands, ``flow/scan_restitch.tcl`` puts each chain in the order of a walk down the clock tree. Each chain keeps its flops, its first flop and its last flop. From the first flop the walk takes, at each node of the tree, the flops and branches below it one at a time, the nearest to where it stands first. All the flops of one clock net then follow each other, the nets under one buffer follow each other, and so on up the tree. Only SI pins move; no cell moves, and the tree does not change. On run H3 the links between different clock nets fell from 10,807 to 1,795, the link wire grew from 44.0 to 55.6 mm by placement centres, and the chains of hold cells that end on an SI pin fell from 3,426 to 231.

A chain must not end on a synchroniser's first stage, because the scan output would then load a stage that may feed only the next stage. The stitch does not know which flops are synchroniser stages, so it never ends a chain on any flop whose output reaches exactly one flop's D input and nothing else. Every stage of a synchroniser but the last has that form.

Note that the SDFH cell has only an inverted output (QN), so each flop inverts the scan data. A chain of odd length returns its input inverted. The chain list records this for each chain.

Lockup latches
~~~~~~~~~~~~~~

The block has no lockup latch, because no chain crosses from one tree to another, and the stitch inserts none. A chain that did cross would need a DLLx1 latch clocked by the earlier tree, which holds the data through the high phase of that clock, and the chain list check fails at any change of tree without one.

Scan enable and clock gates
---------------------------

``scan_en`` drives the SE pin of every scan flop. It reaches thousands of pins, so the flow's electrical repair gives it a buffer tree once the stitch has connected it. The chain list check follows that tree from the port and fails if an SE pin is not on it or if any net of the tree drives more than 64 loads.

The 18 root gates in ``u_clkgen`` take ``scan_mode`` on their test enable in the RTL. The 993 leaf gates that synthesis infers from register enables come with SE tied low. The swap moves each of them onto ``scan_mode``, and the change of release 1.3 (``eco/scan_enable.tcl``) then moves each onto the ``scan_en`` net that drives its own registers' SE pins. In shift every gate is therefore open, and in capture a leaf gate passes the capture edge only where its enable is 1, as in functional use. A leaf gate with SE tied low would hold its registers still during shift, and the shift simulation fails on their chains.

Test procedure
--------------

The block is tested for stuck-at faults by full scan, one pattern at a time: load the chains, apply one capture pulse, unload the chains while the next pattern loads. ``scan_clk`` runs at 100 MHz (a 10 ns cycle) in shift and in capture, high for the first 5.0 ns of each cycle and low for the second. There is no at-speed capture: the block has no mode that launches and captures on its functional clocks, or on two ``scan_clk`` pulses at link speed, so transition and small-delay faults are not tested through scan.

Every flop of the block takes the rising edge of ``scan_clk`` in test, and the clock gates' latches are open while it is low. The times below count from that edge as it reaches the registers: the rising edge at the ``scan_clk`` pin plus the block's mean ``scan_clk`` insertion delay at the corner, which ``doc/integration.rst`` gives for each mode and corner (on layout E1 of release 1.3, 372.9 ps at SS in capture, from the hand-off's clock latency table). This is the reference that the constraints use for every port budget. A tester that places its edges against the pin adds the insertion delay: an input that may change 4.0 ns after the edge may change 4.0 ns plus the insertion delay after the pin's edge.

Set-up, once for the whole test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold ``rst_link_n``, ``rst_agt0_n`` to ``rst_agt3_n`` and ``presetn`` high (released) for the whole test. The reset synchronisers' first stages sample them in capture; held still, they give a known 1 and no timing path.
2. Stop ``clk_link`` and ``pclk`` low, with ``scan_clk`` low, and raise ``scan_mode``. The clock multiplexers are AND-OR cells, so ``scan_mode`` may change only while all three clocks at their inputs are low. Once it is high, ``clk_link`` and ``pclk`` reach nothing and may run or stop.
3. Raise ``scan_en``, so that every leaf clock gate is open for the first load, and wait at least 100 ns (ten ``scan_clk`` cycles) before the first ``scan_clk`` edge. ``scan_mode`` is constant in every timing mode, so no mode times its tree to the four clock multiplexers, the root clock gates' test enables, the SRAM chip-enable gates and the reset gates; the wait stands in for that timing.

With ``scan_mode`` high the four clock multiplexers in ``u_clkgen`` give ``scan_clk`` to all four trees, the root clock gates pass the clock through their test enable, the reset synchronisers' outputs are gated off, and the chip enables of all 13 SRAMs are low. The leaf clock gates follow ``scan_en``: open while it is high, and at the capture edge open only where their functional enable is 1.

Each pattern
~~~~~~~~~~~~

1. **Load and unload.** ``scan_en`` is high. Each ``scan_clk`` edge shifts every chain by one flop, and a load takes as many edges as the longest chain has flops (the chain list of ``make signoff``, ``build/dcoh/checks/scan_chains.txt``, gives each chain's length). ``scan_in[N]`` may change only from 0 ns to 2.0 ns after an edge. ``scan_out[N]`` is strobed at 8.0 ns after each edge of the load but the last, and at 8.0 ns after the capture edge; the first strobe of a load, after the capture edge, gives the first bit of the previous pattern's response.
2. **Capture set-up.** After the last shift edge, ``scan_en`` falls and the primary inputs take the pattern's values, all between 4.0 ns and 5.0 ns after that edge. The primary inputs are the ``lnk_*``, ``agt0_*`` to ``agt3_*`` and ``apb_*`` inputs.
3. **Output strobe.** The primary outputs, the ``lnk_*``, ``agt0_*`` to ``agt3_*`` and ``apb_*`` outputs and ``div_sync``, are strobed at 8.0 ns after the last shift edge, before the capture edge. No output depends on an input through logic alone, so the strobe sees the state that the load left.
4. **Capture.** One rising edge of ``scan_clk``, 10 ns after the last shift edge, loads every flop's D. ``scan_clk`` may instead stay low for whole extra cycles before it; the timing only gets looser.
5. **Capture hold.** ``scan_en`` and the primary inputs stay still for at least 4.0 ns after the capture edge. ``scan_en`` then rises between 4.0 ns and 5.0 ns after the capture edge, and the next load starts with the edge 10 ns after the capture edge.

So in capture each primary input and ``scan_en`` changes only in the window from 4.0 ns to 5.0 ns after an edge, and each output is strobed 8.0 ns after an edge: the capture constraints time those inputs with a minimum input delay of 4.0 ns and a maximum of 5.0 ns, and the outputs with a maximum output delay of 2.0 ns. Outputs get a minimum output delay of 0 ns, which asks more than the strobe does: a response must not change before the edge that launches it. The shift constraints time every input, primary inputs included, over the wider window of 0 ns to 2.0 ns, and every output at 2.0 ns; there only the scan data paths matter.

Ending the test
~~~~~~~~~~~~~~~

Stop ``scan_clk`` low, stop ``clk_link`` and ``pclk`` low, and lower ``scan_en`` and ``scan_mode``. The flops then hold chain data, the reset synchronisers' outputs included, and the divider is cleared only at the start of a link reset. So start the clocks and apply the resets as at power-up: ``rst_link_n`` low for at least 16 link cycles, ``presetn`` low for at least 4 ``pclk`` cycles, and each agent reset low for at least its minimum (8 link cycles for agents 0 and 1, 16 for agents 2 and 3).

What the ATPG must model
~~~~~~~~~~~~~~~~~~~~~~~~

- **SRAMs.** All 13 macros are disabled in test (``ce & ~scan_mode`` in each wrapper of ``rtl/dcoh_sram_*.sv``): they neither read nor write, and their read data holds the last word read in functional use, unknown after power-up. Treat every macro's read data as unknown, so a flop whose D depends on it captures X and must be masked in the unload. Faults on the macros' address, write data and enable nets are not observed.
- **Clock gates.** The 18 root gates of ``u_clkgen`` take ``scan_mode`` on their test enable and are open through the whole test. Their enables come from registers, whose D logic is tested at those registers. The 993 leaf gates take ``scan_en`` on their test enable (since release 1.3), so they are open in shift and, at the capture edge, pass the clock only where their functional enable is 1. The ATPG must simulate each leaf gate's enable logic: a register behind a closed gate captures its own loaded bit. The enable logic's stuck-at faults are then observed through those registers (a load enable stuck at 1 loads D where the register should hold). A leaf gate's SE stuck at 1 shows in a capture where its enable is 0. SE stuck at 0 shows in a shift where its enable is 0: the registers behind the gate hold for that edge, so the chain repeats one bit and loses another. A chain test (a pattern shifted through with no capture) finds it wherever the gate's enable, computed from the shifting bits, is 0 on some edge, so the ATPG must simulate the enables in shift as well. The 18 root gates' ENA pins, and the 22 cells between the ``en_*_q`` registers of ``u_clkgen`` and those pins, reach nothing else and stay untestable, since the root gates are open through the whole test.
- **Resets.** The synchronisers' outputs are gated off by ``~scan_mode`` in ``rtl/dcoh_reset.sv``, so no register is reset in test. On the gated reset nets (``link_rst``, ``link_rst_early``, ``div_clear``, ``agt_rst_*``, ``preset`` and ``preset_link``) the stuck-at fault at the inactive value cannot be seen, while a stuck-at fault at the active value forces a reset and is detected. The reset pins are held at 1, so their own stuck-at-1 faults are untestable. The synchroniser flops are on the chains and capture the held reset pins (1).
- **Divider.** The divider's count and enable flops are on the link tree's chains and capture like any other flop. ``clk_div2`` and ``clk_div4`` are bypassed by their multiplexers, so the divider gates, the generated clocks and the functional legs of the four clock multiplexers are not tested by scan.
- **Test controls.** ``scan_mode`` is a constant 1. ``scan_en`` is 1 in shift and 0 in capture, so the flops' SE pins' stuck-at-1 faults show as a wrong capture and stuck-at-0 faults as a broken chain. ``scan_en`` also drives the leaf clock gates' test enables (see "Clock gates").
- **Crossings.** In test the APB handshake's synchronisers and the held words that they qualify run on ``scan_clk`` like every other flop, so their paths are ordinary single-clock paths. The synchroniser of the link reset state (``u_regs.u_link_rst_sync``) samples ``link_rst``, which ``scan_mode`` holds at 0, so it captures a constant.

How the constraints follow it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift mode (``constraints/dcoh_shift.sdc``) covers step 1: ``scan_en`` is held at 1, and only scan data paths are timed. The capture mode (``constraints/dcoh_capture.sdc``) covers steps 2 to 5: ``scan_mode`` is held at 1, ``scan_clk`` clocks every tree, every D pin is timed at setup and hold, and ``scan_en`` is left free and timed from the window of step 2, so that its buffer tree to every SE pin, the leaf clock gates' included, must settle between its change and the capture edge and hold after it. The leaf gates' functional enables are timed into their ENA pins on ``scan_clk`` as well. Leaving ``scan_en`` free also times the SI pins in capture, which the shift mode already times on the same clock, so nothing is lost. The resets stay asynchronous in capture, as in every mode, because step 1 of the set-up holds them still.

Leaf clock gates on ``scan_en``: the plan of release 1.3
--------------------------------------------------------

This is the plan of an engineering change on the final layout of release 1.2 (layout F10), written before its script. It closes finding T3 of ``doc/design_review.rst``: with every gate's test enable on ``scan_mode`` every gate is open at the capture pulse, so the logic that makes the leaf gates' enables is never observed. The RTL, the flow that builds F10 and F10's configuration stay as they are; the change is a stage of its own on F10's final database (``eco/``).

Which gates move
~~~~~~~~~~~~~~~~

F10's final netlist has 1,011 clock gates, all ICGx4 cells.

- **Leaf gates, 993 of them, move.** These are the gates that synthesis infers from register enables (every ICG outside ``u_clkgen``). Synthesis ties their SE low, and the scan swap (``flow/scan_swap.tcl``) put them on ``scan_mode``. Each one's SE moves to the ``scan_en`` net that drives the SE pins of the most of its own registers, found by following its GCLK down through the clock tree's buffers and inverters to the scan flops; where two nets drive equally many, the one with an SE pin nearest the gate. On F10 that puts the 993 gates on 406 nets of the ``scan_en`` tree, 1 to 8 gates a net, and the busiest net then drives 40 loads, against the chain list check's 64. Most gates' registers hang on several nets (a median of 4), so the gate shares its net with some of its registers only. Skew between a gate's SE and its registers' does not matter, because the SE pins have about 3.7 ns of setup slack in capture. The rule leaves 34 gates more than 10 um from the nearest other pin of their net; the nearest net of the ``scan_en`` tree of any kind is never more than 5.3 um away, but it need not reach the gate's own registers.
- **Root gates, 18 of them, stay on ``scan_mode``.** These are the 16 branch gates of ``u_clkgen`` (``u_gate_*``) and the two divider gates (``u_div2_gate``, ``u_div4_gate``), whose test enable is ``scan_mode`` in the frozen RTL (``rtl/dcoh_clkgen.sv``). Earlier text here and in the review's T3 counted 17 root gates; F10's netlist has 18. Their enables come from registers, so their enable logic is already observed at those registers' D pins.

``scan_mode``'s buffer tree then keeps the root gates, the clock multiplexers, the SRAM enables and the reset gates. Of its 61 nets, 44 lose loads, and 16 of those are left driving nothing. Their 16 buffers, and the 4 inverters that then drive only them, stay where they are, because the change is meant to be metal-only (no cell added, removed, resized or moved, fill included). ``scan_mode`` is static, so these 20 cells draw leakage alone.

What each mode does at a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Functional** (``scan_mode`` and ``scan_en`` low): a leaf gate's SE is 0, as it was on ``scan_mode``, so nothing changes. Equivalence in the functional mode is proved against the unchanged synthesized netlist, which ties the leaf gates' SE low.
- **Shift** (both high): SE is 1 at every gate, root and leaf, so every register shifts on every edge, as before. The shift constraints hold ``scan_en`` at 1 by case analysis, so the shift timing is unchanged.
- **Capture** (``scan_mode`` high, ``scan_en`` low from 4.0 to 5.0 ns after the last shift edge until 4.0 to 5.0 ns after the capture edge): the root gates stay open; a leaf gate passes the capture edge only if its functional enable, computed from the loaded state and the primary inputs, is 1. The registers behind a closed gate hold the bits that were loaded, and those behind an open gate load D. The gate's latch is transparent while ``scan_clk`` is low, and GCLK stays low through that phase whatever the latch holds, so only the value of ``scan_en`` and of the enable at the rising edge counts. ``scan_en`` may reach a gate after its clock has fallen (its tree takes about 0.6 ns at SS), which the setup and hold checks to the rising edge cover.

What capture timing gains
~~~~~~~~~~~~~~~~~~~~~~~~~

In capture ``scan_en`` stops being a constant 1 at the gates, so the gates' clock gating checks are timed in that mode on ``scan_clk``:

- ``scan_en`` to the 993 leaf gates' SE pins, from its input window of 4.0 to 5.0 ns (``constraints/dcoh_capture.sdc``), through the tree that already reaches their registers: setup to the capture edge at the gate's CLK pin, and hold after it. The gate's clock arrives ahead of its registers' (it sits above its leaf buffers), which makes setup a little tighter and hold a little easier than at the registers' SE pins, which capture already times. Setup has about 4 ns to spare.
- The 993 functional enables into the gates' ENA pins. These were timed in capture on F10 too, since the kit's ICG times ENA whatever SE holds, but they now decide what is captured. They are launched from registers on any of the four trees, all on ``scan_clk`` in capture, so they cross between the trees as the D paths do. Setup has a 10 ns cycle; hold rests on the trees' scan arrivals, which the ECO of the flow trims to the link tree's mean (``flow/scan_legs.tcl``), and on the gate's clock being earlier than its registers'.

Before any repair, the change's own report gives the worst setup and hold into the gates' SE and ENA pins at SS and FF in capture on the extracted wires. Misses, if any, are reported by class (the tree of launch and capture, and the pin kind) and repaired where they arise, with the flow's margins, uncertainties, the 5% derate, the tree targets and the capture port figures unchanged, and any cell that the repair needs is listed with the report that showed it. On E1 no path missed (``runs/release_1_3.rst``), so none was repaired.

What the procedure and the ATPG's model change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure's times do not change: ``scan_en`` already changes only in its capture window. What changes is the model: each leaf gate is an ICG whose test enable is ``scan_en``, 1 in shift and 0 in capture, so at the capture edge it passes the clock only where its enable is 1. The ATPG must simulate the enable logic, and the registers behind a closed gate capture their own loaded bit. The enable logic's stuck-at faults become observable through those registers (a load enable stuck at 1 loads D where it should hold), and are no longer classed as untestable. A leaf gate's SE stuck-at-1 shows in a capture where its enable is 0; stuck-at-0 shows in a shift where its enable is 0, as a chain that drops bits. The root gates, the SRAMs, the resets and the divider stay as "What the ATPG must model" above describes.

No ATPG is installed, so fault coverage is not measured. The change reports instead, by structure, how many cells lie in the leaf gates' enable cones and reach no register D pin or output, the cells that become observable.

How it is checked
~~~~~~~~~~~~~~~~~

- The chain list check (``scripts/scan_chains.py``) requires every leaf gate's SE on the ``scan_en`` tree and every root gate's on ``scan_mode``, and fails on a leaf gate left on ``scan_mode``. The scan enable proof (``scripts/check_scan_enable.py``) adds that in shift every gate's SE is high, through buffers and an even number of inverters from ``scan_en`` or ``scan_mode``.
- A capture simulation on the final netlist loads every chain with a random pattern, gives one capture pulse with ``scan_en`` low and unloads, and compares every bit with the synthesized netlist before scan insertion (leaf gates' SE tied low) with ``scan_mode`` high, the loaded state forced into its registers by name and one ``scan_clk`` pulse. Its bad input is the change's netlist with one leaf gate's enable stuck at 1.
- ``scripts/check_eco_netlist.py`` compares the change's netlist with F10's and fails unless the only connections that differ are the 993 leaf gates' SE pins, each moved from ``scan_mode``'s tree to a net that carries ``scan_en`` through buffers and an even number of inverters.
- Sign-off of the change has its own configuration, ``signoff/dcoh_eco.toml``, with a frozen check against F10's final database (ports, pins, pin order, outline, clock tree and base layers) and goals set from this plan: no cell added, removed, resized or moved, and at most 450 nets rerouted, the 406 ``scan_en`` nets that gain gates and the 44 ``scan_mode`` nets that lose them. The 450 nets are routed again whole, their pin vias on M1 included.
- The changed nets are routed again incrementally, at a pinned thread count of 8.

Timing of scan paths
--------------------

Functional mode (``constraints/dcoh_func.sdc``) times each scan end against the clock of the chain that it reaches: ``scan_in[N]`` and ``scan_out[N]`` keep the link interface's figures (0 ps minimum, 400 ps maximum), counted from the mean arrival of that chain's clock. The SDC finds the clock by following the port's net through buffers and inverters to the first or last flop of the chain. Before the stitch the ports reach no flop and are held to ``clk_link``. Release 1.0 held every scan end to ``clk_link``, so the ``pclk`` chain's ends crossed clocks: ``scan_in[6]`` met the 1 ns bound of the ``clk_link`` to ``pclk`` crossing through its hold buffers, and was the worst functional setup path at SS (+39.7 ps in the flow, +41.3 ps in sign-off run W2). No chain crosses from one tree to another, so no chain link crosses clocks in either mode.

Shift mode (``constraints/dcoh_shift.sdc``) leaves the D pins of the scan flops untimed by a false path. In shift ``scan_en`` and ``scan_mode`` are held high, so every clock gate passes ``scan_clk``, every flop loads SI on every edge and its D pin is not sampled. The functional and capture modes time every path into D. Release 1.0 timed those paths in shift against ``scan_clk``, and on its tree they made about 980 of the 5,808 hold misses before repair, most of them from agent and link input ports. The exception rests on four facts that ``scripts/check_scan_enable.py`` proves on the final netlist in ``make signoff``:

- the SE pin of every scan flop is driven from the port ``scan_en`` through buffers and an even number of inverters alone
- the SE pin of every leaf clock gate is driven the same way from ``scan_en``, and the SE pin of every root gate from ``scan_mode``
- for every scan flop master in the netlist, the next state in the kit's Liberty depends on SI alone while SE is high
- for every clock gate master in the netlist, the state table and the GCLK function in the kit's Liberty make GCLK follow CLK while SE is high, whatever ENA holds, from the first low phase of CLK on

The last fact needs SE high through one low phase before the first shift edge. ``scan_en`` rises 4.0 ns to 5.0 ns after the capture edge, while ``scan_clk`` is high, so each leaf gate's latch is open with SE high from 5.0 ns until the next edge at 10 ns.

The check fails on any other cell on an SE path, on an inverted SE, on a net with no driver or several, on a flop master whose next state still depends on D, and on a gate master whose GCLK does not follow CLK with SE high. It also fails on a leaf gate whose SE comes from ``scan_mode``. Shift would work with such a gate, but the gate would be open at every capture pulse, so its enable logic would never be observed.

The cases of ``tests/cases/run_cases.sh quick`` are listed below.

.. list-table::
   :header-rows: 1

   * - case
     - contents
     - outcome
   * - ``scan_enable_good.v``
     - two flops on ``scan_en`` through a buffer and two inverters, behind a leaf gate on ``scan_en`` and a root gate on ``scan_mode``
     - passes
   * - ``scan_enable_gated.v``
     - an SE through an AND gate
     - fails
   * - ``scan_enable_inverted.v``
     - an inverted SE
     - fails
   * - ``scan_enable_leaf_on_mode.v``
     - the good case with its leaf gate on ``scan_mode``
     - fails
   * - ``scan_enable_good.v`` read with ``scan_enable_gate_ignores_test.lib``
     - a gate cell whose latch takes ENA alone
     - fails

In the layout group, F10's final netlist (``build/dcoh/6_final.v``, or ``PRE_ECO`` with ``.v``) must fail, since its 993 leaf gates are on ``scan_mode``.

Capture mode (``constraints/dcoh_capture.sdc``) times the capture cycle of the test procedure above. ``scan_mode`` is held at 1, so ``scan_clk`` clocks all four trees, and every register's D pin is timed at setup and hold on that one clock: the paths between the trees, the synchronisers and held words of the ``pclk`` crossings (``u_regs.ack_q`` and ``u_reset.link_rst_q`` into their ``pclk`` synchronisers, ``resp_data_q`` and ``resp_err_q`` into the ``pclk`` read registers, and the held access words back), which the functional mode bounds by a maximum delay without a hold check, and the input ports into D. The primary inputs and ``scan_en`` take a minimum input delay of 4.0 ns and a maximum of 5.0 ns, and the primary outputs and ``div_sync`` a maximum output delay of 2.0 ns and a minimum of 0 ns, from the mean ``scan_clk`` arrival at the registers ("Each pattern", steps 2, 3 and 5); the scan ends keep the shift figures (step 1). ``scan_en`` is left free, so its buffer tree to the SE pins of the flops and of the leaf clock gates is timed from its window to the capture edge, and SI pins are timed as in shift. With the leaf gates' SE low, their ENA pins are timed too, from registers on any of the four trees. The resets stay asynchronous, with the bound of ``constraints/dcoh_common.sdc``, since the procedure holds them high. The mode has no false path and no multicycle path of its own.

In capture ``scan_clk`` carries data between the trees, so their scan arrivals must agree. The tree stage sizes a chain of delay cells on the scan input of the ``pclk``, ``clk_div2`` and ``clk_div4`` multiplexers on placement estimates, and the ECO measures each tree's mean scan arrival again on the extracted wires and trims each leg there by whole cells (``flow/scan_legs.tcl``). Two trees share only scan_clk's path up to the point where the legs part, and the 5% derate weighs on the rest, so the tree stage runs scan_clk from its pin on strong buffers to one BUFx16f at the centre of the link and divided multiplexers' scan inputs (``doc/physical.rst``); on trial C4 that cut the capture hold misses that no other mode has, at FF on the tree before repair, from 256 to 46 endpoints (``runs/release_1_2.rst``). ``make check-clocks`` holds ``scan_clk`` in shift and capture to the 80 ps skew of every clock, over all registers and macros of the four trees.

Flow
----

The layout flow sources two scripts in its own session, with the design loaded:

.. list-table::
   :header-rows: 1

   * - script
     - when
     - what it does
   * - ``flow/scan_swap.tcl``
     - after the floorplan
     - Replaces every DFFHQN cell by the SDFH cell of the same size and threshold, under the same name and with the same D, CLK and QN nets, and moves tied-off clock gate test enables onto ``scan_mode``. It stops on any other flop or latch, since that could not join a chain. The change of release 1.3 later moves the leaf gates on to ``scan_en``.
   * - ``flow/scan_stitch.tcl``
     - after a first global placement
     - Finds each scan flop's clock tree, shares the chains out, orders and links them, and connects SI, SE and the scan outputs. The flow then legalises and places again.
   * - ``flow/scan_restitch.tcl``
     - behind the clock tree, before timing repair
     - Follows each chain from its scan input, and links its flops again in the order of the clock tree, keeping its first and last flop. It fails if a chain loops, if a flop is on no chain or if an SI pin is fed from anything but a flop or a scan input through buffers and inverters.

The change of release 1.3, ``eco/scan_enable.tcl``, is a stage of its own on the final layout (``make eco-scan-enable``, then ``make eco-gds``), which ``make signoff`` runs after F10 is built. It moves each leaf gate's SE, routes only the changed nets again, holding every other net's wire as special wiring while the router runs, and writes ``build/dcoh/7_eco.*``. It stops if any cell was added, removed, resized or moved, or if the layout has a routing violation.

The scripts need nothing from the flow but the loaded design with its ports. A flop clocked from anything other than the four scan multiplexers (``u_link_mux``, ``u_div2_mux``, ``u_div4_mux`` and ``u_pclk_mux``) stops the stitch. The stitch prints each chain's tree, length and estimated link wire.

Note that the swap rebuilds each flop instead of calling swapMaster, because the database refuses a master with more pins. The flop keeps its name, so register names still match the RTL.

The swap ties the inferred gates' test enables to ``scan_mode``, and the change of release 1.3 to ``scan_en``, where synthesis had tied them low, so the equivalence checks must hold ``scan_mode`` at 0 as well as ``scan_en``. Both are 0 in functional use.

Checks
------

The project's own checks below cover scan and reset. ``make signoff`` runs them on the final layout, and each prints its progress as it runs.

Chain list
~~~~~~~~~~

``scripts/scan_chains.py`` reads the final DEF and the kit's LEF files, follows every chain from ``scan_in[N]`` through buffers, inverters and lockup latches to ``scan_out[N]``, and writes the chain list, one header line a chain followed by its flops in shift order::

    python3 scripts/scan_chains.py --def build/dcoh/FINAL.def --out build/dcoh/scan_chains.txt

The check also follows ``scan_en`` from its port through buffers and inverters to every SE pin it reaches, on scan flops and on clock gates alike, and traces the SE pin of each root gate back to ``scan_mode``. The root gates are the 18 clock gates whose instance names start with ``u_clkgen.``, and every other clock gate is a leaf gate. It fails if any of these holds:

- a chain does not reach its own scan output
- a flop is on no chain or on two
- a chain changes tree without a lockup latch
- the chains of a tree differ by more than one flop
- a chain ends on a flop that feeds one flop alone
- a scan flop's SE pin is not on the ``scan_en`` tree, or sees it through an odd number of inverters
- a leaf gate's SE pin is not on the ``scan_en`` tree with an even number of inverters (on ``scan_mode``, for example, as the leaf gates of layout F10 are)
- a root gate's SE pin does not take ``scan_mode`` through buffers and an even number of inverters
- a net of the ``scan_en`` tree drives more than 64 loads, where the loads include the gates' SE pins

The check prints how many flop and gate SE pins the ``scan_en`` tree reaches, its buffers, levels and widest net, the nets that drive gates with their largest gate count and load, and how many leaf gates are on ``scan_en`` and how many root gates are on ``scan_mode``.

In ``tests/cases/run_cases.sh quick``, ``tests/cases/scan_chains_gates.def`` (one chain behind a leaf gate on ``scan_en`` and a root gate on ``scan_mode``) passes, and ``tests/cases/scan_chains_leaf_on_mode.def`` (the same chain with its leaf gate on ``scan_mode``) fails. In the layout group, F10's final DEF must fail. The group takes it from ``build/dcoh/6_final.def``, and you can point ``PRE_ECO`` at another path without its extension.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/run_scan.py`` runs ``tests/scan/scan_tb.sv`` on the final netlist with the kit's cell models and the macro models of ``rtl/models``, from an unknown start::

    python3 tests/scan/run_scan.py --netlist build/dcoh/FINAL.v --chains build/dcoh/scan_chains.txt

The testbench holds shift mode, runs ``scan_clk`` at 100 MHz and shifts 64 bits more than the longest chain into all 16 chains at once. Each chain gets a walking one in its first 32 bits, at a position of its own, and random bits after it. At every falling edge each scan output is compared with the bit that entered its chain as many cycles earlier as the chain is long, inverted for a chain of odd length. An unknown bit counts as wrong. The run prints one line a chain and fails if any chain returns a wrong bit. The runs use copies of the kit's models in which each flop and latch takes 10 ps from clock to output, because the clock tree runs in zero delay and a flop behind more clock buffers would else capture its neighbour's new value. The reset simulation of a netlist uses the same copies.

You can see the check fail with the case ``tests/cases/scan_broken_link.txt``, which ties one flop's SI low in a copy of the netlist::

    python3 tests/scan/run_scan.py --netlist build/dcoh/FINAL.v --chains build/dcoh/scan_chains.txt --case tests/cases/scan_broken_link.txt

That chain, and only that chain, must fail.

Scan capture simulation
~~~~~~~~~~~~~~~~~~~~~~~

``tests/capture/run_capture.py`` runs one pattern of the test procedure on a final netlist and checks the captured state against the synthesized netlist, which has no scan cells::

    python3 tests/capture/run_capture.py --netlist build/dcoh/FINAL.v --chains build/dcoh/scan_chains.txt

``tests/capture/capture_tb.sv`` runs the final netlist with the kit's cell models and the macro models of ``rtl/models``, from an unknown start, with ``scan_mode`` high and the resets released. It loads every chain with a random pattern and then follows "Each pattern" above. ``scan_en`` falls and the primary inputs take random values 4.5 ns after the last shift edge, the primary outputs are strobed at 8.0 ns, one ``scan_clk`` edge captures, and ``scan_en`` rises 4.5 ns after that edge. The chains are then unloaded, with ``scan_out`` strobed 8.0 ns after the capture edge and after each shift edge. The primary inputs hold their values until the unload ends. The pattern comes from seed 1 unless you give ``--seed``.

The reference is ``build/dcoh/1_synth.v``, run by ``tests/capture/reference_tb.sv`` with its leaf gates' SE tied low as synthesis leaves them, ``scan_mode`` high and the same primary inputs. Its flops are copies of the kit's DFFHQN models that keep their state in a plain register, and the testbench sets that register in every flop by instance name to the loaded bit. It then gives one ``scan_clk`` pulse and reads every register. Register names are the same in both netlists, so the script maps each unloaded bit to its register by the chain order and by the inverters that it finds between the flops in the netlist. Every unloaded bit is compared, and so is the output strobe. A register that captures an unknown value in the reference is masked, which is the case for the registers loaded from the SRAMs' read data ("What the ATPG must model"). Any other unknown bit in the unload counts as a mismatch.

The run prints how many leaf gates are closed and open at the capture edge in each simulation, how many registers behind a closed gate held their loaded bit, and how many behind an open gate loaded D. It fails on any mismatch. A pass means that every register of the final netlist captured what the netlist before scan insertion captures from the same state and inputs, so scan insertion, the layout and any change on it left the capture cycle intact, including the leaf gates' enables. ``tools/sim_capture.sh`` holds both simulations to four threads, and each takes about 3 s.

Note that the check fails on layout F10 by design. F10 has every leaf gate's SE on ``scan_mode``, so every gate passes the capture edge and the registers behind a gate that the reference keeps closed load D. The check passes only once the leaf gates take ``scan_en`` (release 1.3).

You can see the check fail with the case ``tests/cases/capture_stuck_enable.txt``, which ties one leaf gate's ENA high in a copy of the netlist::

    python3 tests/capture/run_capture.py --netlist build/dcoh/FINAL.v --chains build/dcoh/scan_chains.txt --case tests/cases/capture_stuck_enable.txt

The script picks the gate from the reference run. Of the gates that are closed in the pattern, it takes the one with the most registers whose D differs from their loaded bit, unless the case file names a gate. Those registers, and only those, must mismatch. With ``--compare-plain`` the script also runs the netlist as given and compares the two unloads. On the change's netlist they differ, and the run passes if the netlist as given matches the reference. On F10's netlist they are the same, because the stuck enable only opens a gate that scan mode has already opened, so the run fails.

With seed 1 the runs give the following results.

.. list-table::
   :header-rows: 1

   * - netlist
     - run
     - result
   * - synthesized (``1_synth.v``)
     - reference
     - 946 leaf gates closed and 47 open, 11,298 registers behind closed gates held their bit, 620 behind open gates loaded D (310 of them a new value), 512 registers unknown
   * - change of release 1.3 (``7_eco.v``)
     - as given
     - pass: 25,295 bits compared, 512 masked, 0 mismatched, with 946 leaf gates closed and 47 open, as in the reference
   * - change of release 1.3
     - ``capture_stuck_enable.txt`` (``clockgate$_520``)
     - fails with 12 mismatches, all behind that gate, as it must
   * - layout F10 (``6_final.v``)
     - as given
     - fails with 5,581 mismatches, all behind leaf gates that the reference keeps closed, with all 993 leaf gates open
   * - layout F10
     - ``capture_stuck_enable.txt`` with ``--compare-plain``
     - the same unload with and without the stuck enable

Cells that the leaf gates' enables alone observe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/enable_cones.py`` counts these cells on a flat netlist::

    python3 scripts/enable_cones.py --netlist build/dcoh/FINAL.v --json build/dcoh/checks/enable_cones.json

It walks the enable of each leaf gate back through combinational cells to flop outputs, macro outputs and input ports. A cell of those cones is counted when its output reaches no flop D or SI pin, no macro input, no root gate's ENA and no output port, other than through a leaf gate's ENA. On F10 every gate is open in capture, so these cells are not observed. With the leaf gates on ``scan_en`` they are observed through the registers behind the gates. The count is structural and gives no fault coverage, which needs an ATPG. A cell with two outputs (FA, for example) counts once.

.. list-table::
   :header-rows: 1

   * - figure
     - F10 (``6_final.v``)
     - after the change (``7_eco.v``)
   * - leaf gates
     - 993
     - 993
   * - cells in the leaf gates' enable cones
     - 1,565
     - 1,565
   * - cells observed only through leaf gates' enables
     - 972
     - 972
   * - of which buffers and inverters
     - 171
     - 171
   * - leaf gates with at least one such cell in the enable cone
     - 890
     - 890
   * - leaf gates whose whole enable cone is of that kind
     - 11
     - 11
   * - flops at which the cones start
     - 615
     - 615

The cones start at no macro output and no input port. None of the 972 cells also reaches a clock or test pin. Most enable cones share cells with the D logic of registers, so only 11 gates have no cell of their cone observed elsewhere.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset4/run_reset4.py`` runs ``tests/reset4/reset4_tb.sv`` in the simulator's four states, on the RTL of ``rtl/files.f`` or, with ``--netlist``, on a gate netlist::

    python3 tests/reset4/run_reset4.py
    python3 tests/reset4/run_reset4.py --netlist build/dcoh/FINAL.v

Every register starts unknown. All clocks run from the start, every valid input is low and every ready input is high. The testbench waits eight link cycles with the resets released, then holds ``rst_link_n`` low for its minimum of 16 link cycles and ``presetn`` low for its minimum of 4 pclk cycles, starting together. The divider is cleared at the start of the link reset, so the divided clocks are known from then on. A second run also holds every agent reset low at its minimum (8 link cycles for agents 0 and 1, 16 for agents 2 and 3). After a further 64 link cycles the testbench samples every control output for 400 link cycles: each valid, each ready, each credit return bit, ``div_sync``, ``apb_ready`` and ``apb_slverr``. It prints every output that was unknown, with the time it was first seen, and fails if there was one. ``scan_out`` is left out, because it shows the chain contents.

The case ``tests/cases/reset4_no_link_reset.txt`` leaves the resets out, so the check must fail::

    python3 tests/reset4/run_reset4.py --case tests/cases/reset4_no_link_reset.txt

Results
-------

The checks below were run on layout E1, the change of release 1.3 on F10 (``build/dcoh/7_eco.def`` and ``7_eco.v``), and on F10's final files for the cases that must fail.

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
   * - chain list
     - E1
     - pass: 16 chains, 25,807 flops, 993 leaf gates on 406 nets of the ``scan_en`` tree (at most 8 gates and 40 loads on those nets), widest net 64 loads, 18 root gates on ``scan_mode``
   * - chain list
     - F10
     - fails with 993 leaf gates on ``scan_mode``, as it must
   * - scan enable proof
     - E1
     - pass: 25,807 flops on ``scan_en``, 993 leaf gates on ``scan_en``, 18 root gates on ``scan_mode``, ICGx4_ASAP7_75t_SL passes CLK with SE high
   * - scan enable proof
     - F10
     - fails with 993 leaf gates on ``scan_mode``, as it must
   * - scan capture
     - E1
     - pass: 25,295 bits compared, 512 masked, 0 mismatched (seed 1)

The first results, below, came from the first full netlist, placed but without clock tree or routing, with the netlist written from the detailed placement's DEF.

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
   * - chain list
     - detailed placement
     - pass: 16 chains, 24,542 flops, 433 clock gates on ``scan_mode``, ``scan_en`` tree of 1,492 buffers and inverters, at most 56 loads a net
   * - scan shift
     - detailed placement
     - pass: 16 of 16 chains, 65 to 1,709 bits returned a chain
   * - scan shift, ``scan_broken_link.txt``
     - detailed placement
     - fails on chain 5 alone, as it must
   * - four-state reset
     - RTL, synthesized netlist, detailed placement
     - pass: 45 of 45 control outputs known in both runs
   * - four-state reset, ``reset4_no_link_reset.txt``
     - RTL
     - fails with 43 of 45 outputs unknown, as it must
