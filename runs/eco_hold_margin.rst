ECO: hold margin on the routed layout
=====================================

F3 met hold in every scene by the flow's extraction (worst +8.3 ps, shift at FF), so the ECO stage, which then acted below 5 ps, left it alone. Sign-off read one input port path 8.6 ps worse:

.. code-block:: text

   fail hold/shift/FF: -0.000285 ns (at least 0), lnk_h2d_dat_data[139] to u_link_rx.dat_data_q[139]$_DFFE_PP_/D; 1 of 49911 endpoints miss

The difference lies on port paths, whose budgets count from a reference register that sign-off picks from its own parasitics. The ECO now repairs every endpoint under 10 ps of hold. F4 was also the first run on the netlist with the D2H queue's gated hand-over of block-made responses, so its placement differs from F3's.

.. list-table::
   :header-rows: 1

   * - run
     - flow worst hold before the ECO
     - ECO
     - sign-off hold (func SS, FF; shift SS, FF)
     - sign-off setup, func SS
   * - F3
     - +8.3 ps
     - not run
     - all met but shift FF, -0.3 ps
     - +125.6 ps
   * - F4
     - +7.0 ps
     - 1,459 cells, 2,871 nets rerouted, 0 violations
     - +39.2, +14.5; +39.2, +14.5 ps
     - +54.4 ps
