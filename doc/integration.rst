Integration notes
=================

These notes are for the engineer who places Pukeko-DCOH in the chip top, once per CXL port. Release 1.1 (layout F9) changed the layout: ``make handoff HANDOFF_RUN=F9`` built its views and its timing-model check passed, and :doc:`crossings` is regenerated from it, but the figures in the sections below are still those of run F8 (release 1.0) and have not yet been regenerated from F9; the constraint changes of 1.1 are described where they apply. Every figure below comes from a script run on the layout of run F8 (``build/dcoh/6_final.def``, SHA-256 e99f8b947930, see ``runs/runs.rst``), or from the whole sign-off run W2 on that layout, and names the script and the run. ``make handoff HANDOFF_RUN=F8`` writes the views and the figure files into ``build/handoff/``; run it again on a new layout, with that layout's run name, and the same files give the new figures. ``build/handoff/layout.txt`` names the run and holds the hashes of the DEF, GDS and netlist that the views were made from.

The block is signed off. The whole sign-off run W2 on the layout of run F8 gave SIGNOFF PASS with 28 checks passed, and the project's own checks passed in the same ``make signoff``. The one row still open is given in `Known limits`_.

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
     - abstract, ``CLASS BLOCK``, 323.136 by 203.85 um, origin at the die's lower left corner
     - Place it as a macro. Every pin is the layout's own shape on its layer at the die edge, the supply pins are the M7 straps, and M1 to M7 are blocked over the whole block, so the top routes over it on M8 and M9 only. ``flow/handoff.tcl`` reads the file back and fails if any of this differs from the layout.
   * - ``dcoh_func_SS.lib``, ``_TT``, ``_FF``; ``dcoh_shift_SS.lib``, ``_TT``, ``_FF``
     - timing model (Liberty, cell ``dcoh``, library ``dcoh_MODE_CORNER``), one per mode and corner
     - Read the one of the mode and corner being timed (see `Using the timing models`_).
   * - ``dcoh.v``
     - gate-level netlist of the final layout, with the 25,807 scan flops and the scan ports, without taps and fill
     - For flat timing, simulation and equivalence at the top. ``flow/handoff.tcl`` checks that it holds the layout's scan flops and declares the scan ports.
   * - ``dcoh_SS.spef``, ``_TT``, ``_FF``
     - parasitics of ``dcoh.v``, extracted from the routed layout with the kit's rules and the platform's via resistances
     - Read with ``read_spef -path`` the block's instance for flat timing. The kit has one set of RC rules, so the three files hold the same extraction, named by corner for the top's scripts.
   * - ``dcoh_func_SS.sdc`` and the other five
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
   * - ``validation/timing_model.json``
     - the validation of the models against the block
     - See `Timing model validation`_.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` from the flat block on its extracted parasitics, with one corner loaded and the mode's constraints read without ``set_driving_cell`` (``::dcoh_no_drivers``), so the top's own drivers at the boundary are the only ones counted. The model's clock pins are ``clk_link`` and ``pclk`` in functional mode and ``scan_clk`` in shift mode.

- **Functional mode** (``dcoh_func_*.lib``): ``scan_mode`` and ``scan_en`` are held low, so they have no arcs; tie them low. The link and agent pins are related to ``clk_link`` and the APB pins to ``pclk``. The divided clocks are made inside the block and do not appear in the model, so the arcs of agent pins count from the ``clk_link`` edge at which the block's divided clock rises. Clock your agents on clocks whose edges are those of the block's divided clocks (see `Divider phase and the agents' clocks`_), and give the top's timer the true capture and launch edges with multicycle paths on the block's agent pins: for paths into ``agt0_*`` and ``agt1_*`` pins, ``set_multicycle_path 2 -setup -end`` and ``set_multicycle_path 1 -hold -end``; for paths out of them, ``set_multicycle_path 2 -setup -start`` and ``set_multicycle_path 1 -hold -start``; for agents 2 and 3 the same with 4 and 3. Without them the timer captures every agent path at the next ``clk_link`` edge, 1 ns after the launch, where the block allows 2 or 4 ns.
- **Shift mode** (``dcoh_shift_*.lib``): ``scan_mode`` and ``scan_en`` are held high, and every pin is related to ``scan_clk`` at 100 MHz.
- **Propagated clocks**: time the top with its clocks propagated. The model's arcs hold the block's own clock tree from the pin; with ideal clocks, the timer takes that tree back out of the arcs (it counts minus the model's ``min_clock_tree_path`` or ``max_clock_tree_path`` as the ideal clock network delay).
- **Derates**: the model's delay arcs (clock to output) are written without the 5% on-chip-variation derate, and the top's derate applies to them; its setup and hold arcs already hold the block's derates. Time the top with the derates that sign-off requires, early 0.95 and late 1.05 on cells and nets, and the model gives the block's figures. Do not derate the model's checks again.
- **Resets**: ``rst_link_n``, ``rst_agtN_n`` and ``presetn`` have setup arcs and no hold arcs, because the block bounds them with ``set_max_delay 1000 -ignore_clock_latency`` and a hold false path. Drive them asynchronously and bound them the same way at the top.
- ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to`` (the timer warns of this). In this block those are the exceptions between ``pclk`` and the link-side clocks, which cover paths between registers inside the block alone, and the shift mode's false path into the scan flops' D pins. ``flow/handoff_timing.tcl`` takes the flops' CLK to D arcs out of the shift models instead, so that those models, like the block, give the link, agent and APB inputs no arcs in shift mode: in shift only ``scan_in`` is captured.
- **Scan ends in functional mode**: the block times each ``scan_in[N]`` and ``scan_out[N]`` against the clock of its own chain (``clk_link``, a divided clock or ``pclk``) with the link budgets, so the ends of the divided chains appear in the models against ``clk_link`` as the agent pins do, and those of the ``pclk`` chain against ``pclk``. Functional use neither drives nor reads them.

Timing model validation
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model.tcl`` (``make check-timing-model``, the last step of ``make handoff``) times, for each mode at SS and FF, the flat block on parasitics that it extracts itself from the layout, with the constraints as the models were written, and the model as one cell behind a wrapper with the block's ports, propagated clocks, the block's loads and its derates. At every pin of each group (``lnk_*``, ``agt0_*`` to ``agt3_*``, ``apb_*``) it measures the input setup arc (data delay from the pin less the capture clock latency, plus the setup time), the input hold arc, and the latest and earliest clock-to-output arrival. It fails where the worst figure of a group differs between block and model by more than the tolerance, where a pin has a figure in one and not in the other, and where a file, session or report cannot be read.

The tolerance is 2 ps or 0.5% of the block's figure, whichever is larger. The output arcs are tables over load that the timer interpolates at the 5 fF (link, APB) and 10 fF (agents) loads, which costs up to about 1 ps; the input arcs are read at their tables' first point, and their groups' worst figures agree to 0.1 ps.

On run F8 (``build/handoff/validation/timing_model.json``) all 96 group figures pass, at 3,612 pins in both views with none in one only. The largest difference of a group's worst figure is +1.3 ps (``agt2_*`` latest output in shift mode at SS, model 904.5 ps against 903.1 ps). In functional mode at SS the worst input setup arcs are, for instance, 117.3 ps on the link, 300.5 and 276.7 ps on agents 0 and 1, 575.7 and 396.7 ps on agents 2 and 3 and 552.6 ps on APB, within 0.03 ps in both views. At single pins the model and the block differ by more than 2 ps in two places, both in input setup at SS: ``lnk_d2h_req_ready`` by 4.5 ps in functional and 4.1 ps in shift mode, and ``agt1_h2d_dat_ready`` by 3.6 ps in both modes. Neither is its group's worst.

The bad-input case ``tests/cases/timing_model_no_parasitics.tcl`` (in ``tests/cases/run_cases.sh layout``) writes the functional model at SS without the parasitics; in ``make signoff`` of run F8 the check fails on all 24 figures of that scene, the link's latest output for instance at 510.4 ps against the block's 710.2 ps. On the layout of run F5, a model written with ``set_driving_cell`` left in the constraints came out identical to the delivered one with the place-and-route tool (tools/README.rst), which leaves the boundary drivers out of the arcs; the views are still written without them.

Pins
----

From ``build/handoff/pins.txt`` (``flow/handoff.tcl``, run F8). The link layer abuts the west edge.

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

Drive ``clk_link`` from the link layer's clock and ``pclk`` from the APB clock; in test, ``scan_clk`` from the tester. The divided clocks are made inside the block and are not brought out.

Latencies
~~~~~~~~~

The table gives each clock's latency from the block's clock pin to its sinks (the register clock pins and, for clk_link, the SRAM clock pins), each sink's latency taken midway between its early and late arrival as the port budgets count it, then the earliest early and the latest late arrival at the same sinks with the 5% derates. It is ``build/handoff/clock_latency.txt`` of run F8 (``flow/handoff_timing.tcl``), in ps, with an ideal edge at the pin and no driver, so the top's own clock driver and its slew come on top; the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on each clock pin give the latency over the pin's transition. The README's insertion figures (at most 337.3 ps on clk_link at SS, ``scripts/check_clocks.tcl`` on the parasitics of run W2) are latest late arrivals with sign-off's BUFx4 driver at the pin, which adds about 10 ps.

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
     - 266.8 / 281.3 / 303.9
     - 246.8 / 326.8
     - 180.2 / 191.4 / 207.8
     - 168.2 / 223.2
   * - func
     - clk_div2 (from the clk_link pin)
     - 3,890
     - 305.6 / 318.1 / 331.6
     - 282.2 / 357.7
     - 201.5 / 213.8 / 226.5
     - 187.4 / 243.6
   * - func
     - clk_div4 (from the clk_link pin)
     - 3,350
     - 303.6 / 312.2 / 320.9
     - 279.9 / 345.6
     - 198.7 / 207.2 / 216.9
     - 184.1 / 233.0
   * - func
     - pclk
     - 79
     - 114.5 / 115.3 / 116.4
     - 105.2 / 125.2
     - 74.1 / 75.5 / 77.3
     - 68.4 / 82.7
   * - shift
     - scan_clk
     - 25,820
     - 384.1 / 399.4 / 463.0
     - 357.0 / 494.1
     - 218.6 / 235.1 / 263.3
     - 204.2 / 279.8

Balance the top's tree against the mean: the block's port budgets (400 ps outside the block on the link, 1.0 ns on agents 0 and 1, 2.0 ns on agents 2 and 3, 4.5 ns on APB, at most and at least 0) count from the mean clock arrival at the block's registers. A top register that talks to a link pin should therefore see clk_link about 281 ps (SS) or 191 ps (FF) after the block's clk_link pin does. An agent register should see its agent clock about 318 ps for agents 0 and 1 and 312 ps for agents 2 and 3 (SS), or 214 and 207 ps (FF), after the block's clk_link pin. In shift mode the scan_clk tree spreads over 79 ps at SS, and the shift runs at 100 MHz, where that costs nothing.

Divider phase and the agents' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block divides clk_link by 2 and by 4 inside, by gates that pass chosen clk_link edges, so every divided edge is a clk_link edge (see :doc:`clocks`). ``div_sync`` is a clk_link register output, high in the link cycle that ends on a common rising edge of both divided clocks. If that edge is E, the 500 MHz clock (agents 0 and 1) rises at E and every two link cycles from it, and the 250 MHz clock (agents 2 and 3) at E and every four. Make each agent's clock from clk_link with a divider of your own, and load that divider's phase from ``div_sync``, sampled on clk_link, so that its rising edges are those of the block's divided clocks. The divider's phase is cleared in the first cycle of a link reset, and the reset is synchronised, so the phase can differ from one ``rst_link_n`` to the next: align the agents' clocks again after every link reset, before the agents start to transfer. ``div_sync`` has the link budget (400 ps) and, in the model, a clock-to-output arc from clk_link like any link output.

Skew at the crossings
~~~~~~~~~~~~~~~~~~~~~

Every path between clk_link and a divided clock is timed at its true edges, with one link period in either direction, and pclk crosses only through the synchronisers of the registers and resets. The widest gap between any clk_link flop and any divided-clock flop of the crossings is 67.5 ps to clk_div2 and 55.5 ps to clk_div4 at SS, 48.5 and 40.0 ps at FF, against 80 ps (``scripts/check_clocks.tcl`` in ``make signoff`` of run F8, on the parasitics of run W2). The cross-domain path groups with their worst slack and their exceptions are in :doc:`crossings`. On run F8 the least setup slack between registers is +89.4 ps (clk_div4 to clk_link) at SS and the least hold slack +27.6 ps (clk_link to clk_div4) at FF.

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

The supply pins are 30 straps of ``VDD`` and 30 of ``VSS`` on M7, 0.544 um wide at a pitch of 10.8 um, each running the height of the core (``flow/power.tcl``, ``build/handoff/pins.txt``). Connect them from M8 with vias on the straps; M8 and M9 are free over the block.

The block's static IR drop, with ideal supplies on all 30 straps of each rail, is 0.83% (5.81 mV) on VDD and 0.64% (4.46 mV) on VSS, against its share of 3% per rail. These are from sign-off's ``ir`` check in the whole sign-off run W2 on the layout of run F8, with the power of its own workload simulation. The drop in the top's grid down to the M7 straps comes on top of these figures. The SRAM macros' power is assumed, as the requirements state and ``signoff/dcoh.limits.toml`` gives it, at 3 mW for each of the eight 64x256, 4 mW for each of the four 256x128 and 1 mW for the 128x64, 41 mW in all at full activity.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. In test, ``scan_mode`` high clocks every flop of the block from ``scan_clk`` and ``scan_en`` high shifts the 16 chains from ``scan_in[N]`` to ``scan_out[N]`` (see :doc:`scan`). ``scripts/scan_chains.py`` in ``make signoff`` of run F8 finds 16 chains with 25,807 flops and no lockup latch on the final DEF:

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

A full load therefore takes 1,849 ``scan_clk`` cycles. The scan flops have only an inverted output, so a chain of odd length returns its input inverted. Chains 4, 8 and 9 (even lengths) do not invert, and the other thirteen do. Time the test with the shift models (``dcoh_shift_*.lib``). In functional mode each scan port is timed against the clock of its chain with the link budgets, and ``scan_out`` shows the last flop of its chain. Shift mode leaves the D pins of the scan flops untimed, since ``scan_en`` high keeps them from being sampled (:doc:`scan`).

Known limits
------------

One row stands in ``signoff/pending``:

- ``overflow_before_route``: 1 track of global-route overflow on 1 edge at (157.3, 4.6) um, on the south edge under agent 2's first SRAM, before detailed routing of run F8. About 720 nets (agent 2's H2D data out and agent 3's D2H data in) cross that strip against about 800 tracks. Pin placement, soft blockages at the channel mouths, the routability target and a reroute after repair each left 0 to 31 tracks of overflow there across seeds (``runs/global_route_pins.rst``). Detailed routing then finished with 0 violations, and sign-off's routing, DRC and LVS checks passed in run W2.

Limits of the hand-off itself:

- The models relate the agent pins to clk_link, so the top needs the multicycle paths of `Using the timing models`_ on them.
- The SRAM cells are empty in the GDS; the kit has no layout for them.
- The three SPEF files hold one extraction, since the kit has one set of RC rules.
- The hand-off's timer and sign-off's differ by 1 to 2 ps on the same path: the worst functional setup path at SS, ``scan_in[6]`` to ``u_regs.hold_addr_q[11]``, has 42.7 ps in ``flow/handoff_signoff.tcl`` on run F8 and 41.3 ps in sign-off's slack check of run W2.
