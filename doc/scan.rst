Scan
====

Every functional flip-flop of the block, the divider and the reset synchronisers included, sits on one of 16 scan chains between ``scan_in[N]`` and ``scan_out[N]``. In shift mode you hold ``scan_mode`` and ``scan_en`` high and toggle ``scan_clk``. The scan multiplexers in ``u_clkgen`` then clock all four trees (``clk_link``, ``clk_div2``, ``clk_div4`` and ``pclk``) from ``scan_clk``, every clock gate passes the clock because its test enable is ``scan_mode``, the resets are held released and the memories are disabled. The macros hold no scan state.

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

The root gates in ``u_clkgen`` take ``scan_mode`` on their test enable in the RTL. The leaf gates that synthesis infers from register enables come with SE tied low, so the swap moves each of them onto ``scan_mode``. Without that, the registers behind a closed leaf gate would hold still during shift, and the shift simulation fails on their chains.

Test procedure
--------------

The block is tested for stuck-at faults by full scan, one pattern at a time: load the chains, apply one capture pulse, unload the chains while the next pattern loads. ``scan_clk`` runs at 100 MHz (a 10 ns cycle) in shift and in capture, high for the first 5.0 ns of each cycle and low for the second. There is no at-speed capture: the block has no mode that launches and captures on its functional clocks, or on two ``scan_clk`` pulses at link speed, so transition and small-delay faults are not tested through scan.

Every flop of the block takes the rising edge of ``scan_clk`` in test, and the clock gates' latches are open while it is low. The times below count from that edge as it reaches the registers: the rising edge at the ``scan_clk`` pin plus the block's mean ``scan_clk`` insertion delay at the corner, which ``doc/integration.rst`` gives for each mode and corner (on layout F10 of release 1.2, 373.3 ps at SS in capture, from the hand-off's clock latency table). This is the reference that the constraints use for every port budget. A tester that places its edges against the pin adds the insertion delay: an input that may change 4.0 ns after the edge may change 4.0 ns plus the insertion delay after the pin's edge.

Set-up, once for the whole test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold ``rst_link_n``, ``rst_agt0_n`` to ``rst_agt3_n`` and ``presetn`` high (released) for the whole test. The reset synchronisers' first stages sample them in capture; held still, they give a known 1 and no timing path.
2. Stop ``clk_link`` and ``pclk`` low, with ``scan_clk`` low, and raise ``scan_mode``. The clock multiplexers are AND-OR cells, so ``scan_mode`` may change only while all three clocks at their inputs are low. Once it is high, ``clk_link`` and ``pclk`` reach nothing and may run or stop.
3. Wait at least 100 ns (ten ``scan_clk`` cycles) before the first ``scan_clk`` edge. ``scan_mode`` is constant in every timing mode, so no mode times its tree to the four clock multiplexers, the clock gates' test enables, the SRAM chip-enable gates and the reset gates; the wait stands in for that timing.

With ``scan_mode`` high the four clock multiplexers in ``u_clkgen`` give ``scan_clk`` to all four trees, every clock gate passes the clock through its test enable, the reset synchronisers' outputs are gated off, and the chip enables of all 13 SRAMs are low.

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

Stop ``scan_clk`` low, stop ``clk_link`` and ``pclk`` low, and lower ``scan_mode``. The flops then hold chain data, the reset synchronisers' outputs included, and the divider is cleared only at the start of a link reset. So start the clocks and apply the resets as at power-up: ``rst_link_n`` low for at least 16 link cycles, ``presetn`` low for at least 4 ``pclk`` cycles, and each agent reset low for at least its minimum (8 link cycles for agents 0 and 1, 16 for agents 2 and 3).

What the ATPG must model
~~~~~~~~~~~~~~~~~~~~~~~~

- **SRAMs.** All 13 macros are disabled in test (``ce & ~scan_mode`` in each wrapper of ``rtl/dcoh_sram_*.sv``): they neither read nor write, and their read data holds the last word read in functional use, unknown after power-up. Treat every macro's read data as unknown, so a flop whose D depends on it captures X and must be masked in the unload. Faults on the macros' address, write data and enable nets are not observed.
- **Clock gates.** Every gate, root and leaf, is open in test: the layout puts each gate's test enable on ``scan_mode`` (``flow/scan_swap.tcl``). The 17 root gates of ``u_clkgen`` take their enables from registers, whose D logic is tested at those registers. Most leaf gates, which synthesis infers from register enables, take theirs from logic that reaches only gate enable pins (903 of the 1,011 gates in layout F9's final netlist), so a stuck-at fault there (such as a queue register's load enable stuck at 1) is not observed: the ATPG must class those faults as untestable in this procedure.
- **Resets.** The synchronisers' outputs are gated off by ``~scan_mode`` in ``rtl/dcoh_reset.sv``, so no register is reset in test. On the gated reset nets (``link_rst``, ``link_rst_early``, ``div_clear``, ``agt_rst_*``, ``preset`` and ``preset_link``) the stuck-at fault at the inactive value cannot be seen, while a stuck-at fault at the active value forces a reset and is detected. The reset pins are held at 1, so their own stuck-at-1 faults are untestable. The synchroniser flops are on the chains and capture the held reset pins (1).
- **Divider.** The divider's count and enable flops are on the link tree's chains and capture like any other flop. ``clk_div2`` and ``clk_div4`` are bypassed by their multiplexers, so the divider gates, the generated clocks and the functional legs of the four clock multiplexers are not tested by scan.
- **Test controls.** ``scan_mode`` is a constant 1. ``scan_en`` is 1 in shift and 0 in capture, so the SE pins' stuck-at-1 faults show as a wrong capture and stuck-at-0 faults as a broken chain.
- **Crossings.** In test the APB handshake's synchronisers and the held words that they qualify run on ``scan_clk`` like every other flop, so their paths are ordinary single-clock paths. The synchroniser of the link reset state (``u_regs.u_link_rst_sync``) samples ``link_rst``, which ``scan_mode`` holds at 0, so it captures a constant.

How the constraints follow it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift mode (``constraints/dcoh_shift.sdc``) covers step 1: ``scan_en`` is held at 1, and only scan data paths are timed. The capture mode (``constraints/dcoh_capture.sdc``) covers steps 2 to 5: ``scan_mode`` is held at 1, ``scan_clk`` clocks every tree, every D pin is timed at setup and hold, and ``scan_en`` is left free and timed from the window of step 2, so that its buffer tree to every SE pin must settle between its change and the capture edge and hold after it. Leaving ``scan_en`` free also times the SI pins in capture, which the shift mode already times on the same clock, so nothing is lost. The resets stay asynchronous in capture, as in every mode, because step 1 of the set-up holds them still.

Leaf clock gates on ``scan_en``: the plan of release 1.3
--------------------------------------------------------

This is the plan of an engineering change on the final layout of release 1.2 (layout F10), written before its script. It closes finding T3 of ``doc/design_review.rst``: with every gate's test enable on ``scan_mode`` every gate is open at the capture pulse, so the logic that makes the leaf gates' enables is never observed. The RTL, the flow that builds F10 and F10's configuration stay as they are; the change is a stage of its own on F10's final database (``eco/``).

Which gates move
~~~~~~~~~~~~~~~~

F10's final netlist has 1,011 clock gates, all ICGx4 cells.

- **Leaf gates, 993 of them, move.** These are the gates that synthesis infers from register enables (every ICG outside ``u_clkgen``). Synthesis ties their SE low, and the scan swap (``flow/scan_swap.tcl``) put them on ``scan_mode``. Each one's SE moves to the ``scan_en`` net that drives the SE pins of the most of its own registers, found by following its GCLK down through the clock tree's buffers and inverters to the scan flops; where two nets drive equally many, the one with an SE pin nearest the gate. On F10 that puts the 993 gates on 406 nets of the ``scan_en`` tree, 1 to 8 gates a net, and the busiest net then drives 40 loads, against the chain list check's 64. The gate and its registers then take their scan enable from one net, so they cannot differ through the tree's buffers.
- **Root gates, 18 of them, stay on ``scan_mode``.** These are the 16 branch gates of ``u_clkgen`` (``u_gate_*``) and the two divider gates (``u_div2_gate``, ``u_div4_gate``), whose test enable is ``scan_mode`` in the frozen RTL (``rtl/dcoh_clkgen.sv``). Earlier text here and in the review's T3 counted 17 root gates; F10's netlist has 18. Their enables come from registers, so their enable logic is already observed at those registers' D pins.

``scan_mode``'s buffer tree then keeps the root gates, the clock multiplexers, the SRAM enables and the reset gates. Of its 61 nets, 44 lose loads, and 16 of those are left driving nothing: their 16 buffers stay where they are, unloaded, because the change is meant to be metal-only (no cell added, removed, resized or moved, fill included). ``scan_mode`` is static, so they draw leakage alone.

What each mode does at a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Functional** (``scan_mode`` and ``scan_en`` low): a leaf gate's SE is 0, as it was on ``scan_mode``, so nothing changes. Equivalence in the functional mode is proved against the unchanged synthesized netlist, which ties the leaf gates' SE low.
- **Shift** (both high): SE is 1 at every gate, root and leaf, so every register shifts on every edge, as before. The shift constraints hold ``scan_en`` at 1 by case analysis, so the shift timing is unchanged.
- **Capture** (``scan_mode`` high, ``scan_en`` low from 4.0 to 5.0 ns after the last shift edge until 4.0 to 5.0 ns after the capture edge): the root gates stay open; a leaf gate passes the capture edge only if its functional enable, computed from the loaded state and the primary inputs, is 1. The registers behind a closed gate hold the bits that were loaded, and those behind an open gate load D. The gate's latch is transparent while ``scan_clk`` is low, from 5.0 ns after an edge, so ``scan_en`` changes while the latch is closed (``scan_clk`` high, "Each pattern", steps 2 and 5) and only its value at the capture edge counts.

What capture timing gains
~~~~~~~~~~~~~~~~~~~~~~~~~

In capture ``scan_en`` stops being a constant 1 at the gates, so two kinds of clock gating check appear in that mode on ``scan_clk``:

- ``scan_en`` to the 993 leaf gates' SE pins, from its input window of 4.0 to 5.0 ns (``constraints/dcoh_capture.sdc``), through the tree that already reaches their registers: setup to the capture edge at the gate's CLK pin, and hold after it. The gate's clock arrives ahead of its registers' (it sits above its leaf buffers), which makes setup a little tighter and hold a little easier than at the registers' SE pins, which capture already times. Setup has about 4 ns to spare.
- The 993 functional enables into the gates' ENA pins, which were idle in capture while SE was held at 1. They are launched from registers on any of the four trees, all on ``scan_clk`` in capture, so they cross between the trees as the D paths do. In the functional mode the same pins are timed on the functional clocks and met on F10. Setup in capture has a 10 ns cycle; hold rests on the trees' scan arrivals, which the ECO of the flow trims to the link tree's mean (``flow/scan_legs.tcl``), and on the gate's clock being earlier than its registers'.

Before any repair, the change's own report gives the new paths' worst setup and hold at SS and FF in capture on the extracted wires, by class: the tree of launch and capture, and the pin kind (SE or ENA). Misses, if any, are repaired where they arise, with the flow's margins, uncertainties, the 5% derate, the tree targets and the capture port figures unchanged, and any cell that the repair needs is listed with the report that showed it.

What the procedure and the ATPG's model change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure's times do not change: ``scan_en`` already changes only in its capture window. What changes is the model: each leaf gate is an ICG whose test enable is ``scan_en``, 1 in shift and 0 in capture, so at the capture edge it passes the clock only where its enable is 1. The ATPG must simulate the enable logic, and the registers behind a closed gate capture their own loaded bit. The enable logic's stuck-at faults become observable through those registers (a load enable stuck at 1 loads D where it should hold), and are no longer classed as untestable. A leaf gate's SE stuck-at-1 shows in a capture where its enable is 0; stuck-at-0 shows in a shift where its enable is 0, as a chain that drops bits. The root gates, the SRAMs, the resets and the divider stay as "What the ATPG must model" above describes.

No ATPG is installed, so fault coverage is not measured. The change reports instead, by structure, how many cells lie in the leaf gates' enable cones and reach no register D pin or output, the cells that become observable.

How it is checked
~~~~~~~~~~~~~~~~~

- The chain list check (``scripts/scan_chains.py``) requires every leaf gate's SE on the ``scan_en`` tree and every root gate's on ``scan_mode``, and fails on a leaf gate left on ``scan_mode``. The scan enable proof (``scripts/check_scan_enable.py``) adds that in shift every gate's SE is high, through buffers and an even number of inverters from ``scan_en`` or ``scan_mode``.
- A capture simulation on the final netlist loads every chain with a random pattern, gives one capture pulse with ``scan_en`` low and unloads, and compares every bit with the synthesized netlist before scan insertion (leaf gates' SE tied low) with ``scan_mode`` high, the loaded state forced into its registers by name and one ``scan_clk`` pulse. Its bad input is the change's netlist with one leaf gate's enable stuck at 1.
- Sign-off of the change has its own configuration, ``signoff/dcoh_eco.toml``, with a frozen check against F10's final database (ports, pins, pin order, outline, clock tree and base layers) and goals set from this plan: no cell added, removed, resized or moved, and at most 450 nets rerouted, the 406 ``scan_en`` nets that gain gates and the 44 ``scan_mode`` nets that lose them.
- The changed nets are routed again incrementally, at a pinned thread count of 8.

Timing of scan paths
--------------------

Functional mode (``constraints/dcoh_func.sdc``) times each scan end against the clock of the chain that it reaches: ``scan_in[N]`` and ``scan_out[N]`` keep the link interface's figures (0 ps minimum, 400 ps maximum), counted from the mean arrival of that chain's clock. The SDC finds the clock by following the port's net through buffers and inverters to the first or last flop of the chain. Before the stitch the ports reach no flop and are held to ``clk_link``. Release 1.0 held every scan end to ``clk_link``, so the ``pclk`` chain's ends crossed clocks: ``scan_in[6]`` met the 1 ns bound of the ``clk_link`` to ``pclk`` crossing through its hold buffers, and was the worst functional setup path at SS (+39.7 ps in the flow, +41.3 ps in sign-off run W2). No chain crosses from one tree to another, so no chain link crosses clocks in either mode.

Shift mode (``constraints/dcoh_shift.sdc``) leaves the D pins of the scan flops untimed by a false path. In shift ``scan_en`` is held high, so every flop loads SI and its D pin is not sampled; the functional and capture modes time every path into D. Release 1.0 timed those paths in shift against ``scan_clk``, and on its tree they made about 980 of the 5,808 hold misses before repair, most of them from agent and link input ports. The exception stands on two facts that ``scripts/check_scan_enable.py`` proves on the final netlist in ``make signoff``:

- the SE pin of every scan flop is driven from the port ``scan_en`` through buffers and an even number of inverters alone;
- for every scan flop master in the netlist, the next state in the kit's Liberty depends on SI alone while SE is high.

The check fails on any other cell on an SE path, on an inverted SE, on a net with no driver or several, and on a master whose next state still depends on D. Its cases ``tests/cases/scan_enable_gated.v`` (an SE through an AND gate) and ``tests/cases/scan_enable_inverted.v`` (an inverted SE) fail, and ``tests/cases/scan_enable_good.v`` passes, in ``tests/cases/run_cases.sh quick``.

Capture mode (``constraints/dcoh_capture.sdc``) times the capture cycle of the test procedure above. ``scan_mode`` is held at 1, so ``scan_clk`` clocks all four trees, and every register's D pin is timed at setup and hold on that one clock: the paths between the trees, the synchronisers and held words of the ``pclk`` crossings (``u_regs.ack_q`` and ``u_reset.link_rst_q`` into their ``pclk`` synchronisers, ``resp_data_q`` and ``resp_err_q`` into the ``pclk`` read registers, and the held access words back), which the functional mode bounds by a maximum delay without a hold check, and the input ports into D. The primary inputs and ``scan_en`` take a minimum input delay of 4.0 ns and a maximum of 5.0 ns, and the primary outputs and ``div_sync`` a maximum output delay of 2.0 ns and a minimum of 0 ns, from the mean ``scan_clk`` arrival at the registers ("Each pattern", steps 2, 3 and 5); the scan ends keep the shift figures (step 1). ``scan_en`` is left free, so its buffer tree to the SE pins is timed from its window to the capture edge, and SI pins are timed as in shift. The resets stay asynchronous, with the bound of ``constraints/dcoh_common.sdc``, since the procedure holds them high. The mode has no false path and no multicycle path of its own.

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
     - Replaces every DFFHQN cell by the SDFH cell of the same size and threshold, under the same name and with the same D, CLK and QN nets, and moves tied-off clock gate test enables onto ``scan_mode``. It stops on any other flop or latch, since that could not join a chain.
   * - ``flow/scan_stitch.tcl``
     - after a first global placement
     - Finds each scan flop's clock tree, shares the chains out, orders and links them, and connects SI, SE and the scan outputs. The flow then legalises and places again.
   * - ``flow/scan_restitch.tcl``
     - behind the clock tree, before timing repair
     - Follows each chain from its scan input, and links its flops again in the order of the clock tree, keeping its first and last flop. It fails if a chain loops, if a flop is on no chain or if an SI pin is fed from anything but a flop or a scan input through buffers and inverters.

The scripts need nothing from the flow but the loaded design with its ports. A flop clocked from anything other than the four scan multiplexers (``u_link_mux``, ``u_div2_mux``, ``u_div4_mux`` and ``u_pclk_mux``) stops the stitch. The stitch prints each chain's tree, length and estimated link wire.

Note that the swap rebuilds each flop instead of calling swapMaster, because the database refuses a master with more pins. The flop keeps its name, so register names still match the RTL.

The swap ties the inferred gates' test enables to ``scan_mode``, where synthesis had tied them low, so the equivalence checks must hold ``scan_mode`` at 0 as well as ``scan_en``. Both are 0 in functional use.

Checks
------

Two checks of the project's own cover scan and reset. ``make signoff`` runs both on the final layout, and both print their progress as they run.

Chain list
~~~~~~~~~~

``scripts/scan_chains.py`` reads the final DEF and the kit's LEF files, follows every chain from ``scan_in[N]`` through buffers, inverters and lockup latches to ``scan_out[N]``, and writes the chain list, one header line a chain followed by its flops in shift order::

    python3 scripts/scan_chains.py --def build/dcoh/FINAL.def --out build/dcoh/scan_chains.txt

It fails if a chain does not reach its own scan output, if a flop is on no chain or on two, if a chain changes tree without a lockup latch, if the chains of a tree differ by more than one flop, if a chain ends on a flop that feeds one flop alone, if an SE pin is not reached by ``scan_en``, or if a clock gate does not take ``scan_mode``.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/run_scan.py`` runs ``tests/scan/scan_tb.sv`` on the final netlist with the kit's cell models and the macro models of ``rtl/models``, from an unknown start::

    python3 tests/scan/run_scan.py --netlist build/dcoh/FINAL.v --chains build/dcoh/scan_chains.txt

The testbench holds shift mode, runs ``scan_clk`` at 100 MHz and shifts 64 bits more than the longest chain into all 16 chains at once. Each chain gets a walking one in its first 32 bits, at a position of its own, and random bits after it. At every falling edge each scan output is compared with the bit that entered its chain as many cycles earlier as the chain is long, inverted for a chain of odd length. An unknown bit counts as wrong. The run prints one line a chain and fails if any chain returns a wrong bit. The runs use copies of the kit's models in which each flop and latch takes 10 ps from clock to output, because the clock tree runs in zero delay and a flop behind more clock buffers would else capture its neighbour's new value. The reset simulation of a netlist uses the same copies.

You can see the check fail with the case ``tests/cases/scan_broken_link.txt``, which ties one flop's SI low in a copy of the netlist::

    python3 tests/scan/run_scan.py --netlist build/dcoh/FINAL.v --chains build/dcoh/scan_chains.txt --case tests/cases/scan_broken_link.txt

That chain, and only that chain, must fail.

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

Both checks were run on the first full netlist, placed but without clock tree or routing, with the netlist written from the detailed placement's DEF. The routed netlist has not been checked yet.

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
