Clock tree: hold on the test controls
=====================================

The first tree (SLVT buffers from BUFx6f to BUFx16f, ``-max_skew 50``) left hold misses of about 200 ps on every clock before repair, and hold repair then added 9,368 buffers (2.3% of the cell area).

.. code-block:: text

   flow: 4_1_tree SS clk_link  setup     16.4 hold   -219.4
   flow: 4_1_tree SS clk_div4  setup    207.4 hold   -233.8
       0 |       0 |       0 |   +0.0% | -535.121 | -271530.482 | clone_1_u_clkgen_u_div4_mux_u_cell/A2

The worst endpoints were the select pins of the clock multiplexers and the test enables of the clock gates. The functional constraints leave ``scan_mode`` and ``scan_en`` free, with an input delay of 0 on clk_link, so the timer checks them against the clock edge at each gate and multiplexer. Both are static in use, and sign-off holds them by case analysis in every mode, so none of these checks exists at sign-off. The builder had also copied the divided clocks' multiplexers and several root gates to share their load.

Fix: the layout stages read the constraints through ``read_layout_constraints`` (``flow/corners.tcl``), which adds a hold false path from the two test ports. Setup from them stays timed, so their buffer trees still fit in a link cycle. The tree is built with ``-no_gate_clones``, so each root gate stays one cell beside its enable register.

.. list-table::
   :header-rows: 1

   * - run
     - SS hold before repair (clk_link, clk_div4)
     - hold buffers added
   * - first tree
     - -219.4, -233.8 ps
     - 9,368
   * - test controls without hold checks
     - -53.8, -94.1 ps
     - 8,286

The remaining misses are shift paths between neighbouring scan flops on different leaves, and the SRAM inputs (see ``cts_macro_clocks.rst``).
