Global route: agent pins, edge strips and channel mouths
========================================================

F5 went to detailed routing with overflow at global route, 111 tracks on 76 edges on the first route and 70 on 69 after repair:

.. code-block:: text

   [INFO GRT-9010] 69 gcell edges exceed the adjusted capacity by 70 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (148.2, 193.8) (150.5, 196.1) um: 123% of what detailed routing can fill

The overflow edges lay in two places: a column along the west face of agent 0's first SRAM (x 147.6 to 151, y 143 to 204, most of them M2 and M4 edges next to the macro) and the mouth of agent 2's channel (x 179 to 193, y 0 to 20). A picture of the global-routed DEF with the edges as markers (OpenROAD ``save_image``) showed both. The pins told the cause. Agent pins took the halves of the die edge, but the bands do not: agent 0's band runs from 148.1 to 234.6 um, across the half line at 161.6 um. Agent 1's pins therefore filled 161.6 to 215 um, above agent 0's first SRAM and in agent 0's channel mouth, and agent 0's pins filled 90 to 161.6 um, 13 um of them above that SRAM, whose logic the placer put west of it. The south edge was the same with agents 2 and 3, and agent 3's pin nets were more than half of those on the hot edges at agent 2's mouth.

Even with the pins placed apart, agent 0's channel sends about 490 nets west across its first SRAM to the port registers beside agent 0's pins, on M6 alone over the macro (the macros block M1 to M4). That crossing follows from the half-edge plan and from the read registers' place in the channel, so the cure gives it room instead.

Fixes, each found by query from the placed macros (``flow/macros.tcl``, ``flow/pins.tcl``):

- the pins keep 5 um off each end of a macro or abutting macros that stand against an agent edge, out of each channel mouth, and off the whole of a macro that the half line crosses;
- the macros on the north and south edges stand one halo (2 um) inside the core, so the halo, which leaves no row, and the core margin form a 4.2 um strip with every layer between the macro and the pins;
- soft placement blockages keep global placement out of each channel mouth (10 um deep) and out of a 10 um strip beside the open faces of the band macros (the west faces of the first SRAMs of agents 0 and 2, and the tracker's);
- global placement swells cells where routes would fill more than 90% of the tracks (``-routability_target_rc_metric 0.9``), since repair then adds about 2,700 hold buffers.

Each step was judged through global route on F5's netlist (the flow to the tree, then ``flow/route.tcl`` up to its global-routed database). Overflow is in tracks on edges, first route, then after repair. Setup is clk_link at SS after repair.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow, seed 1
     - setup, seed 1 (ps)
     - overflow, seed 2
   * - F5
     - 111 on 76, 70 on 69
     - +33.7
     - 
   * - pins off corners and mouths
     - 76 on 55, 43 on 43
     - +38.4
     - 
   * - and off the macro across the half line
     - 15 on 14, 15 on 15
     - +83.2
     - 
   * - and macros a halo in
     - 2 on 2, 5 on 5
     - +58.9
     - 1 on 1, 1 on 1
   * - and soft blockages at the mouths, 6 um
     - 1 on 1, 1 on 1
     - +57.8
     - 6 on 6, 5 on 5
   * - and beside the open faces, 6 um
     - 1 on 1, 1 on 1
     - +33.9
     - 0, 0
   * - both 10 um
     - 0, 1 on 1
     - +48.1
     - 0, 1 on 1
   * - and cells swollen at 90% (run F6)
     - 0, 0
     - +49.7
     - 0, 0

Trials that were not kept: the swelling alone, at 90% (4 on 4 after repair) and at 80% (12 on 12), a target density of 0.55 (22 on 22), 4 um soft strips on both sides of every band macro before the macros stood in (10 on 10), a partial blockage (50%) there, which detailed placement refused because the taps and end caps under it are fixed, and a region adjustment of 0 on M6 over the macros, which cut capacity instead (1,318 tracks). Keeping agents 1 and 3 to their own bands, with their own mouths open, left 1 on 1 on F5's netlist and did not help the larger netlist below.

F6 is the flow as committed, run from the floorplan to GDS on F5's netlist (outline frozen at F5's figures):

.. list-table::
   :header-rows: 1

   * - figure
     - F5
     - F6
   * - overflow at global route, first and after repair
     - 111 on 76, 70 on 69
     - 0, 0
   * - setup, clk_link SS at global route
     - +33.7 ps
     - +49.7 ps
   * - detailed router's violations
     - 0
     - 0
   * - utilization at placement, cells placed
     - 53.0%, 95,816
     - 53.1%, 96,713
   * - setup WNS, final, SS (sign-off slack)
     - +56.9 ps (+57.0)
     - +61.6 ps (+65.4)
   * - hold WNS, final, worst of FF func and shift (sign-off slack)
     - +10.8 ps (+13.0)
     - +13.4 ps (+13.3)
   * - clk_link insertion, SS, ``scripts/check_clocks.tcl`` on sign-off parasitics
     - 348.2 ps
     - 360.8 ps, over the 350 ps limit
   * - cells and area, final
     - 113,918, 16,841 um2
     - 115,059, 16,978 um2

F6 misses the clk_link insertion limit by 10.8 ps, at ``u_h2dq0.req_uqid_q[2][0]``, with 44.0 ps of skew; the divided clocks and the crossings pass. The clock tree was not changed, so this comes from the new placement, and it stays open for the tree. Sign-off ran only its slack and electrical checks on F6 (``build/so_fp1``), both passing.

The overflow is not zero for every placement. On F5's netlist a third seed left 2 tracks on 2 edges after repair, at corners of the line buffer (x 30, y 50 and x 140, y 140). The reset-closing RTL (83,909 cells, 13,374 um2 synthesized, 54.6% at placement) was routed globally only:

.. list-table::
   :header-rows: 1

   * - seed
     - overflow, first route and after repair
     - setup, clk_link SS (ps)
   * - 1 (the flow's)
     - 0, 1 on 1 (x 261, y 146, below agent 1's band)
     - +20.1
   * - 2
     - 18 on 18, 18 on 18
     - +39.4
   * - 3
     - 28 on 28, 31 on 31
     - +33.7

Seeds 2 and 3 fail at the south edge strip under agent 2's first SRAM (x 140 to 190, y 0 to 2). There 723 nets cross the SRAM (at x 165, below y 53): 534 join agent 2's channel to the logic west of the band, which holds agent 2's port registers and the D2H merge for agents 2 and 3, and 65 more are agent 3's pins wired to that logic. The placer had put agent 3's D2H input registers in agent 2's channel. The crossing has about 800 tracks, M6 over the macro and the 4.2 um strip, so the traffic of two agents fills 90% of it. A wider strip, with the macros two halos in, would need the rows between halo and edge cut. Blocking them instead fails, since detailed placement stops on the taps under the blockage. Deeper soft blockages (15 um) made seeds 1 and 2 worse, at 15 and 23 tracks after repair.
