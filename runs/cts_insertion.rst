Clock tree: insertion delay of the link clock
=============================================

The target is 350 ps from the clk_link pin to the registers at SS, and 420 ps for the divided clocks. The tree builder's first tree reached the link registers at 261 to 389 ps (late derate included) and the divided registers at up to 401 ps.

.. code-block:: text

   [INFO CTS-0901]  Latency 307.7 - 367.8 ps, skew 60.1 ps, largest slew at a register 50.0 ps
   clk_link rise    260.9 (u_h2dq3.u_beat1.u_macro/clk)   389.3 (u_d2hbuf.wdata_q[194])

The clock path to the latest register showed where the time goes: 98 ps from the pin to the output of the link multiplexer, about 80 ps to the root gate, the root gate itself, three buffer levels, a leaf clock gate (ICGx2 LVT, 65 ps with a slow input edge) and the leaf buffer. Four changes followed, each judged on the tree before repair:

.. list-table::
   :header-rows: 1

   * - change
     - link clock at SS (ps)
     - divided clocks, latest (ps)
     - result
   * - first tree
     - 261 to 389
     - 401
     - over by 39 ps
   * - multiplexer at the pin, builder's pin buffers taken out
     - 303 to 454
     - 418
     - worse: the multiplexer then drives the 150 um wire to the root alone (81 ps)
   * - multiplexer at the centre of its registers, root gates at the centre of their branches with their enable registers beside them, every clock gate on SLVT, leaf slew aim 60 ps
     - 276 to 415
     - 377
     - the latest registers shared a leaf with an SRAM clock pin
   * - each SRAM on a buffer of its own (``cts_macro_clocks.rst``)
     - 278 to 358
     - 377
     - kept

The pin-to-root wire crosses half the core whatever stands at the pin, so the multiplexer stays with the root and the builder buffers the wire. Swapping the 353 leaf gates and the root gates to their SLVT twins took about 8 ps from every gated register. The SLVT share of all cells is 1.7%.

That tree ended the link clock at 358 ps at SS on placement estimates, 8 ps over its target, with the divided clocks 43 ps inside theirs and the skew between link and divided registers within 80 ps at the crossing flops. Later runs took the rest from the buffers (``cts_strong_buffers.rst``). Figures on the routed layouts are in ``runs.rst``.
