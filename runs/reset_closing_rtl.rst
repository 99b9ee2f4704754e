RTL that closes open snoops and write pulls at an agent reset
=============================================================

The RTL gained the open-snoop table, the write records in the tracker and the poisoned lines of the link egress (review cases S2 and S3). Synthesis gave 83,752 cells with 25,776 flops, against 85,506 and 23,446 before.

Placement (P2)
--------------

Detailed placement of the first version missed setup on clk_link by 141.4 ps, with a TNS of -1,724 ps, all at the tracker's offer of an owed record:

.. code-block:: text

   u_tracker.offer_uqid_q[3]$_DFFE_PP_/D   928.8 1070.1 -141.4 (VIOLATED)
   u_tracker.offer_index_q[0]$_DFFE_PP_/D  940.0 1045.3 -105.3 (VIOLATED)

The offer picked the lowest of 128 owed records with one priority encoder and read its UQID through a 128-to-1 multiplexer in the same link cycle. The pick was split: each agent's lowest owed record is registered first, and the UQID is read from the registered index in the next cycle. Nothing else in the path needs to be fast, since an owed line waits for the egress anyway. Placement of the split version met setup with +30.1 ps at SS (ideal clocks), with 83,909 cells and 25,807 flops.

Layouts F7 and F8
-----------------

F7 ran the new RTL through the floorplan of run F6 (frozen outline, pins off the macro corners and channel mouths) and the clock tree of run F5. It met sign-off's slack and electrical checks, but clk_link reached 378.5 ps at SS at ``u_d2hbuf.u_bank0``'s clock pin and 363.3 ps at its latest register, against 350 ps, and repair placed 23,204 hold buffers.

F8 is the same RTL with the tree of run C1 (scan legs matched in shift, SRAM clock buffers before the tree, ICGx4 leaf gates, the pin wire rebuilt), built from a clean checkout with an empty build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - F7
     - F8
   * - setup WNS at SS, flow
     - +18.4 ps
     - +89.2 ps
   * - hold WNS at FF, flow
     - +11.8 ps
     - +14.8 ps
   * - clk_link insertion at SS
     - 314.4 to 378.5 ps (sign-off parasitics)
     - 294.7 to 336.8 ps (parasitics extracted by the check)
   * - divided clocks, latest at SS
     - 380.0 / 378.7 ps
     - 367.7 / 355.7 ps
   * - crossing skew, clk_div2 / clk_div4
     - 65.6 / 64.3 ps
     - 70.2 / 58.2 ps
   * - hold buffers in the final netlist
     - 23,204
     - 10,874
   * - final cells, cell area
     - 121,477, 18,676 um2
     - 108,515, 17,403 um2
   * - global-route overflow before detailed routing
     - 2 tracks on 2 edges
     - 1 track on 1 edge, at (157.3, 4.6) um
   * - detailed-route violations
     - 0
     - 0

The track left in F8 lies in the strip under agent 2's first SRAM on the south edge, which ``global_route_pins.rst`` describes. It stays listed in ``signoff/pending``. F8's sign-off is recorded in ``signoff_w2.rst``.
