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

Timing of scan paths
--------------------

Functional mode (``constraints/dcoh_func.sdc``) times each scan end against the clock of the chain that it reaches: ``scan_in[N]`` and ``scan_out[N]`` keep the link interface's figures (0 ps minimum, 400 ps maximum), counted from the mean arrival of that chain's clock. The SDC finds the clock by following the port's net through buffers and inverters to the first or last flop of the chain. Before the stitch the ports reach no flop and are held to ``clk_link``. Release 1.0 held every scan end to ``clk_link``, so the ``pclk`` chain's ends crossed clocks: ``scan_in[6]`` met the 1 ns bound of the ``clk_link`` to ``pclk`` crossing through its hold buffers, and was the worst functional setup path at SS (+39.7 ps in the flow, +41.3 ps in sign-off run W2). No chain crosses from one tree to another, so no chain link crosses clocks in either mode.

Shift mode (``constraints/dcoh_shift.sdc``) leaves the D pins of the scan flops untimed by a false path. In shift ``scan_en`` is held high, so every flop loads SI and its D pin is not sampled; functional mode times every path into D. Release 1.0 timed those paths in shift against ``scan_clk``, and on its tree they made about 980 of the 5,808 hold misses before repair, most of them from agent and link input ports. The exception stands on two facts that ``scripts/check_scan_enable.py`` proves on the final netlist in ``make signoff``:

- the SE pin of every scan flop is driven from the port ``scan_en`` through buffers and an even number of inverters alone;
- for every scan flop master in the netlist, the next state in the kit's Liberty depends on SI alone while SE is high.

The check fails on any other cell on an SE path, on an inverted SE, on a net with no driver or several, and on a master whose next state still depends on D. Its cases ``tests/cases/scan_enable_gated.v`` (an SE through an AND gate) and ``tests/cases/scan_enable_inverted.v`` (an inverted SE) fail, and ``tests/cases/scan_enable_good.v`` passes, in ``tests/cases/run_cases.sh quick``.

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
