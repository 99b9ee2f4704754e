Whole sign-off of layout F9 (run W3)
====================================

Layout F9, release 1.1, was built from a clean checkout at commit 71e6374 with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``, which ran the whole sign-off (run W3, about 72 minutes, most of it the
timing audit) and then every own check. Its cells, hold cells and flow slacks equal those of trial H6
(``release_1_1.rst``).

.. code-block:: text

   W3: SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   W3: N/A   record       24 figures were written to runs/signoff.csv, not compared
   W3: PASS  goals        10 of 10 items passed
   make signoff: CLOCKS PASS, UTIL PASS, VT PASS, scan shift 16 passed, SCAN ENABLE PASS, reset4 PASS,
                 POWER PASS, bad-input cases 4 passed; signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - W3 (F9)
     - W2 (F8)
   * - setup WNS, func SS / TT / FF
     - +100.8 / +263.5 / +340.9 ps
     - +41.3 / +194.2 / +273.7 ps
   * - hold WNS, func SS / TT / FF
     - +45.7 / +26.6 / +14.6 ps
     - +34.9 / +22.0 / +14.3 ps (func and shift)
   * - hold WNS, shift SS / TT / FF
     - +41.7 / +27.1 / +14.6 ps
     -
   * - setup WNS, shift SS / TT / FF
     - +7,239.3 / +7,409.3 / +7,485.7 ps (D pins untimed in shift)
     - +734.8 / +817.7 / +866.2 ps
   * - cell area, placed cells
     - 16,784.5 um2, 102,560
     - 17,403.3 um2, 108,515
   * - power_mw (macros, leakage)
     - 118.837 (78.14, 1.78) mW
     - 119.357 (78.14, 1.78) mW
   * - IR drop VDD / VSS
     - 0.83% / 0.81%
     - 0.83% / 0.64%
   * - mutants, all / control
     - 100% / 90%
     - 100% / 90%
   * - line / branch coverage
     - 99.58% / 98.97%
     - 99.58% / 98.97%

The two goals of release 1.1 (cell area at most 16,900 um2, power_mw at most 119.3 mW) passed. The own checks on
sign-off's parasitics gave clk_link 293.6 to 341.3 ps, clk_div2 336.9 to 364.6 ps and clk_div4 334.6 to 360.9 ps
at SS, crossing skews of 65.8 and 62.1 ps, full-load standard-cell power of 40.31 mW at TT (16.34 registers,
13.15 logic, 10.82 clock) and an idle ratio of 5.02%. The shift mode's worst setup path is now a scan path; the
0.7 ns of W2 was a D path, which shift no longer times.
