Clock tree: stronger buffers near the root and at the SRAMs
===========================================================

On F4, with sign-off's parasitics, the latest clk_link sinks were two SRAMs of the line buffer, and the latest registers stood at 350.2 ps:

.. code-block:: text

   top 350.158112 {u_link_tx.dat_entry_q[0][213]$_DFFE_PP_/CLK}
   top 354.924866 u_d2hbuf.u_bank2.u_macro/clk
     14   58.1   64.3   31.4  279.8 ^ clkbuf_3_6__f__026088_/Y (BUFx12f_ASAP7_75t_SL)
      1   25.6   53.2   70.8  350.7 ^ clkbuf_macro_u_d2hbuf_u_bank2_u_macro17986/Y (BUFx6f_ASAP7_75t_SL)

The SRAM's own BUFx6f took 71 ps to drive the macro's 25 fF clock pin and its wire from an input edge of 64 ps. Higher in the tree the builder had put BUFx6f on nets of four loads and 24 fF, whose 50 ps edges slowed the next stage too (``clkbuf_leaf_0__026076_``, 34 to 39 ps).

Fix: the SRAM clock buffers are BUFx16f, and the tree is built from BUFx8, BUFx12f and BUFx16f alone. A trial of the buffer list alone on F3's placement had moved the builder's latency from 320 to 372 ps to 316 to 368 ps.

.. list-table::
   :header-rows: 1

   * - run
     - builder's latency (ps)
     - link registers at SS, flow (ps)
     - SRAM clocks at SS (ps)
     - divided clocks, latest (ps)
   * - F4
     - not kept
     - 267 to 356
     - 328 to 355 (sign-off parasitics)
     - 391
   * - F5
     - 312 to 363
     - 262 to 349 (312 to 350 with sign-off parasitics)
     - 323 to 340 (sign-off parasitics)
     - 376 (373 with sign-off parasitics)
