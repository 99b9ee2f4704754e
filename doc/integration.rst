Integration notes
=================

These notes are for the engineer who places Pukeko-DCOH in the chip top, once per CXL port. Every figure below comes from a script run on the layout of run F5 (``build/dcoh/6_final.def``, SHA-256 da3f19d7198d, see ``runs/runs.rst``) and names the script and the run. ``make handoff HANDOFF_RUN=F5`` writes the views and the figure files into ``build/handoff/``; run it again on a new layout, with that layout's run name, and the same files give the new figures. ``build/handoff/layout.txt`` names the run and holds the hashes of the DEF, GDS and netlist that the views were made from.

The block is not signed off: see `Known limits`_.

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
     - gate-level netlist of the final layout, with the 23,446 scan flops and the scan ports, without taps and fill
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
- **Propagated clocks**: time the top with its clocks propagated. The model's arcs hold the block's own clock tree from the pin; with ideal clocks, laypnr takes that tree back out of the arcs (it counts minus the model's ``min_clock_tree_path`` or ``max_clock_tree_path`` as the ideal clock network delay).
- **Derates**: the model's delay arcs (clock to output) are written without the 5% on-chip-variation derate, and the top's derate applies to them; its setup and hold arcs already hold the block's derates. Time the top with the derates that sign-off requires, early 0.95 and late 1.05 on cells and nets, and the model gives the block's figures. Do not derate the model's checks again.
- **Resets**: ``rst_link_n``, ``rst_agtN_n`` and ``presetn`` have setup arcs and no hold arcs, because the block bounds them with ``set_max_delay 1000 -ignore_clock_latency`` and a hold false path. Drive them asynchronously and bound them the same way at the top.
- ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to`` (laypnr's warning LPN-0006). In this block those are only the exceptions between ``pclk`` and the link-side clocks. They cover paths between registers inside the block and, in functional mode, the pclk chain's scan pins ``scan_in[5]`` and ``scan_out[5]``, which functional use neither drives nor reads; no other pin's arc is affected.

Timing model validation
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model.tcl`` (``make check-timing-model``, the last step of ``make handoff``) times, for each mode at SS and FF, the flat block on parasitics that it extracts itself from the layout, with the constraints as the models were written, and the model as one cell behind a wrapper with the block's ports, propagated clocks, the block's loads and its derates. At every pin of each group (``lnk_*``, ``agt0_*`` to ``agt3_*``, ``apb_*``) it measures the input setup arc (data delay from the pin less the capture clock latency, plus the setup time), the input hold arc, and the latest and earliest clock-to-output arrival. It fails where the worst figure of a group differs between block and model by more than the tolerance, where a pin has a figure in one and not in the other, and where a file, session or report cannot be read.

The tolerance is 2 ps or 0.5% of the block's figure, whichever is larger. The output arcs are tables over load that the timer interpolates at the 5 fF (link, APB) and 10 fF (agents) loads, which costs up to about 1 ps; the input arcs are read at their tables' first point and agree to 0.03 ps.

On run F5 (``build/handoff/validation/timing_model.json``) all 96 group figures pass, at 3,612 pins in both views with none in one only. The largest difference of a group's worst figure is +1.1 ps (``agt1_*`` latest output at SS, model 756.4 ps against 755.3 ps); in functional mode at SS the worst input setup arcs are, for instance, 181.4 ps on the link, 288.6 and 290.7 ps on agents 0 and 1, 533.1 and 452.3 ps on agents 2 and 3 and 563.5 ps on APB, the same in both views. At single pins the model is more pessimistic than the block in three places, always in setup: ``lnk_d2h_dat_ready`` by 21.1 ps at SS and 6.8 ps at FF, ``lnk_d2h_req_ready`` by 7.0 ps at SS and ``agt2_h2d_dat_ready`` by 3.4 ps at SS; none of them is its group's worst.

The bad-input case ``tests/cases/timing_model_no_parasitics.tcl`` (in ``tests/cases/run_cases.sh layout``) writes the functional model at SS without the parasitics; the check fails on all 24 figures of that scene, the link's latest output for instance at 498.4 ps against the block's 712.3 ps. A model written with ``set_driving_cell`` left in the constraints came out identical to the delivered one with laypnr 0.25.0, which leaves the boundary drivers out of the arcs; the views are still written without them.

Pins
----

From ``build/handoff/pins.txt`` (``flow/handoff.tcl``, run F5). The link layer abuts the west edge.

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
   * - ``pclk``, ``presetn``, ``scan_en``
     - 1 each
     - east
     - M4
   * - ``scan_clk``, ``scan_mode``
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

The table gives each clock's latency from the block's clock pin to its sinks (the register clock pins and, for clk_link, the SRAM clock pins), each sink's latency taken midway between its early and late arrival as the port budgets count it, then the earliest early and the latest late arrival at the same sinks with the 5% derates. It is ``build/handoff/clock_latency.txt`` of run F5 (``flow/handoff_timing.tcl``), in ps, with an ideal edge at the pin and no driver, so the top's own clock driver and its slew come on top; the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on each clock pin give the latency over the pin's transition. The README's insertion figures (348.2 ps on clk_link at SS) are latest late arrivals with sign-off's BUFx4 driver at the pin, which adds about 10 ps.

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
     - 16,140
     - 278.1 / 292.0 / 310.4
     - 254.1 / 338.0
     - 185.3 / 196.7 / 220.6
     - 170.1 / 239.3
   * - func
     - clk_div2 (from the clk_link pin)
     - 3,890
     - 310.2 / 323.4 / 336.2
     - 284.5 / 363.8
     - 198.8 / 208.4 / 219.5
     - 183.1 / 236.6
   * - func
     - clk_div4 (from the clk_link pin)
     - 3,350
     - 312.9 / 322.1 / 333.1
     - 287.5 / 361.0
     - 203.0 / 211.0 / 221.9
     - 187.3 / 239.5
   * - func
     - pclk
     - 79
     - 111.8 / 113.6 / 116.2
     - 103.4 / 125.7
     - 72.7 / 74.0 / 76.2
     - 67.5 / 82.0
   * - shift
     - scan_clk
     - 23,459
     - 148.4 / 386.0 / 425.1
     - 138.2 / 462.0
     - 87.6 / 221.9 / 259.6
     - 81.8 / 281.8

Balance the top's tree against the mean: the block's port budgets (400 ps outside the block on the link, 1.0 ns on agents 0 and 1, 2.0 ns on agents 2 and 3, 4.5 ns on APB, at most and at least 0) count from the mean clock arrival at the block's registers. A top register that talks to a link pin should therefore see clk_link about 292 ps (SS) or 197 ps (FF) after the block's clk_link pin does, and an agent register its agent clock about 323 ps (SS) or 210 ps (FF) after the block's clk_link pin. In shift mode the scan_clk tree spreads over 277 ps at SS, because the pclk tree is short; the shift runs at 100 MHz, where that costs nothing.

Divider phase and the agents' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block divides clk_link by 2 and by 4 inside, by gates that pass chosen clk_link edges, so every divided edge is a clk_link edge (see :doc:`clocks`). ``div_sync`` is a clk_link register output, high in the link cycle that ends on a common rising edge of both divided clocks. If that edge is E, the 500 MHz clock (agents 0 and 1) rises at E and every two link cycles from it, and the 250 MHz clock (agents 2 and 3) at E and every four. Make each agent's clock from clk_link with a divider of your own, and load that divider's phase from ``div_sync``, sampled on clk_link, so that its rising edges are those of the block's divided clocks. The divider's phase is cleared in the first cycle of a link reset, and the reset is synchronised, so the phase can differ from one ``rst_link_n`` to the next: align the agents' clocks again after every link reset, before the agents start to transfer. ``div_sync`` has the link budget (400 ps) and, in the model, a clock-to-output arc from clk_link like any link output.

Skew at the crossings
~~~~~~~~~~~~~~~~~~~~~

Every path between clk_link and a divided clock is timed at its true edges, with one link period in either direction, and pclk crosses only through the synchronisers of the registers and resets. The widest gap between any clk_link flop and any divided-clock flop of the crossings is 62.4 ps to clk_div2 and 59.5 ps to clk_div4 at SS, 36.4 and 39.3 ps at FF, against 80 ps (``scripts/check_clocks.tcl`` on run F5 with its own extraction). The cross-domain path groups with their worst slack and their exceptions are in :doc:`crossings`: on run F5 the least setup slack between registers is +63.2 ps (clk_div4 to clk_link) at SS and the least hold slack +25.6 ps (clk_link to clk_div4) at FF.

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

The block's static IR drop, with ideal supplies on all 30 straps of each rail, is 1.16% (8.14 mV) on VDD and 1.05% (7.33 mV) on VSS, against its share of 3% per rail: sign-off's ``ir`` check alone on run F5 (``signoff run signoff/dcoh.toml --only ir``), with the power of its own workload simulation of the final netlist. Run W1 had measured 0.67% and 0.88% on the layout of run F4. The drop in the top's grid down to the M7 straps comes on top of these figures. The SRAM macros' power is assumed, as the requirements state and ``signoff/dcoh.limits.toml`` gives it, at 3 mW for each of the eight 64x256, 4 mW for each of the four 256x128 and 1 mW for the 128x64, 41 mW in all at full activity.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. In test, ``scan_mode`` high clocks every flop of the block from ``scan_clk`` and ``scan_en`` high shifts the 16 chains from ``scan_in[N]`` to ``scan_out[N]`` (see :doc:`scan`). ``scripts/scan_chains.py`` on the final DEF of run F5 finds 16 chains with 23,446 flops and no lockup latch:

.. list-table::
   :header-rows: 1

   * - tree
     - chains (``scan_in``/``scan_out`` index)
     - flops a chain
   * - clk_link
     - 0, 2, 4, 6, 7, 10, 11, 13, 14, 15
     - 1,612 to 1,613
   * - clk_div2
     - 3, 8, 9
     - 1,296 to 1,297
   * - clk_div4
     - 1, 12
     - 1,675
   * - pclk
     - 5
     - 79

A full load therefore takes 1,675 ``scan_clk`` cycles. The scan flops have only an inverted output, so a chain of odd length returns its input inverted: chains 6, 7, 9 and 14 (even lengths) do not invert, the other twelve do. Time the test with the shift models (``dcoh_shift_*.lib``). In functional mode the scan ports are timed against clk_link with the link budgets, and ``scan_out`` shows the last flop of its chain.

Known limits
------------

The rows of ``signoff/pending`` when these notes were written, each with its figure:

- ``dcoh:record``: ``runs/signoff.csv`` has no row yet; the whole sign-off run W1 (79 minutes, on the layout of run F4) passed every other check, and no whole run of F5 has been made.
- ``clock_insertion_f4``: 354.9 ps on clk_link at the clock pin of ``u_d2hbuf.u_bank2`` at SS on the layout of run F4, which W1 read, against 350 ps; run F5, whose views these notes describe, gives 348.2 ps.
- ``review_s2``: the second review's case S2 is not built in the RTL of run F5: a snoop that the agent accepted but had not answered when it is reset is answered by nobody, and a response still in the port's staging at the reset is lost.
- ``review_s3``: case S3 is not built in the RTL of run F5: a write pull absorbed by an orphan entry gets no data line, so the host's write does not complete.
- ``lock_cells``: the locked limit of 96,000 cells is twice the requirements' planned size of about 48,000 placed cells; the design synthesizes to 85,506 cells and places at 95,816.

Limits of the hand-off itself:

- The models relate the agent pins to clk_link, so the top needs the multicycle paths of `Using the timing models`_ on them.
- The SRAM cells are empty in the GDS; the kit has no layout for them.
- The three SPEF files hold one extraction, since the kit has one set of RC rules.
- The hand-off's timer (laypnr) and sign-off's differ by a few ps on the same path: the worst functional setup path at SS, ``u_regs.apb_rdata_q[1]`` to ``scan_out[5]``, has 63.1 ps in ``flow/handoff_signoff.tcl`` and 61.1 ps in sign-off's slack check of run F5.
