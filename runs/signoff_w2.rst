Whole sign-off of layout F8 (runs W2 and R1)
============================================

Layout F8 was built from a clean checkout at commit bcfb449 with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record``, which ran the whole sign-off (run W2, 65 minutes) and then every own check. Run R1 then ran ``signoff run signoff/dcoh.toml --release`` on the same layout into its own folder.

.. code-block:: text

   W2: SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   W2: N/A   record       24 figures were written to runs/signoff.csv, not compared
   R1: PASS  record       26 of 26 items passed
   R1: SIGNOFF PASS dcoh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: CLOCKS PASS, CLOCK SLEW NOT LIMITED, UTIL PASS, VT PASS, scan shift 16 passed, reset4 PASS,
                 POWER PASS, bad-input cases 4 passed; signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - W2 (F8)
     - W1 (F4)
   * - setup WNS, func SS / TT / FF
     - +41.3 / +194.2 / +273.7 ps
     - +54.4 ps at SS
   * - hold WNS, func and shift, SS / TT / FF
     - +34.9 / +22.0 / +14.3 ps
     - +14.5 ps
   * - setup WNS, shift SS / TT / FF
     - +734.8 / +817.7 / +866.2 ps
     - 
   * - IR drop VDD / VSS
     - 0.83% / 0.64%
     - 0.67% / 0.88%
   * - mutants, all / control
     - 100% / 90% (survivors 106 and 108, timing of an owed line only)
     - 
   * - line / branch coverage
     - 99.58% / 98.97%
     - 

The worst setup path at SS is a scan input's 1 ns bound into a pclk register (``runs/clock_shift_balance.rst``). The own clock check on sign-off's parasitics gave clk_link 298.8 to 337.3 ps, clk_div2 336.8 to 366.6 ps, clk_div4 336.0 to 355.7 ps at SS, and crossing skews of 67.5 and 55.5 ps. Nothing in the project's pending list failed in sign-off; the one project row left, one track of global-route overflow before detailed routing, is not a sign-off check.
