Release run of layout E1 (run R4)
=================================

Run R4 is the release sign-off of release 1.3. A clean checkout at commit 2c0dc3c with an empty build folder
built F10 and then E1 by ``make eco-gds``: synthesis, the flow to F10's final layout (DEF SHA-256 a6b986b7d527, the
same as W4's) and the change (DEF b080f9f3c5e1, the same as W5's). The checkout was then moved to commit 054bbd8,
which holds W5's record in ``runs/signoff.csv`` and differs from 2c0dc3c in documents, records, checks and their
cases alone, and ``make signoff SIGNOFF_FLAGS=--release`` ran there. Its content stamps were unchanged, so it rebuilt
nothing, ran the whole sign-off of ``signoff/dcoh_eco.toml`` with the release bars (65 minutes) and then every own
check. The release run was not started on a build folder that was empty at ``make signoff`` itself; it was empty
when the same checkout's ``make`` began building, an hour earlier.

.. code-block:: text

   R4: SIGNOFF PASS dcoh_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R4: PASS  record       26 of 26 items passed (every figure within its bar of W5's record)
   R4: PASS  frozen       6 of 6 items passed
   R4: PASS  goals        15 of 15 items passed
   R4: PASS  slack        54 of 54 items passed
   R4: report.json: verdict PASS, release true
   make signoff: every step passed (clocks, clock slew not limited, util, Vt, scan chains and shift, scan enable,
   the change's netlist, capture on 4 seeds, four-state reset, power, and 8 layout cases that fail as they must)

R4's figures equal W5's: power_mw 118.859 mW, worst setup +114.7 ps and worst hold +14.8 ps, 172,440 timed
endpoints, cell area 16,786.7 um2. The own checks gave the same figures as in W5: clk_link 294.6 to 340.7 ps at SS,
scan_clk 46.2 ps of skew at SS, full-load standard-cell power 40.34 mW and an idle ratio of 5.03%. The GDS that R4 read (SHA-256 e61e702c9333) was streamed in this build from
the same DEF; its raw hash differs from W5's, since a GDS holds the time at which it was written.
