Clock insertion and skew on the routed layout
=============================================

The project's clock check (``scripts/check_clocks.tcl``) ran on F3 with sign-off's parasitics, and failed one item:

.. code-block:: text

   clk_link    23380     13     317.8     380.0    350    62.2     80  FAIL
   clk_div2     3890      0     351.1     375.4    420    24.2     80  pass
   clk_div4     3350      0     343.2     380.0    420    36.9     80  pass
   clk_link/clk_div2     13247   3890     317.8     375.4     351.1     375.4    57.5     80  pass
   clk_link/clk_div4     12702   3350     317.8     380.0     343.2     380.0    62.2     80  pass
     FAIL: clk_link insertion 380.0 ps over 350 ps at u_port2.u_h2d.req_address_q[9]$_DFFE_PP_/CLK

The latest "clk_link" register is an agent 2 port register, on clk_div4. The timer's ``all_registers -clock clk_link`` also returns the registers of the clocks generated from clk_link (23,380 sinks, of which 7,240 are on the divided clocks), so the check holds the divided registers to the link clock's 350 ps. Counting only the registers whose clock is clk_link, with the same parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - earliest (ps)
     - latest (ps)
     - limit (ps)
     - skew (ps)
   * - clk_link
     - 317.8
     - 354.3 (``u_h2dq1.wbuf0_q[102]``)
     - 350
     - 36.5
   * - clk_div2
     - 351.1
     - 375.4
     - 420
     - 24.2
   * - clk_div4
     - 343.2
     - 380.0
     - 420
     - 36.9

The link clock stays 4.3 ps over its target at SS (late derate included). Its path runs 98 ps from the pin to the multiplexer's output, about 85 ps to a root gate and five buffer levels below it. The check itself needs to keep, for each clock, only the registers whose clock pin carries that clock (the pin's ``clocks`` property). Skew within each clock and at the crossing flops passes at both corners, and the scan clock, which the check does not budget, spreads over 208 ps at SS because the pclk tree is shallow.

On F5, with the stronger tree buffers and SRAM buffers, the same count gives clk_link 312.3 to 349.6 ps (skew 37.3 ps, SRAMs 322.8 to 340.1 ps), clk_div2 344.5 to 372.9 ps and clk_div4 347.6 to 369.3 ps at SS, and 60.6 and 57.0 ps between link and divided registers at the crossing flops. The check as written still reports clk_link at 372.9 ps, an agent 0 port register.
