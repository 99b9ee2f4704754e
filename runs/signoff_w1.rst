W1: first whole sign-off run of the routed block
================================================

The run read a frozen copy of the F4 layout (``signoff run signoff/dcoh.toml -D layout=build/freeze``), so that the flow could go on to F5 meanwhile. An earlier run of the layout and timing groups alone, on the first GDS, had stopped with the timing audit past its 60-minute limit::

    ERROR exceptions   0 of 1 items passed, 3980 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The audit traces the paths of each of the 3,672 port bits in turn once the exceptions are read, at about 30 bits a minute at SS, so it needs about two hours for the functional mode. ``patience = 3`` was set for W1.

W1 took 4,737 seconds and ended ``SIGNOFF FAIL dcoh (not signed off): 28 passed; failed: record``. Every other check passed:

.. list-table::
   :header-rows: 1

   * - group
     - checks
   * - function
     - design, bench (10 runs), coverage, mutants (4 survivors within the bar), gatesim (20 runs)
   * - logic
     - size, structure, equiv, rtl, crossings
   * - layout
     - placement, macros, grid, routing, power (124.7 mW), ir (VDD 0.67%, VSS 0.88%)
   * - decks
     - drc (75,681 markers in the 13 rules that stock blocks break, not judged), lvs
   * - timing
     - corners, parasitics, slack (36 items; setup +54.4 ps, hold +14.5 ps), electrical (13 items), clocks (19), sdc (22), constrained (19), exceptions (3)
   * - project
     - lock, goals (7)

``record`` failed because ``runs/signoff.csv`` has no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dcoh: run once with --record, and commit it

The own clock check on the same layout found clk_link's insertion at 354.9 ps at the clock pin of ``u_d2hbuf.u_bank2`` against 350 ps. Run F5, with the stronger tree buffers, gives 348.2 ps and is the committed flow's layout, but only sign-off's slack and electrical checks and the own checks have run on it.

Not run in this session: a whole run of F5, and a whole run with ``--record``.
