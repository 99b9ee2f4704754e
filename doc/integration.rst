Integration notes
=================

These notes are for the chip top that instantiates Pukeko-DCOH, once per CXL port. The hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF and SDC) are built by ``make handoff`` into ``build/handoff/``.

Placement and pins
------------------

The link layer abuts the west edge, where every ``lnk_*`` pin, ``clk_link`` and ``rst_link_n`` are placed. Agent 0 and agent 1 pins are on the north edge (agent 0 on the west half), agents 2 and 3 on the south edge (agent 2 on the west half), and APB, scan, ``pclk``, ``scan_clk`` and ``presetn`` on the east edge. Signal pins are on M4 to M7 as the edge requires. The supply pins are the M7 straps of ``VDD`` and ``VSS``. The block uses M1 to M7, so the top may route over it on M8 and M9.

Clocks
------

You drive ``clk_link`` from the link layer's clock and ``pclk`` from the APB clock. The divided clocks are made inside the block and are not brought out. Clock your agents so that their rising edges coincide with the divided clocks' rising edges: the clk_link edge that ends a cycle in which ``div_sync`` is high is a rising edge of both the 500 MHz and the 250 MHz clocks. Because the link reset is synchronised, the divider's phase can differ from one link reset to the next, so align the agents' clocks after every ``rst_link_n``.

Balance the top's clock tree against the block's insertion delays, which are measured on the final layout by ``make signoff`` and recorded in the README. The targets are at most 350 ps on clk_link and at most 420 ps on the divided clocks at the slow corner, pin to register.

The final layout (run F5) gives these insertion delays, from the clock pin to every register of each clock, measured by ``scripts/check_clocks.tcl`` with extracted parasitics. ``make handoff`` writes the full latency reports for each mode and corner into ``build/handoff/clock_latency.txt``.

.. list-table::
   :header-rows: 1

   * - clock
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - clk_link
     - 311.6 to 348.2
     - 204.9 to 244.0
   * - clk_div2 (from clk_link)
     - 346.1 to 374.0
     - 219.2 to 241.3
   * - clk_div4 (from clk_link)
     - 348.5 to 371.1
     - 223.4 to 244.2
   * - pclk
     - 130.6 to 136.4
     - 82.9 to 87.0

Ports on the divided clocks are timed against those clocks at the boundary. The port budgets are 400 ps outside the block on the link, 1.0 ns on agents 0 and 1, 2.0 ns on agents 2 and 3 and 4.5 ns on APB, so the top's wires and the agents' own logic must fit in the rest.

Resets
------

Each reset pin is synchronised inside the block, so it may be driven asynchronously. Hold each one low for at least its minimum length (see :doc:`interface`). At power-up, assert ``rst_link_n`` and ``presetn`` together so that the configuration takes its reset values. An agent reset alone is safe at any time and leaves the link layer's credits consistent.

Credits
-------

The link layer starts its credit counters at zero with ``rst_link_n`` and counts the pulses on ``lnk_h2d_*_crd_rtn``. It sends a message for an agent only against one of that agent's credits on the channel. The counts returned after a link reset are those programmed in ``CREDIT_N`` before the reset.

Scan
----

Tie ``scan_mode`` and ``scan_en`` low in functional use. In test, ``scan_mode`` high selects ``scan_clk`` for every flip-flop of the block, and ``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out`` (see :doc:`scan`).
