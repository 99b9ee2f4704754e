Release run of layout E1 with the bench of release 1.4 (run R5)
===============================================================

Run R5 is the release sign-off of release 1.4. A clean checkout at commit f3c13bf, with a build folder that was
empty when ``make signoff SIGNOFF_FLAGS=--release`` began, built everything in that one command: synthesis (83,909
cells), the flow to F10's final layout (DEF SHA-256 a6b986b7d527, the same as W4's), the change of release 1.3 (E1,
DEF b080f9f3c5e1, the same as W5's and W6's) and E1's GDS (SHA-256 794f533864a4; a GDS holds the time at which it was
written, so its raw hash differs from earlier streams of the same DEF). It then ran the whole sign-off of
``signoff/dcoh_eco.toml`` with the release bars (67 minutes) and every own check, the queue depths among them. The
make began at 13:37:58 and ended at 16:17:16 UTC on 2026-12-25 (2 h 39 min) with exit status 0; no other run was
made in that build folder and nothing was started beside it.

.. code-block:: text

   R5: SIGNOFF PASS dcoh_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R5: PASS  record       26 of 26 items passed (every figure within its bar of runs/signoff.csv)
   R5: PASS  bench        17 of 17 items passed
   R5: PASS  gatesim      24 of 24 items passed
   R5: PASS  coverage     lines 99.579 % (1419 of 1425), branches 98.969 % (576 of 582)
   R5: PASS  mutants      30 of 30 caught over all modules, 18 of 20 in control logic (survivors 106 and 108)
   R5: PASS  frozen       6 of 6 items passed
   R5: PASS  goals        15 of 15 items passed
   R5: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   R5: report.json: verdict PASS, release true
   make signoff: every step passed (clocks, clock slew not limited, util, Vt, scan chains and shift, scan enable,
   the change's netlist, capture on 4 seeds, four-state reset, queue depths, power, and 8 layout cases that fail
   as they must)

R5's figures equal W6's: setup WNS +114.7 / +258.0 / +331.1 ps and hold WNS +45.1 / +25.4 / +14.8 ps in func at
SS / TT / FF, capture setup +724.4 / +866.5 ps at SS / FF, power_mw 118.86 mW, cell area 16,786.7 um2 and 172,440
timed endpoints. The own checks gave clk_link 294.6 to 340.7 ps at SS, scan_clk 46.2 / 37.7 ps of skew at SS / FF,
full-load standard-cell power 40.34 mW at TT, an idle ratio of 5.03%, utilization 54.61%, and on each of the four
capture seeds 24,783 to 25,295 bits compared with none mismatched.

The queue depths step gave the same table as W6 (``signoff_w6.rst``), and every FIGURE line of ``tb/runs_more.txt``
at each depth equals W6's:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs           coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   1 passed, 0 failed, 1 listed    dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     83909 cells, 25807 flops
   8      12 passed, 0 failed   1 passed, 0 failed, 1 listed    dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     85911 cells, 26891 flops
   12     12 passed, 0 failed   1 passed, 0 failed, 1 listed    dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     87185 cells, 27975 flops
   depths: every run passed at every depth, or failed as signoff/pending lists it

The listed miss at each depth is ``test=snoop_rate`` (review rows V1 and V2 at depth 4, V2 at 8 and 12), which
failed with the text that ``signoff/pending`` gives for it; ``test=counters`` passed at every depth.

Not run in R5: ``make handoff`` (the views for the top were last written from E1 in release 1.3, and the layout is
the same DEF), and any check of the open rows of ``signoff/pending`` beyond what sign-off and ``make signoff`` ran.
