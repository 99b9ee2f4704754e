Whole sign-off of layout E1 (run W5)
====================================

Layout E1, release 1.3, is F10 with the leaf clock gates' test enable on ``scan_en`` (``release_1_3.rst``). F10 is
the build of run W4 (a clean checkout at 970ee20; none of the flow's inputs has changed since), and E1 was made on
it by ``make eco-scan-enable eco-gds`` with ``eco/scan_enable.tcl`` as committed in 33de4fd. At commit d1105d6,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt nothing, ran the whole sign-off of ``signoff/dcoh_eco.toml`` (run
W5, 79 minutes, most of it the timing audit of the three modes) and then every own check, which all passed. The
netlist check ``make check-eco-netlist`` joined ``make signoff`` after W5 had started; it was run on its own on
the same files and passed. E1's final DEF has SHA-256 b080f9f3c5e1; F10's is a6b986b7d527.

.. code-block:: text

   W5: SIGNOFF PASS dcoh_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   W5: PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes)
   W5: figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=450
   W5: PASS  goals        15 of 15 items passed
   W5: PASS  equiv        6 of 6 items passed (compared only with scan_en = 0, scan_mode = 0)
   W5: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W5: PASS  crossings    10 of 10 items passed
   W5: N/A   record       24 figures were written to runs/signoff.csv, not compared
   make signoff: every step passed (clocks, clock slew not limited, util, Vt, scan chains and shift, scan enable,
   capture on 4 seeds, four-state reset, power, and 8 layout cases that fail as they must)

.. list-table::
   :header-rows: 1

   * - figure
     - W5 (E1)
     - W4 (F10)
   * - setup WNS, func SS / TT / FF
     - +114.7 / +258.0 / +331.1 ps
     - +115.0 / +254.7 / +330.4 ps
   * - hold WNS, func SS / TT / FF
     - +45.1 / +25.4 / +14.8 ps
     - +45.1 / +25.8 / +14.8 ps
   * - hold WNS, shift and capture SS / TT / FF
     - +45.1 / +26.8 / +14.8 ps
     - +45.1 / +26.8 / +14.8 ps
   * - setup WNS, capture SS / TT / FF
     - +724.4 / +814.9 / +866.5 ps (``rst_link_n`` to its synchroniser)
     - +725.6 / +815.7 / +867.1 ps
   * - timed endpoints
     - 172,440
     - 171,447
   * - cell area
     - 16,786.7 um2
     - 16,786.7 um2
   * - power_mw
     - 118.859 mW
     - 118.835 mW
   * - IR drop VDD / VSS
     - 0.78% / 0.80%
     - 0.77% / 0.79%

The goals of release 1.1 (cell area at most 16,900 um2, power_mw at most 119.3 mW) and of release 1.3 (no cell
added, removed, resized or moved, at most 450 nets rerouted) passed. The own clock check on W5's parasitics gave
clk_link 294.6 to 340.7 ps, clk_div2 337.1 to 365.3 ps and clk_div4 336.2 to 360.7 ps at SS, crossing skews of
67.2 and 62.7 ps, and scan_clk in shift and capture 382.9 to 429.1 ps at SS (46.2 ps over all 25,820 registers and
macros) and 239.2 to 276.9 ps at FF (37.7 ps). Full-load standard-cell power is 40.34 mW at TT (16.34 registers,
13.17 logic, 10.83 clock) and the idle ratio 5.03%.
