Whole sign-off of layout E1 with the bench of release 1.4 (run W6)
=================================================================

Run W6 signs off layout E1, unchanged since W5, with the testbench of release 1.4 (``release_1_4.rst``). At commit
8b72fa0, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt no stage of the flow (every stamp unchanged); it streamed
E1's GDS again from the same DEF, because make then judged that step by file dates and the checkout was new (it judges it by content since commit da33ef0). It then ran
the whole sign-off of ``signoff/dcoh_eco.toml`` (81 minutes, most of it the timing audit of the three modes) and
every own check, the queue depths among them.

.. code-block:: text

   W6: SIGNOFF PASS dcoh_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   W6: PASS  bench        17 of 17 items passed (12 runs, 3.3 s of simulation on the RTL)
   W6: PASS  gatesim      24 of 24 items passed (12 runs on the synthesized and the final netlist)
   W6: PASS  coverage     lines 99.579 % (1419 of 1425), branches 98.969 % (576 of 582)
   W6: PASS  mutants      30 of 30 caught over all modules, 18 of 20 in control logic (survivors 106 and 108)
   W6: PASS  frozen       6 of 6 items passed
   W6: PASS  goals        15 of 15 items passed
   W6: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W6: N/A   record       24 figures were written to runs/signoff.csv, not compared
   make signoff: clocks, clock slew not limited, util, Vt, scan chains and shift (16 passed), scan enable,
   the change's netlist, capture on 4 seeds, four-state reset (45 passed in each of 4 runs), queue depths,
   power (40.34 mW at full load, 5.03% idle) and the layout cases

The 24 recorded figures equal W5's, so ``runs/signoff.csv`` is unchanged: the workload run, whose figures sign-off
records, is the same, and the runs that changed (``test=registers``, ``test=ordering`` and ``test=reset_apb``) print
only their cycle counts, which sign-off keeps as the run's minimum and maximum (4,279 and 44,149 cycles, also
unchanged). The layout's figures equal W5's: setup WNS +114.7 / +258.0 / +331.1 ps and hold WNS +45.1 / +25.4 /
+14.8 ps in func at SS / TT / FF, power_mw 118.86 mW, cell area 16,786.7 um2 and 172,440 timed endpoints. The own
clock check gave clk_link 294.6 to 340.7 ps at SS and crossing skews of 67.2 and 62.7 ps, as in W5.

The queue depths step (``make depths``) ran sign-off's design, bench and coverage groups at 4, 8 and 12, the runs
of ``tb/runs_more.txt`` on each depth's RTL, and synthesis at 8 and 12, whose stamps were unchanged:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs           coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   1 passed, 0 failed, 1 listed    dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     83909 cells, 25807 flops
   8      12 passed, 0 failed   1 passed, 0 failed, 1 listed    dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     85911 cells, 26891 flops
   12     12 passed, 0 failed   1 passed, 0 failed, 1 listed    dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     87185 cells, 27975 flops

The listed miss at each depth is ``test=snoop_rate``, which fails with the text that ``signoff/pending`` gives
for it: 6 misses at depth 4 (review rows V1 and V2) and 2 at 8 and 12 (V2, the late windows). ``test=counters``
passed at every depth.
