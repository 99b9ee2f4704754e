Integration notes
=================

These notes are for the engineer who places Pukeko-DCOH in the chip top, once per CXL port. Every figure below is of release 1.3, the layout of run E1 (``build/dcoh/7_eco.def``, SHA-256 b080f9f3c5e1, see ``runs/runs.rst``, ``runs/release_1_3.rst`` and ``runs/signoff_w5.rst``), and names the script and the run that made it. E1 is F10, the layout of release 1.2 (``build/dcoh/6_final.def``, SHA-256 a6b986b7d527, built from a clean checkout at commit 970ee20), with one metal-only change on its final database: ``eco/scan_enable.tcl`` moves the test enable of the 993 leaf clock gates from ``scan_mode`` to ``scan_en`` (see `Scan`_). The figures come from E1's hand-off, with timing models for three modes (functional, shift and capture), from the whole sign-off run W5 of ``signoff/dcoh_eco.toml`` on that layout, and from the project's own checks in the ``make signoff`` of W5.

``make handoff HANDOFF_RUN=NAME`` writes the views and the figure files into ``build/handoff/``, and ``layout.txt`` there names the run and holds the hashes of the DEF, GDS and netlist that the views were made from. The hand-off of E1 was built by ``make handoff HANDOFF_RUN=E1`` on E1's final layout, and it passed, the timing model check included (TIMING MODEL PASS). Its ``layout.txt`` holds the DEF hash that sign-off recorded in run W5 (``inputs`` of ``build/signoff/dcoh_eco/report.json``). The GDS hash differs: the hand-off's ``dcoh.gds`` (SHA-256 6e2e8fa47b2b) was written again after W5, while W5 recorded fa80f5ae86bc. The GDS header holds the time at which the file was written, and the copy that W5 read has since been overwritten, so the two files were not compared. Two GDS files streamed at different times from E1's DEF (the hand-off's and that of the release build) differ in their raw hash and are equal once their date records are zeroed. To refresh these notes from a new layout, run

.. code-block:: text

   python3 scripts/integration_figures.py --handoff build/handoff --report build/signoff/dcoh_eco/report.json --checks build/dcoh/checks

which prints each figure below with the file and key that it comes from, and fails on a missing file or a figure that it cannot read. The global-route overflow of `Known limits`_ is read from the router's log instead.

E1 passes sign-off in all three modes. The whole sign-off run W5 gave SIGNOFF PASS with 29 checks passed. Among them, the frozen check against F10's final database found no cell added, removed, resized or moved and 450 nets routed again, and the slack check timed the functional, shift and capture modes at SS, TT and FF and passed all 54 items (``build/signoff/dcoh_eco/report.json``). The project's own checks in the same ``make signoff`` passed: the clock check, utilization, threshold mix, the chain list, the scan shift simulation of all 16 chains, the scan enable check, the capture simulation on four seeds, the four-state reset simulation on the RTL and the synthesized netlist, the idle power ratio and the 8 bad-input cases of the layout (the output of that ``make signoff``, with its files in ``build/dcoh/checks/``). The change's netlist check (``scripts/check_eco_netlist.py``) joined ``make signoff`` after W5 had started, and it passed when run alone on the same files. The clock slew check reports CLOCK SLEW NOT LIMITED, since the constraints set no slew limit on clock paths. Three targets stay open in ``signoff/pending``, given in `Known limits`_.

Views
-----

``make handoff`` builds everything below from the final layout after the change (``$(BUILD)/7_eco.*``), emptying ``build/handoff/`` first. The scripts are ``flow/handoff.tcl`` (abstract, netlist check, parasitics), ``flow/handoff_timing.tcl`` (timing model and clock latencies) and ``flow/handoff_signoff.tcl`` (constraints and cross-domain slacks), each mode and corner in a session of its own with that corner's views alone loaded, and then ``scripts/check_timing_model.tcl`` (see `Timing model validation`_).

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how to use it
   * - ``dcoh.gds``
     - the final layout with the kit's standard-cell layouts merged in (``flow/gds_merge.py``), top cell ``dcoh``; the same file that sign-off judges
     - Merge it into the top's GDS. The 13 SRAM cells (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram7_128x64``) are empty, because the kit ships only their abstracts: the top merges the SRAM layouts under those cell names.
   * - ``dcoh.lef``
     - abstract, ``CLASS BLOCK``, 323.136 by 203.85 um on E1, origin at the die's lower left corner
     - Place it as a macro. Every pin is the layout's own shape on its layer at the die edge, the supply pins are the M7 straps, and M1 to M7 are blocked over the whole block, so the top routes over it on M8 and M9 only. ``flow/handoff.tcl`` reads the file back and fails if any of this differs from the layout.
   * - ``dcoh_func_SS.lib``, ``_TT``, ``_FF``; ``dcoh_shift_SS.lib``, ``_TT``, ``_FF``; ``dcoh_capture_SS.lib``, ``_TT``, ``_FF``
     - timing model (Liberty, cell ``dcoh``, library ``dcoh_MODE_CORNER``), one per mode and corner
     - Read the one of the mode and corner being timed (see `Using the timing models`_).
   * - ``dcoh.v``
     - gate-level netlist of the final layout, with the scan ports and the 25,807 scan flops of E1, without taps and fill
     - For flat timing, simulation and equivalence at the top. ``flow/handoff.tcl`` checks that it holds the layout's scan flops and declares the scan ports. The leaf clock gates' test enables are on ``scan_en`` and the root gates' on ``scan_mode``, so an equivalence check against the RTL must hold both at 0.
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
- **Capture mode** (``dcoh_capture_*.lib``): ``scan_mode`` is held high and ``scan_en`` is left free, and every pin is related to ``scan_clk`` at 100 MHz. The primary inputs, ``scan_in`` and ``scan_en`` have setup and hold arcs, and the outputs have clock-to-output arcs, because capture mode times every D pin of the block. The arcs of ``scan_en`` cover its paths to the SE pins of the flops and of the 993 leaf clock gates. Use these models to time the top's test paths into and out of the block in the capture cycle (see `Test timing`_).
- **Propagated clocks**: time the top with its clocks propagated. The model's arcs hold the block's own clock tree from the pin; with ideal clocks, the timer takes that tree back out of the arcs (it counts minus the model's ``min_clock_tree_path`` or ``max_clock_tree_path`` as the ideal clock network delay).
- **Derates**: the model's delay arcs (clock to output) are written without the 5% on-chip-variation derate, and the top's derate applies to them; its setup and hold arcs already hold the block's derates. Time the top with the derates that sign-off requires, early 0.95 and late 1.05 on cells and nets, and the model gives the block's figures. Do not derate the model's checks again.
- **Resets**: ``rst_link_n``, ``rst_agtN_n`` and ``presetn`` have setup arcs and no hold arcs, because the block bounds them with ``set_max_delay 1000 -ignore_clock_latency`` and a hold false path. Drive them asynchronously and bound them the same way at the top.
- ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to`` (the timer warns of this). In this block those are the exceptions between ``pclk`` and the link-side clocks, which cover paths between registers inside the block alone, the shift mode's false path into the scan flops' D pins and, from E2, the functional mode's multicycle paths from the agents' response pins (see `Snoop credits`_). ``flow/handoff_timing.tcl`` takes the flops' CLK to D arcs out of the shift models instead, so that those models, like the block, give the link, agent and APB inputs no arcs in shift mode: in shift only ``scan_in`` is captured. Capture mode has no such exception: ``exceptions_capture_*.tsv`` of E1's hand-off lists only the reset bound and its hold false path, both from ports, so the capture models leave nothing out.
- **Scan ends in functional mode**: the block times each ``scan_in[N]`` and ``scan_out[N]`` against the clock of its own chain (``clk_link``, a divided clock or ``pclk``) with the link budgets, so the ends of the divided chains appear in the models against ``clk_link`` as the agent pins do, and those of the ``pclk`` chain against ``pclk``. Functional use neither drives nor reads them.

Timing model validation
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model.tcl`` (``make check-timing-model``, the last step of ``make handoff``) times, for each mode at SS and FF, the flat block on parasitics that it extracts itself from the layout, with the constraints as the models were written, and the model as one cell behind a wrapper with the block's ports, propagated clocks, the block's loads and its derates. At every pin of each group (``lnk_*``, ``agt0_*`` to ``agt3_*``, ``apb_*``, ``scan_in``, ``scan_out`` and ``scan_en``) it measures the input setup arc (data delay from the pin less the capture clock latency, plus the setup time), the input hold arc, and the latest and earliest clock-to-output arrival. It fails where the worst figure of a group differs between block and model by more than the tolerance, where a pin has a figure in one and not in the other, and where a file, session or report cannot be read. In capture mode it also fails where the block gives no figure that the mode must have: all four on the link, agent and APB groups, the input arcs on ``scan_in`` and ``scan_en`` and the output arrivals on ``scan_out``.

The tolerance is 2 ps or 0.5% of the block's figure, whichever is larger. The output arcs are tables over load that the timer interpolates at the 5 fF (link, APB) and 10 fF (agents) loads, which costs up to about 1 ps. The input arcs are read at their tables' first point, and on E1 their groups' worst figures agree to 0.15 ps.

On E1 (``validation/timing_model.json`` of its hand-off) all 148 group figures pass, in six scenes (each mode at SS and FF). Both views have figures at the same pins, none in one only: 3,644 pins in functional mode, 1,838 in shift mode and 3,645 in capture mode. The largest difference of a group's worst figure is +1.28 ps (``agt2_*`` latest output in shift and in capture mode at SS, model 888.2 ps against 887.0 ps). The worst input setup arcs of the block at SS are given below, in ps. The model agrees with each within 0.15 ps. In capture the worst ``scan_en`` arc ends at a leaf clock gate's SE pin (``clockgate$_21/SE``).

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
     - 138.5
     - 383.6
     - 376.9
     - 739.5
     - 416.5
     - 566.4
     - 126.3
     - no arc
   * - capture
     - 56.0
     - 339.3
     - 332.6
     - 683.3
     - 360.4
     - 293.8
     - -71.8
     - 572.8

In shift mode only ``scan_in`` has input arcs (-71.8 ps at SS, the same as in capture). The largest difference at a single pin is 3.98 ps, at ``agt1_h2d_dat_ready`` in input setup at SS, in functional and in capture mode. ``lnk_d2h_req_ready`` differs by 3.88 ps there in functional mode and by 2.93 ps in capture mode. Neither pin is its group's worst, and in every other group no pin differs by more than 1.39 ps.

The bad-input case ``tests/cases/timing_model_no_parasitics.tcl`` (in ``tests/cases/run_cases.sh layout``) writes the functional model at SS without the parasitics; in the ``make signoff`` of run W5 on E1 the check fails on all 28 figures of that scene, the link's latest output for instance at 499.8 ps against the block's 708.1 ps (``build/dcoh/checks/cases/timing_model_no_parasitics/check/timing_model.json``). On the layout of run F5, a model written with ``set_driving_cell`` left in the constraints came out identical to the delivered one with the place-and-route tool (tools/README.rst), which leaves the boundary drivers out of the arcs; the views are still written without them.

Pins
----

From ``pins.txt`` of E1's hand-off (``flow/handoff.tcl``). The link layer abuts the west edge.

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

The table gives each clock's latency from the block's clock pin to its sinks (the register clock pins and, for clk_link, the SRAM clock pins), each sink's latency taken midway between its early and late arrival as the port budgets count it, then the earliest early and the latest late arrival at the same sinks with the 5% derates. It is ``clock_latency.tsv`` of E1's hand-off (``flow/handoff_timing.tcl``, gathered by ``make handoff``, which also writes it as ``clock_latency.txt``), in ps, with an ideal edge at the pin and no driver, so the top's own clock driver and its slew come on top; the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables on each clock pin give the latency over the pin's transition. The file also holds the TT corner. The insertion delays of the clock check (at most 340.7 ps on clk_link at SS, ``scripts/check_clocks.tcl`` in the ``make signoff`` of W5, on W5's parasitics, ``build/dcoh/checks/clocks.json``) are latest late arrivals with sign-off's BUFx4 driver at the pin and on sign-off's parasitics, 11.5 ps above the latest late clk_link arrival of the table.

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
     - 261.4 / 286.2 / 305.9
     - 242.0 / 329.2
     - 179.0 / 193.3 / 208.0
     - 166.1 / 223.8
   * - func
     - clk_div2 (from the clk_link pin)
     - 3,890
     - 305.1 / 319.2 / 329.7
     - 284.3 / 355.5
     - 200.5 / 212.8 / 222.6
     - 187.0 / 239.1
   * - func
     - clk_div4 (from the clk_link pin)
     - 3,350
     - 302.6 / 317.0 / 323.9
     - 280.1 / 349.0
     - 200.1 / 208.4 / 215.6
     - 185.7 / 231.2
   * - func
     - pclk
     - 79
     - 102.7 / 103.4 / 104.4
     - 94.2 / 112.9
     - 63.5 / 65.1 / 66.9
     - 58.4 / 72.0
   * - shift
     - scan_clk
     - 25,820
     - 348.7 / 372.9 / 394.8
     - 324.5 / 421.3
     - 219.9 / 236.9 / 252.6
     - 205.4 / 270.9
   * - capture
     - scan_clk
     - 25,820
     - 348.7 / 372.9 / 394.8
     - 324.5 / 421.3
     - 219.9 / 236.9 / 252.6
     - 205.4 / 270.9

Balance the top's tree against the mean: the block's port budgets (400 ps outside the block on the link, 1.0 ns on agents 0 and 1, 2.0 ns on agents 2 and 3, 4.5 ns on APB, at most and at least 0) count from the mean clock arrival at the block's registers. A top register that talks to a link pin should therefore see clk_link about 286 ps (SS) or 193 ps (FF) after the block's clk_link pin does. An agent register should see its agent clock about 319 ps for agents 0 and 1 and 317 ps for agents 2 and 3 (SS), or 213 and 208 ps (FF), after the block's clk_link pin. In test, the port windows of the scan and capture constraints count from the mean scan_clk arrival, 372.9 ps at SS, 283.4 ps at TT and 236.9 ps at FF after the block's scan_clk pin (see `Test timing`_). The scan_clk sinks spread from 348.7 to 394.8 ps at SS. In shift mode no chain leaves its tree, but in capture mode scan_clk carries data between the four trees, where that spread counts against setup and hold.

Divider phase and the agents' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block divides clk_link by 2 and by 4 inside, by gates that pass chosen clk_link edges, so every divided edge is a clk_link edge (see :doc:`clocks`). ``div_sync`` is a clk_link register output, high in the link cycle that ends on a common rising edge of both divided clocks. If that edge is E, the 500 MHz clock (agents 0 and 1) rises at E and every two link cycles from it, and the 250 MHz clock (agents 2 and 3) at E and every four. Make each agent's clock from clk_link with a divider of your own, and load that divider's phase from ``div_sync``, sampled on clk_link, so that its rising edges are those of the block's divided clocks. The divider's phase is cleared in the first cycle of a link reset, and the reset is synchronised, so the phase can differ from one ``rst_link_n`` to the next: align the agents' clocks again after every link reset, before the agents start to transfer. ``div_sync`` has the link budget (400 ps) and, in the model, a clock-to-output arc from clk_link like any link output.

Skew at the crossings
~~~~~~~~~~~~~~~~~~~~~

Every path between clk_link and a divided clock is timed at its true edges, with one link period in either direction, and pclk crosses only through the synchronisers of the registers and resets. The widest gap between any clk_link flop and any divided-clock flop of the crossings is 67.2 ps to clk_div2 and 62.6 ps to clk_div4 at SS, 46.1 and 39.5 ps at FF, against 80 ps (``scripts/check_clocks.tcl`` in the ``make signoff`` of run W5 on E1, on W5's parasitics, ``clocks.json``). The cross-domain path groups with their worst slack and their exceptions are in :doc:`crossings`. On E1 the least setup slack between registers across clocks is +105.3 ps (clk_div2 to clk_link) at SS and the least hold slack +27.6 ps (clk_link to clk_div4) at FF (``crossings_func_SS.tsv`` and ``crossings_func_FF.tsv`` of E1's hand-off, ``flow/handoff_signoff.tcl``). In capture mode every register runs on scan_clk, so ``crossings_capture_*.tsv`` have no rows.

Snoop credits
-------------

From release 1.5 (layout E2) a request credit comes back when its snoop is loaded into the agent's port, not when the agent takes it, and the port holds up to two snoops behind the credits. Size the link layer's view as follows (see Snoop rate and request queue depth in :doc:`interface`):

- Never take a returned request credit as a sign that the agent took the snoop. An agent whose request ready is low holds its programmed request credits' worth of snoops in the block plus up to 2 in its port, as the open-snoop limit allows.
- Send against a returned credit promptly. At depth 4 with the reset credits, agents 0 and 1 take one snoop every two link cycles when the paid snoop is accepted within 4 link cycles after the credit pulse's edge, and the block's own loop uses 2 of them.
- Drive the agents' D2H response pins (``agtN_d2h_rsp_valid``, ``_uqid``, ``_opcode``) within the agent budget as before. The block reads them on clk_link only at the agent's edge, through multicycle paths of 2 link cycles for agents 0 and 1 and 4 for agents 2 and 3 (``constraints/dcoh_snoop_count.sdc``). The functional timing models hold these pins' setup and hold arcs against clk_link but not the exceptions, which are set with ``-to``. The multicycle paths that you set on every agent pin (`Using the timing models`_) give these pins the same 2 and 4 link cycles, with hold at the launch edge, so the top adds nothing for them.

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
     - Resets the APB side. An access in progress is abandoned, but its write can still take effect, as :doc:`interface` says. The reset itself leaves the configuration in use as it is.
   * - ``rst_link_n`` and ``presetn`` together
     - both low together for 16 clk_link cycles
     - Loads the configuration's reset values, as at power-up.

Order: at power-up, assert ``rst_link_n`` and ``presetn`` together, and hold both low together for at least 16 clk_link cycles, so that the configuration takes its reset values; clk_link and pclk must run during that time. An agent reset alone is safe at any time. Program ``CREDIT_N`` before the link reset at which the new counts are to take effect. In a four-state simulation of the top, hold ``rst_link_n`` high for at least three link cycles before its first assertion, so that the divider's clear can be found (see :doc:`clocks`).

Power grid
----------

The supply pins are 30 straps of ``VDD`` and 30 of ``VSS`` on M7, 0.544 um wide at a pitch of 10.8 um, each running the height of the core (``flow/power.tcl``, and ``pins.txt`` and ``dcoh.lef`` of E1's hand-off). Connect them from M8 with vias on the straps; M8 and M9 are free over the block.

The block's static IR drop, with ideal supplies on all 30 straps of each rail, is 0.78% (5.42 mV) on VDD and 0.80% (5.61 mV) on VSS, against its share of 3% per rail. These are from sign-off's ``ir`` check in the whole sign-off run W5 on E1 (``report.json``), with the power of its own workload simulation. The drop in the top's grid down to the M7 straps comes on top of these figures. The SRAM macros' power is assumed, as the requirements state and ``signoff/dcoh.limits.toml`` gives it, at 3 mW for each of the eight 64x256, 4 mW for each of the four 256x128 and 1 mW for the 128x64, 41 mW in all at full activity.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional use. In test, ``scan_mode`` high clocks every flop of the block from ``scan_clk`` and ``scan_en`` high shifts the 16 chains from ``scan_in[N]`` to ``scan_out[N]`` (see :doc:`scan`). The 18 root clock gates of ``u_clkgen`` take ``scan_mode`` on their test enable and are open through the whole test. The 993 leaf clock gates take ``scan_en`` on theirs, as of release 1.3. They are open in shift, and at the capture pulse a leaf gate passes the clock only where its functional enable is 1, so the registers behind a closed gate keep their loaded bit. Your pattern generator must therefore simulate the gates' enable logic ("What the ATPG must model" in :doc:`scan`). In the ``make signoff`` of run W5, ``scripts/check_scan_enable.py`` finds all 993 leaf gates on ``scan_en`` and all 18 root gates on ``scan_mode`` in E1's netlist (``build/dcoh/checks/scan_enable.json``), and ``scripts/scan_chains.py`` finds 16 chains with 25,807 flops and no lockup latch on E1's final DEF (``build/dcoh/checks/scan_chains.txt``):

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

The test procedure is given in "Test procedure" of :doc:`scan`: the set-up once for the whole test, the load, capture and unload of each pattern, and the end of the test. ``scan_clk`` runs at 100 MHz in shift and in capture, high for the first 5.0 ns of each 10 ns cycle. Time the loads and unloads (``scan_en`` high) with the shift models and the capture cycle (``scan_en`` low, one ``scan_clk`` edge) with the capture models. Shift mode leaves the D pins of the scan flops untimed, since ``scan_en`` high keeps them from being sampled. Capture mode holds ``scan_mode`` at 1, so ``scan_clk`` clocks all four trees and every D pin is timed at setup and hold on that one clock, the paths between the trees included. ``scan_en`` is left free in capture, so its buffer tree is timed from its window to the capture edge at every SE pin, those of the flops and of the 993 leaf clock gates. The leaf gates' functional enables are timed into their ENA pins on ``scan_clk`` as well, because they decide which registers load D at the capture edge.

The port windows are below. Each time counts from a rising ``scan_clk`` edge as it reaches the registers, which is the edge at the block's ``scan_clk`` pin plus the mean ``scan_clk`` latency of `Latencies`_ (on E1, 372.9 ps at SS, 283.4 ps at TT and 236.9 ps at FF). A tester that places its edges against the pin must add that latency.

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

On E1 the capture models pass the model check (`Timing model validation`_), and sign-off run W5 timed the block itself in capture mode at SS, TT and FF, beside the functional and shift modes, on its own extraction of E1 (``checks.slack`` of ``build/signoff/dcoh_eco/report.json``). All 54 slack items passed. In capture the least setup slack is +724.4 ps at SS, +814.9 ps at TT and +866.5 ps at FF, each on the bounded reset path from ``rst_link_n`` to ``u_reset.u_link_sync.meta_q``. The least hold slack is +45.1 ps at SS, +26.8 ps at TT and +14.8 ps at FF, each on a chain link into an SI pin and equal to that of shift mode. Neither the worst setup nor the worst hold path ends at a leaf gate's SE or ENA pin. ``scripts/check_clocks.tcl`` (``make check-clocks``) holds ``scan_clk`` in shift and capture to the 80 ps skew limit over every register and macro of the four trees, and it passed in the ``make signoff`` of W5 (``build/dcoh/checks/clocks.json``). At SS ``scan_clk`` arrives from 382.9 ps (``u_tracker.u_store.u_macro/clk``) to 429.1 ps (``u_h2dq0.offer_index_q[2]``), a skew of 46.2 ps, and at FF the skew is 37.7 ps, the same in both modes. The check has no TT scene. E1 keeps F10's clock tree, which the frozen check of W5 found unchanged. F10's tree stage rebuilds the ``scan_clk`` wire from its pin to one BUFx16f at the centre of the link and divided multiplexers' scan inputs, and its ECO trims the trees' scan legs on the extracted wires (see "Timing of scan paths" in :doc:`scan` and "Clock tree" in :doc:`physical`).

Known limits
------------

Three rows stand in ``signoff/pending`` for release 1.3:

- ``overflow_before_route``: 1 track of global-route overflow on 1 edge before detailed routing of F10 (``build/dcoh/logs/route.log`` of F10, its last overflow figure before the final congestion report). E1 keeps F10's routing and routes only its 450 changed nets again, with no global route of the whole layout, so the figure stays that of F10. Where that edge lies on F10 has not been found, and the nets that cross it have not been counted. On earlier layouts, pin placement, soft blockages at the channel mouths, the routability target and a reroute after repair each left 0 to 31 tracks of overflow at the agent channels' mouths across seeds (``runs/global_route_pins.rst``). On F10 detailed routing then finished with 0 violations (the same log), and sign-off's routing, DRC and LVS checks passed in run W4 on F10 and in run W5 on E1.
- ``power_full_load``: full-load standard-cell power at TT is 40.34 mW on E1 against the release 1.1 target of 40.0 mW (``scripts/power_ratio.tcl`` in the ``make signoff`` of W5, ``build/dcoh/checks/power.json``). The idle power is 2.03 mW, 5.03% of full load, against the limit of 15%.
- ``hold_cells``: E1 holds 5,407 hold cells (3,748 HB1xp67, 904 HB2xp67, 449 HB3xp67, 52 HB4xp67, 243 BUFx2 and 11 BUFx4, the instances whose names begin with ``hold`` in ``dcoh.v`` of E1's hand-off) against the release 1.1 target of at most 5,400. They are those of F10, since the change adds no cell. The row gives the cause, hold paths that only the capture mode times, and the three attempts that missed.

Limits of the hand-off itself:

- The models relate the agent pins to clk_link, so the top needs the multicycle paths of `Using the timing models`_ on them.
- The SRAM cells are empty in the GDS, because the kit has no layout for them.
- The three SPEF files hold one extraction, since the kit has one set of RC rules.
- The hand-off's timer and sign-off's differ. On E1 the least functional setup slack between registers at SS in ``flow/handoff_signoff.tcl`` is +105.3 ps, on ``u_port1.u_d2h.dat_wtog_q[3]`` to ``u_d2hbuf.held_q[3][7]`` (clk_div2 to clk_link, ``crossings_func_SS.tsv`` of its hand-off). Sign-off's slack check of run W5 gives +114.7 ps as the worst functional setup slack at SS over all paths, on ``u_port0.u_d2h.dat_wtog_q[1]`` to ``u_d2hbuf.res_alloc_q[3][5]`` (``report.json``), so sign-off gives the hand-off's path at least 9.4 ps more slack. Sign-off's worst path is not in the hand-off's table, which keeps one path a group, so the two timers were not compared on one path on E1. The difference was seen on F10 as well, and its cause has not been traced.
