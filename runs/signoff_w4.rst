Whole sign-off of layout F10 (run W4)
=====================================

Layout F10, release 1.2, was built from a clean checkout at commit 970ee20 with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``, which ran the whole sign-off (run W4, about 95 minutes, most of it the
timing audit of the three modes) and then every own check. F10's final DEF (SHA-256 a6b986b7d527) equals that of
trial C4 (``release_1_2.rst``), which ran the same flow from F9's placement.

.. code-block:: text

   W4: SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   W4: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W4: PASS  crossings    10 of 10 items passed (capture searched with scan_en taken as 0)
   W4: PASS  clocks       24 of 24 items passed
   W4: PASS  goals        10 of 10 items passed
   W4: N/A   record       24 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - W4 (F10)
     - W3 (F9)
   * - setup WNS, func SS / TT / FF
     - +115.0 / +254.7 / +330.4 ps
     - +100.8 / +263.5 / +340.9 ps
   * - hold WNS, func SS / TT / FF
     - +45.1 / +25.8 / +14.8 ps
     - +45.7 / +26.6 / +14.6 ps
   * - hold WNS, shift SS / TT / FF
     - +45.1 / +26.8 / +14.8 ps
     - +41.7 / +27.1 / +14.6 ps
   * - hold WNS, capture SS / TT / FF
     - +45.1 / +26.8 / +14.8 ps (worst on chain links into SI)
     - not timed; on F9 an ``--only`` run gave -17.5 / -14.6 / -11.1 ps
   * - setup WNS, capture SS / TT / FF
     - +725.6 / +815.7 / +867.1 ps (``rst_link_n`` to its synchroniser, bounded to 1 ns)
     - not timed
   * - setup WNS, shift SS / TT / FF
     - +7,229.6 / +7,396.6 / +7,476.2 ps
     - +7,239.3 / +7,409.3 / +7,485.7 ps
   * - timed endpoints
     - 171,447
     - 88,535
   * - cell area, placed cells
     - 16,786.7 um2, 102,756
     - 16,784.5 um2, 102,560
   * - power_mw (macros, leakage)
     - 118.835 (78.14, 1.78) mW
     - 118.837 (78.14, 1.78) mW
   * - IR drop VDD / VSS
     - 0.77% / 0.79%
     - 0.83% / 0.81%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
   * - line / branch coverage
     - 99.58% / 98.97%
     - 99.58% / 98.97%

The two goals of release 1.1 (cell area at most 16,900 um2, power_mw at most 119.3 mW) passed. The own clock check
on sign-off's parasitics gave clk_link 293.6 to 340.2 ps, clk_div2 337.1 to 365.3 ps and clk_div4 336.1 to 360.7 ps
at SS, crossing skews of 67.3 and 62.8 ps, and scan_clk in shift and capture 382.8 to 429.5 ps at SS (46.7 ps of
skew over all 25,820 registers and macros) and 240.0 to 277.5 ps at FF (37.5 ps); on F9 it failed scan_clk at
112.2 ps at SS. Full-load standard-cell power is 40.32 mW at TT (16.34 registers, 13.17 logic, 10.81 clock) and the idle
ratio 5.03%.
