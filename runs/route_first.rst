Routing: first routed layout
============================

The first routing run read the constraints only after global routing. The global router then found no clock nets (``GRT-0019 Found 0 clock nets``), so the trunks were routed as signals on any layer, and the run ended 539 tracks over the adjusted capacity on 482 gcell edges, most of them on M6 and M2:

.. code-block:: text

   M2   814375  177202  21.76%   3 / 0 / 137
   M6  1030968  345762  33.54%   2 / 0 / 354
   [INFO GRT-9011] Tightest area (149.3, 191.5) (151.6, 193.8) um: 108% of what detailed routing can fill

The detailed router also wrote 9,276 um of the trunks' double-width rule as tapers, since a wide wire on M5 or M6 would need cuts as wide (``DRT-9973``), so the rule gave no width.

Fixes: the constraints are read before global routing, the trunk rule doubles the spacing alone, and the capacity held back was lowered on the upper layers (M2 0.40, M3 0.25, M4 0.20, M5 0.15, M6 and M7 0.10, from 0.45, 0.30 and 0.25). The router then found 1,360 clock nets and kept the trunks on M5 and M6.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks on edges, adjusted capacity)
     - router violations
     - SS setup
     - FF hold
   * - first
     - 539 on 482
     - 0
     - +87.1 ps
     - +2.6 ps
   * - constraints first, spacing rule, lower adjustments
     - 3 on 3, then 9 on 9 after repair
     - 0
     - +72.4 ps
     - +2.1 ps

The last overflow stays at the north edge above the west corner of agent 0's first SRAM (x 147.6 to 150, y 193 to 204 um), where agent pins stand over the macro and their wires must turn round its corner in the 2 um between the macro and the die edge. Every such edge still has free tracks, and detailed routing is clean. Three further settings of the adjustments moved it elsewhere and raised it (23 to 54 edges), so the cure is in the pin placement: keep agent pins off the edge segment above a macro corner.
