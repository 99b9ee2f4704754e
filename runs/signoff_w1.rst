W1: first whole sign-off run of the routed block
================================================

The run read a frozen copy of the F4 layout (``signoff run signoff/dcoh.toml -D layout=build/freeze``), so that the flow could go on to F5 meanwhile. An earlier run of the layout and timing groups alone, on the first GDS, had stopped with the timing audit past its 60-minute limit::

    ERROR exceptions   0 of 1 items passed, 3980 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The audit traces the paths of each of the 3,672 port bits in turn once the exceptions are read, at about 30 bits a minute at SS, so it needs about two hours for the functional mode. ``patience = 3`` was set for W1.

Every check that W1 reached passed:

.. list-table::
   :header-rows: 1

   * - group
     - checks
   * - function
     - design, bench (10 runs), coverage, mutants (4 survivors within the bar), gatesim (20 runs)
   * - logic
     - size, structure, equiv, rtl, crossings
   * - layout
     - placement, macros, grid, routing, power, ir (VDD 0.67%, VSS 0.88%)
   * - decks
     - drc (75,681 markers in the 13 rules that stock blocks break, not judged), lvs
   * - timing
     - corners, parasitics, slack (36 items), electrical (13 items)

The session ended with the audit at about a quarter of the functional-mode port bits, so sdc, constrained, exceptions and clocks were not judged, and goals and record, which the run computes last, were not either. They stand in ``signoff/pending``.

The own clock check on the same layout found clk_link's insertion at 354.9 ps at the clock pin of ``u_d2hbuf.u_bank2`` against 350 ps. Run F5, with the stronger tree buffers, gives 348.2 ps and is the committed flow's layout, but only its slack, electrical and own clock checks have run.

Not run in this session: a whole run of F5, and a run with ``--record``.
