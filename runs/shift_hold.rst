Scan shift: hold between clock domains
======================================

The first complete layout met setup and hold in the functional mode at both corners, on the flow's figures and on sign-off's. Sign-off failed hold in scan shift, which the flow had not timed:

.. code-block:: text

   fail hold/shift/SS: -0.23393 ns, u_regs.req_q$_DFFE_PP_/QN to u_regs.u_req_sync.meta_q$_DFF_P_/D; 72 of 49911 endpoints miss
   fail hold/shift/FF: -0.15412 ns (same path); 586 of 49911 endpoints miss
   fail output_hold/shift/SS: -0.14878 ns, u_regs.apb_rdata_q[12]$_SDFF_PP0_/QN to apb_rdata[12]; 34 of 1823 endpoints miss

In shift every register runs on scan_clk, which reaches each tree through its own multiplexer. The pclk tree (79 registers) then delivers the edge about 200 ps before the link tree, and the divided trees skip the divider and arrive 50 to 120 ps early. Paths that cross domains in use, from the APB registers to their link-side synchronizers and from the agent ports into the D2H queues, become same-clock paths with that much skew. At FF the misses were 147 paths from port 0 into the line buffer, 128 from port 1 and 122 from port 0 into their D2H queues, 113 from port 2 and 37 inside the registers block.

Fix: the layout stages time both modes at both corners (``flow/corners.tcl`` defines four scenes, and reads the shift constraints once the tree stands), so every repair sees shift hold beside functional setup. Each port that met logic directly also got a buffer of its own, which sign-off's electrical check asked for on 541 ports.

.. list-table::
   :header-rows: 1

   * - run
     - shift hold SS (flow, sign-off)
     - shift hold FF (flow, sign-off)
     - functional setup SS
     - hold buffers at the tree
   * - functional mode only
     - -232.8, -234 ps
     - -149.9, -154 ps
     - +72.2 ps
     - 6,696
   * - both modes
     - +25.0 ps, see ``runs.rst``
     - +13.4 ps, see ``runs.rst``
     - +80.3 ps
     - 10,589

The flow's figures for the first layout were taken afterwards in a session with both modes, and matched sign-off's to 5 ps.
