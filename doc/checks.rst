Layout checks
=============

Sign-off judges timing, layout, power and the decks, but six of the block's targets are measured by the project's own
scripts: insertion delay and clock skew, clock-path slew, utilization at placement, the SLVT share and the idle-to-full
power ratio. One more script proves what a timing exception of the shift mode stands on, and from release 1.3 two
more hold the change of the leaf clock gates' test enable to what it must be: the change's netlist against F10's, and
a capture simulation against the synthesized netlist (:doc:`scan`). Each script prints its progress and a result table, writes its figures as JSON under
``build/dcoh/checks/``, and exits non-zero on a miss. A script that cannot run (a missing file, a missing report line,
a cell without a timing view, a net without parasitics) fails in the same way, so a check never passes by default.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - reads
     - limit
     - figures
   * - insertion delay and skew
     - ``scripts/check_clocks.tcl``
     - final layout, parasitics, both modes' constraints, SS and FF
     - insertion 350 ps (clk_link) and 420 ps (clk_div2, clk_div4) at SS; skew 80 ps within each clock and 80 ps
       between clk_link and each divided clock at crossing flops
     - ``clocks.json``
   * - clock-path slew
     - ``scripts/check_clock_slew.tcl``
     - as above
     - the constraints' ``set_max_transition -clock_path``, if they set one
     - ``clock_slew.json``
   * - utilization
     - ``scripts/check_util.py``
     - placed DEF and the kit's LEF sizes
     - 53% with 3 points either way
     - ``util.json``
   * - Vt mix
     - ``scripts/check_vt.py``
     - final DEF or netlist
     - SLVT at most 25% of cells
     - ``vt.json``
   * - idle power
     - ``scripts/power_ratio.tcl``
     - final layout, parasitics, functional constraints, two gate-level dumps
     - idle standard-cell power at most 15% of full load
     - ``power.json``
   * - scan enable (the proof behind the shift mode's false path into D pins, :doc:`scan`)
     - ``scripts/check_scan_enable.py``
     - final netlist and the kit's sequential Liberty at TT
     - every scan flop's SE and every leaf clock gate's SE driven from ``scan_en`` through buffers and an even number
       of inverters, every root gate's from ``scan_mode``; each scan flop master's next state SI's alone while SE is
       high; each clock gate master passes CLK while SE is high
     - ``scan_enable.json``
   * - the change's netlist
     - ``scripts/check_eco_netlist.py``
     - F10's final netlist and the change's (``6_final.v``, ``7_eco.v``)
     - the same cells, and no connection changed but the 993 leaf gates' SE, each from ``scan_mode`` to ``scan_en``
     - ``eco_netlist.json``
   * - scan capture
     - ``tests/capture/run_capture.py``
     - final netlist, the chain list and the synthesized netlist
     - every unloaded bit and output equal to the synthesized netlist's capture, on four seeds
     - the run's log

Running the checks
------------------

Run every command from the repository root. The Tcl scripts use OpenROAD commands only, and run in the router through
``tools/run_pnr.sh``::

    tools/run_pnr.sh scripts/check_clocks.tcl
    tools/run_pnr.sh scripts/check_clock_slew.tcl
    python3 scripts/check_util.py
    python3 scripts/check_vt.py
    tools/gate_vcd.sh idle
    tools/gate_vcd.sh workload
    tools/run_pnr.sh scripts/power_ratio.tcl

The defaults point at the build. You can point a script elsewhere with these variables:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHECK_LAYOUT``
     - ``build/dcoh/6_final.odb`` (the ``.def`` of the same name if the database is missing); ``make signoff`` gives
       the change's ``build/dcoh/7_eco.odb``
   * - ``CHECK_MODES``
     - ``func=constraints/dcoh_func.sdc shift=constraints/dcoh_shift.sdc capture=constraints/dcoh_capture.sdc``
   * - ``CHECK_CORNERS``
     - ``SS FF``
   * - ``CHECK_SPEF_DIR``
     - ``build/signoff/dcoh/parasitics`` (sign-off's ``SS.spef``, ``FF.spef`` and ``TT.spef``); ``make signoff``
       gives ``build/signoff/dcoh_eco/parasitics``
   * - ``CHECK_OUT``
     - ``build/dcoh/checks``
   * - ``CHECK_MACRO_LIBS``
     - the platform's ``lib/NLDM/MACRO.lib`` for each macro in the layout
   * - ``POWER_DIR``, ``POWER_CORNER``
     - ``build/dcoh/checks/power``, ``TT``

``check_util.py`` takes ``--def`` (default ``build/dcoh/5_detail_place.def``), and ``check_vt.py`` takes ``--def``
(default ``build/dcoh/6_final.def``) or ``--netlist``.

Timing sessions
---------------

The three Tcl checks share ``scripts/check_session.tcl``. Each mode and corner is timed in a session of its own, which
the script starts itself, because a generated clock's latency mixes corners when several are loaded in one session.
A session reads the layout, the kit's NLDM Liberty files of every Vt flavor that the layout uses at that corner with the
macros' views last, the parasitics and then the mode's constraints, with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and
``::clock_tree_built`` set as sign-off sets them. Every clock is propagated and the analysis is on-chip variation, with
the derates of the constraints.

Parasitics come from sign-off's extraction when it has left one. Otherwise the script extracts them once with the
platform's RCX rules into ``build/dcoh/checks/parasitics/extracted.spef``, after setting the via resistances from the
platform's RC settings, since the rules hold none. A driver with loads but no parasitics fails the session.

Two changes are made at run time to match sign-off. The kit's clock gates carry a condition on their falling arc that
makes a gate held open by its test enable pass no rising edge, so in shift mode every register behind a gate would
look unclocked. The script drops that condition in copies of the sequential Liberty files under
``build/dcoh/checks/liberty/``. A ``set_clock_latency`` on a pin is a target for the tree builder, so it is left out.

Insertion delay and skew
------------------------

For each clock the sinks are the clock pins of all its registers and macros. The divider registers are left out,
because they sit on the divided clocks' own source path and are early by design. A sink's arrival is the latest arrival
of its active edge, counted from the clock's port, so a divided clock includes the path through clk_link, the divider,
its buffer and its mux. Insertion delay is the latest sink arrival and is judged at SS. Skew is the latest arrival less
the earliest, over every sink of the clock, macros included, and is judged at both corners. pclk is held to the skew
limit only. scan_clk, in shift and capture, reaches all four trees through the clock multiplexers and carries data
between them in capture, so its sinks are every register and macro of the block, and it is held to the same 80 ps of
skew at both corners; the check also fails where a register of the block is not a scan_clk sink in those modes.

The crossing flops of clk_link and a divided clock are the registers (macros included) of either clock that launch
into, or capture from, a register of the other. Scan pins (``SI``, ``SE``) do not count. The skew between the two
clocks is the widest gap between any crossing flop of one and any crossing flop of the other, which bounds the skew of
every crossing path. Finding no crossing flops between two defined clocks is a failure.

The check fails where a clock that the mode must have is not defined (clk_link, clk_div2, clk_div4 and pclk in func,
scan_clk in shift and capture) or reaches no register. A table for each mode and corner gives the sink counts, earliest and latest
arrival, skew, the pins where they occur, and the crossing figures. The JSON keeps these with the worst of each as
figures (``insertion_clk_link_ps``, ``skew_clk_div2_ps``, ``skew_clk_link_clk_div4_ps`` and so on), and each
clock's skew for each corner as well (``skew_scan_clk_SS_ps``, the worse of shift and capture). On layout F9 of
release 1.1 the check fails at SS, with scan_clk at 112.2 ps.

Clock-path slew
---------------

The script records every ``set_max_transition -clock_path`` as the constraints are read. If no mode sets one, it prints
that the constraints set no clock-path transition limit, writes that statement to ``clock_slew.json`` and exits 0.
Otherwise it walks each limited clock's network from its source to the register and macro clock pins, through
buffers, inverters, muxes and clock gates. For a divided clock it also takes the divider's output and the pins ahead
of the clock's definition. The larger of the rising and falling slew at each pin is held to the clock's limit at every
corner and mode, and every pin over it is listed.

Utilization
-----------

Utilization is the area of the standard cells, taps and macros over the core, taken from the placed DEF. The core is
the box that encloses the placement rows, as the placer defines it, and never the die or the box of the placed cells.
Sizes come from the kit's LEF files. Fill and decap cells are left out. An instance that is not placed, or a master
that no LEF holds, fails the check.

Vt mix
------

The SLVT share is the count of SLVT cells over all standard cells, read from the final DEF or a flat netlist. A cell's
flavor is its name's suffix (``_R``, ``_L``, ``_SL``, ``_SRAM``). Fill, decap and tap cells and macros are left out,
and an instance of any other master fails the check. The area share of each flavor is printed as well.

Idle power
----------

``tools/gate_vcd.sh RUN`` runs the testbench's idle or workload run (the entry of ``bench.plusargs`` in
``design.json`` with ``+test=RUN``) on the final netlist in the simulator, with the kit's cell models and the project's
macro models, and writes a dump and a log to ``build/dcoh/checks/power/``. The kit ships cell models for RVT only, so
the script makes renamed copies for the other flavors in that folder.

``power_ratio.tcl`` reads each run's window from the FIGURE lines of its log (``idle_start_ns`` and ``idle_end_ns``,
``workload_start_ns`` and ``workload_end_ns``), and the dump's scope from the first scope named ``dut``. Each run is
timed in a session of its own at the typical corner, as sign-off's power check is, with the functional constraints and
the layout's parasitics, and only the dump's window is read. At least 95% of the pins must get their activity from the
dump. Standard-cell power is the sequential, combinational and clock groups, so the macros' power is left out. The
ratio of the idle run's standard-cell power to the workload run's must be at most 15%.

Seeing each check fail
----------------------

``tests/cases/run_cases.sh`` runs each check on a bad input and passes only when the check fails there, and on a good
input where one is small enough to keep::

    tests/cases/run_cases.sh quick     # needs nothing built
    tests/cases/run_cases.sh layout    # needs the final layout and the two dumps

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``util_target``
     - ``util_target.def``, 80 cells and taps on an 18-row core (52.2%)
     - pass
   * - ``util_shrunk_core``
     - ``util_shrunk_core.def``, the same cells on 14 rows (67.1%)
     - fail
   * - ``vt_mix``
     - ``vt_mix.v``, one SLVT cell in ten (10%)
     - pass
   * - ``vt_extra_slvt``
     - ``vt_extra_slvt.v``, three more SLVT buffers (30.8%)
     - fail
   * - ``clock_extra_buffer``
     - the final layout with eight BUFx2 cells routed ahead of one clk_link register (``clock_extra_buffer.tcl``)
     - fail on insertion and skew
   * - ``clock_slew_tight``
     - ``clock_slew_tight.sdc``, the functional constraints with a 10 ps clock-path limit
     - fail
   * - ``power_busy_idle``
     - the workload's dump and window read as the idle run
     - fail at 100%
   * - ``scan_enable_clean``
     - ``scan_enable_good.v``, two flops whose SE hangs on ``scan_en`` through a buffer and two inverters
     - pass
   * - ``scan_enable_gated``
     - ``scan_enable_gated.v``, one SE through an AND gate with a data input
     - fail
   * - ``scan_enable_inverted``
     - ``scan_enable_inverted.v``, one SE through a single inverter
     - fail

The cases were first seen to fail on a small routed ASAP7 design (a clk_link domain with a clock gate and a
fakeram7_64x21 macro, a divider with clk_div2 and clk_div4 registers crossing to and from it, and a pclk domain) built
with the stock flow outside the repository. There the eight buffers moved one register's clock from 200 ps to 414 ps
at SS, the 10 ps limit was broken on buffers and clock pins of clk_link, and the swapped dump gave a ratio of
exactly 100%.
