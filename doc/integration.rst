Integration notes
=================

These notes are for the engineer who places Pukeko-DCOH in the chip top, once per CXL port. Every figure below is of release 1.1, the layout of run F9 (``build/dcoh/6_final.def``, SHA-256 e33ffbd5cf4b, see ``runs/runs.rst`` and ``runs/signoff_w3.rst``), and names the script and the run that made it. The figures come from F9's hand-off with timing models for three modes (functional, shift and capture), from the whole sign-off run W3 on that layout, and from the project's own checks in the ``make signoff`` of W3. They will be regenerated from the layout of release 1.2.

``make handoff HANDOFF_RUN=NAME`` writes the views and the figure files into ``build/handoff/``, and ``layout.txt`` there names the run and holds the hashes of the DEF, GDS and netlist that the views were made from. The three-mode hand-off of F9 was built by the commands of ``make handoff`` on F9's final layout, since make itself would now rebuild that layout, whose tree, routing, ECO and final stages read the capture constraints. Its ``layout.txt`` holds the same DEF and GDS hashes that sign-off recorded in run W3. To refresh these notes from a new layout, run

.. code-block:: text

   python3 scripts/integration_figures.py --handoff build/handoff --report build/signoff/dcoh/report.json --checks build/dcoh/checks

which prints each figure below with the file and key that it comes from, and fails on a missing file or a figure that it cannot read.

The functional and shift modes of F9 are signed off. The whole sign-off run W3 gave SIGNOFF PASS with 28 checks passed, and the project's own checks passed in the same ``make signoff`` (``runs/signoff_w3.rst``). The capture mode was added after W3. Sign-off has not timed F9 in capture mode, and the clock check, which now holds ``scan_clk`` to the 80 ps skew limit in shift and capture, fails on F9 at SS with 112.2 ps. F9 is therefore not signed off in all three modes. The open rows are given in `Known limits`_.

Views
-----

``make handoff`` builds everything below from the final layout (``$(BUILD)/6_final.*``), emptying ``build/handoff/`` first. The scripts are ``flow/handoff.tcl`` (abstract, netlist check, parasitics), ``flow/handoff_timing.tcl`` (timing model and clock latencies) and ``flow/handoff_signoff.tcl`` (constraints and cross-domain slacks), each mode and corner in a session of its own with that corner's views alone loaded, and then ``scripts/check_timing_model.tcl`` (see `Timing model validation`_).

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how to use it
   * - ``dcoh.gds``
     - the final layout with the kit's standard-cell layouts merged in (``flow/gds_merge.py``), top cell ``dcoh``; the same file that sign-off judges
     - Merge it into the top's GDS. The 13 SRAM cells (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram7_128x64``) are empty, because the kit ships only their abstracts: the top merges the SRAM layouts under those cell names.
   * - ``dcoh.lef``
     - abstract, ``CLASS BLOCK``, 323.136 by 203.85 um on F9, origin at the die's lower left corner
     - Place it as a macro. Every pin is the layout's own shape on its layer at the die edge, the supply pins are the M7 straps, and M1 to M7 are blocked over the whole block, so the top routes over it on M8 and M9 only. ``flow/handoff.tcl`` reads the file back and fails if any of this differs from the layout.
   * - ``dcoh_func_SS.lib``, ``_TT``, ``_FF``; ``dcoh_shift_SS.lib``, ``_TT``, ``_FF``; ``dcoh_capture_SS.lib``, ``_TT``, ``_FF``
     - timing model (Liberty, cell ``dcoh``, library ``dcoh_MODE_CORNER``), one per mode and corner
     - Read the one of the mode and corner being timed (see `Using the timing models`_).
   * - ``dcoh.v``
     - gate-level netlist of the final layout, with the scan ports and the 25,807 scan flops of F9, without taps and fill
     - For flat timing, simulation and equivalence at the top. ``flow/handoff.tcl`` checks that it holds the layout's scan flops and declares the scan ports.
   * - ``dcoh_SS.spef``, ``_TT``, ``_FF``
     - parasitics of ``dcoh.v``, extracted from the routed layout with the kit's rules and the platform's via resistances
     - Read with ``read_spef -path`` the block's instance for flat timing. The kit has one set of RC rules, so the three files hold the same extraction, named by corner for the top's scripts.
   * - ``dcoh_func_SS.sdc``, ``dcoh_shift_SS.sdc``, ``dcoh_capture_SS.sdc`` and the other six
     - the block's constraints of each mode and corner as sign-off reads them: clocks, case analysis, derates, drivers, loads, port budgets and exceptions
     - The port budgets are resolved against this layout's clock arrivals (``-reference_pin``), and the reference register differs between corners, hence one file per corner. For flat timing of the block inside the top, and as the statement of the budgets that the top must meet.
   * - ``clock_latency.txt`` (and ``.tsv``)
     - clock latency of each clock in each mode and corner
     - See `Clocks`_.
   * - ``pins.txt``
     - pins by group with their side and layers
     - See `Pins`_.
   * - ``crossings.rst``
     - the cross-domain path groups with their worst slack; the same table as ``doc/crossings.rst``
     - See `Clocks`_.
   * - ``latency_MODE_CORNER.tsv``, ``crossings_MODE_CORNER.tsv``, ``exceptions_MODE_CORNER.tsv``
     - the figures of one mode and corner that ``clock_latency.tsv`` and ``crossings.rst`` are gathered from, and the path exceptions with the file and line that set each
     - For a top script that reads one scene.
   * - ``validation/timing_model.json``
     - the validation of the models against the block
     - See `Timing model validation`_.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` from the flat block on its extracted parasitics, with one corner loaded and the mode's constraints read without ``set_driving_cell`` (``::dcoh_no_drivers``), so the top's own drivers at the boundary are the only ones counted. The model's clock pins are ``clk_link`` and ``pclk`` in functional mode and ``scan_clk`` in shift and capture mode.

- **Functional mode** (``dcoh_func_*.lib``): ``scan_mode`` and ``scan_en`` are held low, so they have no arcs; tie them low. The link and agent pins are related to ``clk_link`` and the APB pins to ``pclk``. The divided clocks are made inside the block and do not appear in the model, so the arcs of agent pins count from the ``clk_link`` edge at which the block's divided clock rises. Clock your agents on clocks whose edges are those of the block's divided clocks (see `Divider phase and the agents' clocks`_), and give the top's timer the true capture and launch edges with multicycle paths on the block's agent pins: for paths into ``agt0_*`` and ``agt1_*`` pins, ``set_multicycle_path 2 -setup -end`` and ``set_multicycle_path 1 -hold -end``; for paths out of them, ``set_multicycle_path 2 -setup -start`` and ``set_multicycle_path 1 -hold -start``; for agents 2 and 3 the same with 4 and 3. Without them the timer captures every agent path at the next ``clk_link`` edge, 1 ns after the launch, where the block allows 2 or 4 ns.
- **Shift mode** (``dcoh_shift_*.lib``): ``scan_mode`` and ``scan_en`` are held high, and every pin is related to ``scan_clk`` at 100 MHz.
- **Capture mode** (``dcoh_capture_*.lib``): ``scan_mode`` is held high and ``scan_en`` is left free, and every pin is related to ``scan_clk`` at 100 MHz. The primary inputs, ``scan_in`` and ``scan_en`` have setup and hold arcs, and the outputs have clock-to-output arcs, because capture mode times every D pin of the block. Use these models to time the top's test paths into and out of the block in the capture cycle (see `Test timing`_).
- **Propagated clocks**: time the top with its clocks propagated. The model's arcs hold the block's own clock tree from the pin; with ideal clocks, the timer takes that tree back out of the arcs (it counts minus the model's ``min_clock_tree_path`` or ``max_clock_tree_path`` as the ideal clock network delay).
- **Derates**: the model's delay arcs (clock to output) are written without the 5% on-chip-variation derate, and the top's derate applies to them; its setup and hold arcs already hold the block's derates. Time the top with the derates that sign-off requires, early 0.95 and late 1.05 on cells and nets, and the model gives the block's figures. Do not derate the model's checks again.
- **Resets**: ``rst_link_n``, ``rst_agtN_n`` and ``presetn`` have setup arcs and no hold arcs, because the block bounds them with ``set_max_delay 1000 -ignore_clock_latency`` and a hold false path. Drive them asynchronously and bound them the same way at the top.
- ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to`` (the timer warns of this). In this block those are the exceptions between ``pclk`` and the link-side clocks, which cover paths between registers inside the block alone, and the shift mode's false path into the scan flops' D pins. ``flow/handoff_timing.tcl`` takes the flops' CLK to D arcs out of the shift models instead, so that those models, like the block, give the link, agent and APB inputs no arcs in shift mode: in shift only ``scan_in`` is captured. Capture mode has no such exception: ``exceptions_capture_*.tsv`` of F9's hand-off lists only the reset bound and its hold false path, both from ports, so the capture models leave nothing out.
- **Scan ends in functional mode**: the block times each ``scan_in[N]`` and ``scan_out[N]`` against the clock of its own chain (``clk_link``, a divided clock or ``pclk``) with the link budgets, so the ends of the divided chains appear in the models against ``clk_link`` as the agent pins do, and those of the ``pclk`` chain against ``pclk``. Functional use neither drives nor reads them.

Timing model validation
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model.tcl`` (``make check-timing-model``, the last step of ``make handoff``) times, for each mode at SS and FF, the flat block on parasitics that it extracts itself from the layout, with the constraints as the models were written, and the model as one cell behind a wrapper with the block's ports, propagated clocks, the block's loads and its derates. At every pin of each group (``lnk_*``, ``agt0_*`` to ``agt3_*``, ``apb_*``, ``scan_in``, ``scan_out`` and ``scan_en``) it measures the input setup arc (data delay from the pin less the capture clock latency, plus the setup time), the input hold arc, and the latest and earliest clock-to-output arrival. It fails where the worst figure of a group differs between block and model by more than the tolerance, where a pin has a figure in one and not in the other, and where a file, session or report cannot be read. In capture mode it also fails where the block gives no figure that the mode must have: all four on the link, agent and APB groups, the input arcs on ``scan_in`` and ``scan_en`` and the output arrivals on ``scan_out``.

The tolerance is 2 ps or 0.5% of the block's figure, whichever is larger. The output arcs are tables over load that the timer interpolates at the 5 fF (link, APB) and 10 fF (agents) loads, which costs up to about 1 ps. The input arcs are read at their tables' first point, and on F9 their groups' worst figures agree to 0.8 ps.

On F9 (``validation/timing_model.json`` of the three-mode hand-off) all 148 group figures pass, in six scenes (each mode at SS and FF). Both views have figures at the same pins, none in one only: 3,644 pins in functional mode, 1,838 in shift mode and 3,645 in capture mode. The largest difference of a group's worst figure is +1.15 ps (``agt2_*`` latest output in functional mode at SS, model 811.2 ps against 810.0 ps). The worst input setup arcs of the block at SS are given below, in ps. The model agrees with each within 0.8 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - ``lnk_*``
     - ``agt0_*``
     - ``agt1_*``
     - ``agt2_*``
     - ``agt3_*``
     - ``apb_*``
     - ``scan_in``
     - ``scan_en``
   * - func
     - 146.3
     - 400.9
     - 398.8
     - 767.6
     - 450.9
     - 588.6
     - 239.3
     - no arc
   * - capture
     - 23.9
     - 296.8
     - 294.7
     - 674.0
     - 357.3
     - 220.8
     - -103.9
     - 581.0

In shift mode only ``scan_in`` has input arcs (-103.9 ps at SS, the same as in capture). The largest difference at a single pin is 3.99 ps, at ``lnk_d2h_req_ready`` in input setup in functional mode at SS, and 3.55 ps at the same pin in capture mode. That pin is not its group's worst, and in every other group no pin differs by more than 1.4 ps.

The bad-input case ``tests/cases/timing_model_no_parasitics.tcl`` (in ``tests/cases/run_cases.sh layout``) writes the functional model at SS without the parasitics; in the ``make signoff`` of run W3 on F9 the check fails on all 24 figures of that scene, the link's latest output for instance at 499.0 ps against the block's 712.0 ps. On the layout of run F5, a model written with ``set_driving_cell`` left in the constraints came out identical to the delivered one with the place-and-route tool (tools/README.rst), which leaves the boundary drivers out of the arcs; the views are still written without them.

Pins
----

From ``pins.txt`` of F9's hand-off (``flow/handoff.tcl``). The link layer abuts the west edge.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layers
   * - ``lnk_*``
     - 755
     - west
     - M4, M6
   * - ``clk_link``, ``div_sync``
     - 1 each
     - west
     - M4
   * - ``rst_link_n``
     - 1
     - west
     - M6
   * - ``agt0_*``, ``agt1_*`` (agent 0 on the west half), ``rst_agt0_n``, ``rst_agt1_n``
     - 698 each, 1 each
     - north
     - M5
   * - ``agt2_*``, ``agt3_*`` (agent 2 on the west half), ``rst_agt2_n``, ``rst_agt3_n``
     - 698 each, 1 each
     - south
     - M5
   * - ``apb_*``
     - 81
     - east
     - M4, M6
   * - ``pclk``, ``scan_clk``, ``scan_mode``
     - 1 each
     - east
     - M4
   * - ``presetn``, ``scan_en``
     - 1 each
     - east
     - M6
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 each
     - east
     - M4, M6
   * - ``VDD``, ``VSS``
     - 30 straps each
     - over the block
     - M7

Clocks
------

Drive ``clk_link`` from the link layer's clock and ``pclk`` from the APB clock. In test, drive ``scan_clk`` from the tester. The divided clocks are made inside the block and are not brought out.

Latencies
~~~~~~~~~

The table gives each clock's latency from the block's clock pin to its sinks (the register clock pins and, for clk_link, the SRAM clock pins), each sink's latency taken midway between its early and late arrival as the port budgets count it, then the earliest early and the latest late arrival at the same sinks with the 5% derates. It is ``clock_latency.tsv`` of F9's three-mode hand-off (``flow/handoff_timing.tcl``, gathered by ``make handoff``, which also writes it as ``clock_latency.txt``), in ps, with an ideal edge at the pin and no driver, so the top's own clock driver and its slew come on top; the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on each clock pin give the latency over the pin's transition. The file also holds the TT corner. The README's insertion figures (at most 341.3 ps on clk_link at SS, ``scripts/check_clocks.tcl`` on the parasitics of run W3) are latest late arrivals with sign-off's BUFx4 driver at the pin and on sign-off's parasitics, 12.9 ps above the latest late clk_link arrival of the table.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - sinks
     - SS min / mean / max
     - SS early / late
     - FF min / mean / max
     - FF early / late
   * - func
     - clk_link
     - 18,501
     - 260.9 / 285.0 / 305.3
     - 241.8 / 328.4
     - 178.7 / 192.3 / 207.0
     - 165.9 / 222.8
   * - func
     - clk_div2 (from the clk_link pin)
     - 3,890
     - 304.5 / 318.1 / 328.6
     - 283.7 / 354.3
     - 199.8 / 211.6 / 221.6
     - 186.4 / 238.1
   * - func
     - clk_div4 (from the clk_link pin)
     - 3,350
     - 301.3 / 315.6 / 324.0
     - 278.8 / 348.3
     - 199.0 / 207.3 / 215.8
     - 184.6 / 231.4
   * - func
     - pclk
     - 79
     - 101.9 / 102.5 / 103.4
     - 93.4 / 112.1
     - 63.1 / 64.7 / 66.4
     - 58.0 / 71.5
   * - shift
     - scan_clk
     - 25,820
     - 391.4 / 417.5 / 496.7
     - 364.1 / 530.8
     - 232.0 / 247.9 / 279.2
     - 216.3 / 297.0
   * - capture
     - scan_clk
     - 25,820
     - 391.4 / 417.5 / 496.7
     - 364.1 / 530.8
     - 232.0 / 247.9 / 279.2
     - 216.3 / 297.0

Balance the top's tree against the mean: the block's port budgets (400 ps outside the block on the link, 1.0 ns on agents 0 and 1, 2.0 ns on agents 2 and 3, 4.5 ns on APB, at most and at least 0) count from the mean clock arrival at the block's registers. A top register that talks to a link pin should therefore see clk_link about 285 ps (SS) or 192 ps (FF) after the block's clk_link pin does. An agent register should see its agent clock about 318 ps for agents 0 and 1 and 316 ps for agents 2 and 3 (SS), or 212 and 207 ps (FF), after the block's clk_link pin. In test, the port windows of the scan and capture constraints count from the mean scan_clk arrival, 417.5 ps at SS, 306.8 ps at TT and 247.9 ps at FF after the block's scan_clk pin (see `Test timing`_). The scan_clk sinks spread from 391.4 to 496.7 ps at SS. In shift mode no chain leaves its tree, but in capture mode scan_clk carries data between the four trees, where that spread counts against setup and hold.

Divider phase and the agents' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block divides clk_link by 2 and by 4 inside, by gates that pass chosen clk_link edges, so every divided edge is a clk_link edge (see :doc:`clocks`). ``div_sync`` is a clk_link register output, high in the link cycle that ends on a common rising edge of both divided clocks. If that edge is E, the 500 MHz clock (agents 0 and 1) rises at E and every two link cycles from it, and the 250 MHz clock (agents 2 and 3) at E and every four. Make each agent's clock from clk_link with a divider of your own, and load that divider's phase from ``div_sync``, sampled on clk_link, so that its rising edges are those of the block's divided clocks. The divider's phase is cleared in the first cycle of a link reset, and the reset is synchronised, so the phase can differ from one ``rst_link_n`` to the next: align the agents' clocks again after every link reset, before the agents start to transfer. ``div_sync`` has the link budget (400 ps) and, in the model, a clock-to-output arc from clk_link like any link output.

Skew at the crossings
~~~~~~~~~~~~~~~~~~~~~

Every path between clk_link and a divided clock is timed at its true edges, with one link period in either direction, and pclk crosses only through the synchronisers of the registers and resets. The widest gap between any clk_link flop and any divided-clock flop of the crossings is 65.8 ps to clk_div2 and 62.1 ps to clk_div4 at SS, 44.8 and 39.3 ps at FF, against 80 ps (``scripts/check_clocks.tcl`` in the ``make signoff`` of run W3, on W3's parasitics). The cross-domain path groups with their worst slack and their exceptions are in :doc:`crossings`. On F9 the least setup slack between registers across clocks is +91.6 ps (clk_div4 to clk_link) at SS and the least hold slack +27.4 ps (clk_link to clk_div2) at FF (``crossings_func_SS.tsv`` and ``crossings_func_FF.tsv`` of the hand-off, ``flow/handoff_signoff.tcl``). In capture mode every register runs on scan_clk, so ``crossings_capture_*.tsv`` have no rows.

Resets
------

Each reset pin is synchronised inside the block in every domain that it reaches, for assertion and release, so it may be driven asynchronously. The lengths and effects are specified in :doc:`interface`; in short:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it alone does
   * - ``rst_link_n``
     - 16 clk_link cycles
     - Resets the link side, every queue, the line buffer, the tracker, the counters and all four agent ports. The divided clocks keep running. When it ends the block returns every queue's programmed credit count. The configuration keeps its values.
   * - ``rst_agtN_n``
     - 8 clk_link cycles for agents 0 and 1, 16 for agents 2 and 3
     - Resets agent N's port and flushes its queues while the other agents and the link side run on. The link-side credit counters are left alone, every flushed entry returns its credit, and snoops for the agent are answered by the block.
   * - ``presetn``
     - 4 pclk cycles
     - Resets the APB side. An access in progress is abandoned; the configuration in use does not change.
   * - ``rst_link_n`` and ``presetn`` together
     - both low together for 16 clk_link cycles
     - Loads the configuration's reset values, as at power-up.

Order: at power-up, assert ``rst_link_n`` and ``presetn`` together, and hold both low together for at least 16 clk_link cycles, so that the configuration takes its reset values; clk_link and pclk must run during that time. An agent reset alone is safe at any time. Program ``CREDIT_N`` before the link reset at which the new counts are to take effect. In a four-state simulation of the top, hold ``rst_link_n`` high for at least three link cycles before its first assertion, so that the divider's clear can be found (see :doc:`clocks`).

Power grid
----------

The supply pins are 30 straps of ``VDD`` and 30 of ``VSS`` on M7, 0.544 um wide at a pitch of 10.8 um, each running the height of the core (``flow/power.tcl``, and ``pins.txt`` and ``dcoh.lef`` of F9's hand-off). Connect them from M8 with vias on the straps; M8 and M9 are free over the block.

The block's static IR drop, with ideal supplies on all 30 straps of each rail, is 0.83% (5.82 mV) on VDD and 0.81% (5.64 mV) on VSS, against its share of 3% per rail. These are from sign-off's ``ir`` check in the whole sign-off run W3 on F9, with the power of its own workload simulation. The drop in the top's grid down to the M7 straps comes on top of these figures. The SRAM macros' power is assumed, as the requirements state and ``signoff/dcoh.limits.toml`` gives it, at 3 mW for each of the eight 64x256, 4 mW for each of the four 256x128 and 1 mW for the 128x64, 41 mW in all at full activity.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. In test, ``scan_mode`` high clocks every flop of the block from ``scan_clk`` and ``scan_en`` high shifts the 16 chains from ``scan_in[N]`` to ``scan_out[N]`` (see :doc:`scan`). ``scripts/scan_chains.py`` in the ``make signoff`` of run W3 finds 16 chains with 25,807 flops and no lockup latch on F9's final DEF (``build/dcoh/checks/scan_chains.txt``):

.. list-table::
   :header-rows: 1

   * - tree
     - chains (``scan_in``/``scan_out`` index)
     - flops a chain
   * - clk_link
     - 0, 2, 4, 5, 7, 9, 10, 11, 13, 15
     - 1,848 to 1,849
   * - clk_div2
     - 1, 3, 8
     - 1,296 to 1,297
   * - clk_div4
     - 12, 14
     - 1,675
   * - pclk
     - 6
     - 79

A full load therefore takes 1,849 ``scan_clk`` cycles. The scan flops have only an inverted output, so a chain of odd length returns its input inverted. Chains 4, 8 and 9 (even lengths) do not invert, and the other thirteen do. In functional mode each scan port is timed against the clock of its chain with the link budgets, and ``scan_out`` shows the last flop of its chain.

Test timing
~~~~~~~~~~~

The test procedure is given in "Test procedure" of :doc:`scan`: the set-up once for the whole test, the load, capture and unload of each pattern, and the end of the test. ``scan_clk`` runs at 100 MHz in shift and in capture, high for the first 5.0 ns of each 10 ns cycle. Time the loads and unloads (``scan_en`` high) with the shift models and the capture cycle (``scan_en`` low, one ``scan_clk`` edge) with the capture models. Shift mode leaves the D pins of the scan flops untimed, since ``scan_en`` high keeps them from being sampled. Capture mode holds ``scan_mode`` at 1, so ``scan_clk`` clocks all four trees and every D pin is timed at setup and hold on that one clock, the paths between the trees included. ``scan_en`` is left free in capture, so its buffer tree to every SE pin is timed from its window to the capture edge.

The port windows are below. Each time counts from a rising ``scan_clk`` edge as it reaches the registers, which is the edge at the block's ``scan_clk`` pin plus the mean ``scan_clk`` latency of `Latencies`_ (on F9, 417.5 ps at SS, 306.8 ps at TT and 247.9 ps at FF). A tester that places its edges against the pin must add that latency.

.. list-table::
   :header-rows: 1

   * - ports
     - shift (``dcoh_shift_*``)
     - capture (``dcoh_capture_*``)
   * - ``scan_in[N]``
     - change from 0 to 2.0 ns after an edge
     - change from 0 to 2.0 ns after an edge
   * - ``scan_out[N]``
     - strobed 8.0 ns after an edge (2.0 ns output delay)
     - strobed 8.0 ns after an edge (2.0 ns output delay)
   * - ``lnk_*``, ``agt0_*`` to ``agt3_*`` and ``apb_*`` inputs
     - not captured (no arcs in the model)
     - change from 4.0 to 5.0 ns after an edge
   * - ``scan_en``
     - held high
     - changes from 4.0 to 5.0 ns after an edge, low for the capture edge
   * - ``lnk_*``, ``agt0_*`` to ``agt3_*`` and ``apb_*`` outputs, ``div_sync``
     - 2.0 ns output delay
     - strobed 8.0 ns after an edge (output delay at most 2.0 ns and at least 0)
   * - ``scan_mode``
     - held high
     - held high
   * - ``rst_link_n``, ``rst_agtN_n``, ``presetn``
     - held high
     - held high, bounded as asynchronous inputs

On F9 the capture models pass the model check (`Timing model validation`_). The block's own setup and hold in capture mode have not been measured on F9, because sign-off run W3 timed the functional and shift modes only. ``scripts/check_clocks.tcl`` (``make check-clocks``), run on F9 with W3's parasitics, now holds ``scan_clk`` in shift and capture to the 80 ps skew limit over every register and macro of the four trees, and it fails on F9 at SS. There ``scan_clk`` arrives from 424.3 ps (``u_d2hbuf.u_bank2.u_macro/clk``) to 536.5 ps (``u_regs.hold_addr_q[11]``), a skew of 112.2 ps, in both modes. At TT the skew is 73.8 ps and at FF 50.0 ps, both within the limit. F9 was built before the ECO step that trims the trees' scan legs on the extracted wires was added (see "Timing of scan paths" in :doc:`scan`).

Known limits
------------

Two rows stand in ``signoff/pending`` for F9:

- ``overflow_before_route``: 1 track of global-route overflow on 1 edge at (185.5, 149.1) um, at the south mouth of agent 0's channel between its two SRAMs, before detailed routing of F9. Pin placement, soft blockages at the channel mouths, the routability target and a reroute after repair each left 0 to 31 tracks of overflow at the agent channels' mouths across seeds (``runs/global_route_pins.rst``). The number of nets that cross that strip has not been measured on F9. Detailed routing then finished with 0 violations, and sign-off's routing, DRC and LVS checks passed in run W3.
- ``power_full_load``: full-load standard-cell power at TT is 40.31 mW against the release 1.1 target of 40.0 mW (``scripts/power_ratio.tcl`` in the ``make signoff`` of W3).

Two further misses of F9 are not yet in that file:

- The ``scan_clk`` skew is 112.2 ps at SS in shift and capture against 80 ps, so ``scripts/check_clocks.tcl`` fails on F9 (see `Test timing`_).
- Sign-off has not timed F9 in capture mode.

Limits of the hand-off itself:

- The models relate the agent pins to clk_link, so the top needs the multicycle paths of `Using the timing models`_ on them.
- The SRAM cells are empty in the GDS, because the kit has no layout for them.
- The three SPEF files hold one extraction, since the kit has one set of RC rules.
- The hand-off's timer and sign-off's differ on the same path. The worst functional setup path of sign-off at SS, ``u_port3.u_d2h.dat_wtog_q[2]`` to ``u_d2hbuf.held_q[1][6]`` (clk_div4 to clk_link), has +91.6 ps in ``flow/handoff_signoff.tcl`` on F9 (``crossings_func_SS.tsv``) and +100.8 ps in sign-off's slack check of run W3. The cause of the 9.2 ps difference has not been traced.
