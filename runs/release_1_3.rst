Release 1.3: the leaf clock gates on scan_en (layout E1)
========================================================

Layout E1 is F10, the layout of release 1.2, with one change made on its final database by
``eco/scan_enable.tcl`` (``make eco-scan-enable``): each of the 993 leaf clock gates takes ``scan_en`` on its test
enable in place of ``scan_mode``. At the capture pulse a leaf gate then passes the clock only where its functional
enable is 1, so the 972 cells that reach only those enables are observed through the registers behind the gates
(finding T3 of ``doc/design_review.rst``). The RTL, the flow up to F10 and F10's configuration are unchanged. The
plan and its review are in ``doc/scan.rst`` and rows U0 to U13 of ``doc/design_review.rst``.

What moved
----------

Every leaf gate moved onto the ``scan_en`` net that drives the SE pins of the most of its own flops. The 18 root
gates of ``u_clkgen`` stay on ``scan_mode``.

.. code-block:: text

   eco: 993 leaf gates to move, 18 root gates stay on scan_mode
   eco: 406 scan_en nets gain 1 to 8 gates and drive at most 40 loads
   eco: gate to the nearest SE pin of its new net: median 1.7 um, largest 96.0 um
   eco: 44 scan_mode nets lose gates, 16 of them are left without a load
   eco: 106925 nets held as special wiring, 2218420 shapes
   eco: wires taken off 450 nets
   eco: 0 routing violations
   eco: 0 routing violations on the whole layout
   eco: 0 cells added, resized or moved; 0 removed

The 16 buffers left without a load, and 4 inverters that drive only them, stay in place. ``scripts/check_eco_netlist.py``
finds that E1's netlist differs from F10's in exactly the 993 leaf gates' SE pins, each moved from ``scan_mode``'s
tree to a net that carries ``scan_en`` with even parity.

The first route of the changed nets, a plain incremental route, also moved 38 routed neighbours (a clock leaf net
and an input port net among them) to make way, and sign-off's frozen check counted 488 rerouted nets against the
plan's 450. Routing the changed nets first (``-first_nets``) moved 43. The stage now detaches every other net's wire
and puts its shapes in as special wiring while the router runs, and gives the wires back afterwards; the route then
took about 30 seconds and changed exactly the 450 nets. A check of the whole layout's wiring after the wires went
back found no violation.

Capture timing on the new paths
-------------------------------

``scripts/capture_gates.tcl`` on each layout's extracted wires, at SS and FF in capture (ps):

.. list-table::
   :header-rows: 1

   * - pins
     - check
     - F10, SS / FF
     - E1, SS / FF
   * - 993 SE
     - setup
     - not timed (0 pins)
     - +3,697.8 / +4,172.1
   * - 993 SE
     - hold
     - not timed (0 pins)
     - +4,186.9 / +4,094.0
   * - 993 ENA
     - setup
     - +8,895.5 / +9,296.8
     - +8,894.3 / +9,296.4
   * - 993 ENA
     - hold
     - +151.3 / +65.0
     - +151.6 / +65.2

On F10 ``scan_mode`` holds every gate's SE at 1, so its SE pins have no timing check; the ENA pins were timed on
both layouts, since the kit's ICG times ENA whatever SE holds. No new path missed, so no repair was made and no
cell was added; the flow's margins, uncertainties, derates, tree targets and the capture port figures are
unchanged. The change's own report (``build/dcoh/reports/7_eco_electrical.txt``) lists no pin over a slew,
capacitance or fanout limit.

Frozen check and goals
----------------------

Sign-off's frozen check of W5 compares E1's final DEF with F10's (``build/dcoh/6_final.def``), and the goals of
``signoff/dcoh_eco.toml`` were set from the plan before the run.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=450

A first frozen run held M1 as well, and failed on 453 nets: the 450 nets are routed again whole, so their pin vias
(VIA12) on M1 change too, and three more nets changed M1 shapes on that route, which still moved neighbours. The
configuration keeps base layers (cells, places and fill) in its place.

Capture simulation
------------------

``make check-capture`` runs ``tests/capture/run_capture.py`` on E1's netlist for four seeds, and the layout cases
run it with one leaf gate's enable tied high. Every bit is compared with the synthesized netlist, in which the
leaf gates' SE is tied low, after one ``scan_clk`` pulse from the loaded state; only registers that capture an
unknown value in the reference (SRAM read data) are masked.

.. list-table::
   :header-rows: 1

   * - run
     - leaf gates closed / open
     - result
   * - E1, seed 1
     - 946 / 47
     - pass: 25,295 bits compared, 512 masked, 0 mismatched; 11,298 registers behind closed gates held (5,581 against a different D), 620 behind open gates loaded D (310 a new value)
   * - E1, seed 2
     - 934 / 59
     - pass: 24,783 compared, 1,024 masked, 0 mismatched
   * - E1, seed 3
     - 955 / 38
     - pass: 25,295 compared, 512 masked, 0 mismatched
   * - E1, seed 4
     - 963 / 30
     - pass: 25,039 compared, 768 masked, 0 mismatched
   * - E1, ``clockgate$_520`` enable tied high (seed 1)
     - 945 / 48
     - fails with 12 mismatches, all behind that gate, as it must
   * - F10, seed 1
     - all 993 open
     - fails with 5,581 mismatches, all behind gates that the reference keeps closed
   * - F10, ``clockgate$_520`` enable tied high
     - all 993 open
     - the unload is the same with and without the fault, which is the gap that E1 closes

``scripts/enable_cones.py`` counts 1,565 cells in the leaf gates' enable cones, all starting at 615 flops. 972 of
them (171 buffers and inverters) reach no flop D or SI pin, macro input, root gate or output except through leaf
gates' enables: on F10 they were not observed, and on E1 they are observed through the registers behind the gates.
890 leaf gates have at least one such cell in their cone, and 11 have nothing else. This is a count by structure;
fault coverage was not measured, since no ATPG is installed.

Release 1.2 against release 1.3
-------------------------------

Sign-off figures are from the whole runs W4 (F10) and W5 (E1), the clock figures from ``scripts/check_clocks.tcl``
on each run's parasitics, the full-load power from ``scripts/power_ratio.tcl`` in each ``make signoff``, and the
``scan_en`` figures from ``scripts/capture_gates.tcl`` on each layout's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (F10, W4)
     - 1.3 (E1, W5)
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 450
   * - hold cells
     - 5,407
     - 5,407
   * - final cells, cell area
     - 102,756, 16,786.7 um2
     - 102,756, 16,786.7 um2
   * - sign-off wire length
     - 1,247,410 um
     - 1,248,032 um
   * - sign-off ``power_mw``
     - 118.835 mW
     - 118.859 mW
   * - of which standard cells: internal, switching, leakage
     - 22.869, 17.728, 0.101 mW
     - 22.873, 17.748, 0.101 mW
   * - of which macros (simulated and assumed)
     - 78.14 mW
     - 78.14 mW
   * - full-load standard-cell power, TT: registers, logic, clock
     - 40.32 mW: 16.34, 13.17, 10.81
     - 40.34 mW: 16.34, 13.17, 10.83
   * - setup WNS, func SS / FF
     - +115.0 / +330.4 ps
     - +114.7 / +331.1 ps
   * - hold WNS, func SS / FF
     - +45.1 / +14.8 ps
     - +45.1 / +14.8 ps
   * - setup WNS, shift SS / FF
     - +7,229.6 / +7,476.2 ps
     - +7,226.0 / +7,476.1 ps
   * - hold WNS, shift SS / FF
     - +45.1 / +14.8 ps
     - +45.1 / +14.8 ps
   * - setup WNS, capture SS / FF
     - +725.6 / +867.1 ps
     - +724.4 / +866.5 ps
   * - hold WNS, capture SS / FF
     - +45.1 / +14.8 ps
     - +45.1 / +14.8 ps
   * - timed endpoints
     - 171,447
     - 172,440 (the 993 gates' SE pins)
   * - ``scan_en`` insertion to the flops' SE pins, SS capture
     - 158.0 to 847.0 ps (FF 87.5 to 442.1 ps)
     - 158.0 to 848.4 ps (FF 87.5 to 442.2 ps)
   * - ``scan_en`` insertion to the leaf gates' SE pins, SS capture
     - on ``scan_mode``, not timed
     - 251.4 to 847.6 ps (FF 137.5 to 437.3 ps)
   * - ``scan_en`` worst slew at SE pins
     - 179.6 ps at the flops (126.8 ps on ``scan_mode`` at the gates)
     - 274.4 ps at the flops, 276.6 ps at the gates (limit 320 ps)
   * - ``scan_clk`` skew over all registers and macros, SS / FF
     - 46.7 / 37.5 ps
     - 46.2 / 37.7 ps
   * - clk_link insertion and skew, SS
     - 293.6 to 340.2 ps, 46.7 ps
     - 294.6 to 340.7 ps, 46.2 ps
   * - global-route overflow before detailed routing
     - 1 track on 1 edge
     - no global route of the whole layout; the incremental route printed no overflow
   * - IR drop VDD / VSS
     - 0.77% / 0.79%
     - 0.78% / 0.80%

The worst ``scan_en`` slew at an SE pin rose from 179.6 to 276.6 ps, against the library's 320 ps: the new loads
include long stubs on weak buffers of the tree (review finding U4), and that margin is what the rule of the most
registers cost. Sign-off's electrical check passed; its worst slew anywhere stays rebuffer13265/Y at 301.6 ps.

The change added only wire: 622 um in sign-off's wire length, and 0.024 mW of sign-off power, 0.020 mW of it
switching. The clock tree is the same, so the 0.02 mW of clock power and the clock arrivals that moved by about
1 ps most likely come from coupling between the clock nets and the rerouted nets in sign-off's parasitics; that
was not traced to single nets.

Not done or not checked
-----------------------

- No ATPG is installed, so fault coverage was not measured; the cone count above is by structure.
- The capture simulation runs in zero delay on four random patterns. The ends of ``scan_en``'s window rest on the
  capture timing alone (review finding U10).
- Taking, for each gate, the nearest of its own registers' ``scan_en`` nets would shorten the longest stubs
  (review finding U4); it was not tried, and E1 keeps the rule of the most registers.
- The 20 cells that the change leaves without a load stay in place, since the change is metal-only.
- The release run of release 1.2 (R3) never finished.

Hand-off and release
--------------------

``make handoff HANDOFF_RUN=E1`` wrote the views of E1 and passed its timing model check (TIMING MODEL PASS, three
modes at SS, TT and FF); ``doc/crossings.rst`` and ``doc/integration.rst`` were regenerated from it and from W5. The
release run R4 passed (``signoff_r4.rst``).
