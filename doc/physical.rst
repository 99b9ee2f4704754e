Physical design
===============

The block is laid out flat in ASAP7, with its 13 SRAM macros placed from the data flow. The link layer abuts the west edge, so the link pins, the ingress and egress registers and the D2H line buffer sit in the west. The agent ports face their agents across the north (agents 0 and 1) and south (agents 2 and 3) edges, each next to its own pair of H2D data macros. The splitter, the D2H queues and the arbiters fill the centre between the two agent bands, and the APB registers and scan ports are on the east edge.

The layout scripts are in ``flow/``, with every size and margin in ``flow/settings.tcl``. The scripts find macros by instance name and pins by port name, so they follow the RTL as long as the instance names of the wrappers stay as they are.

Outline
-------

The outline is frozen with the RTL: the core is 319.14 x 199.53 um (5,910 sites by 739 rows) and the die 323.136 x 203.850 um. ``frozen_core`` in ``flow/settings.tcl`` holds it, and the floorplan step takes it as it is instead of solving it from each netlist. The step stops if the frozen core is not whole sites and rows, and the floorplan check fails on any other die or core. A netlist that grows must fit inside this outline.

The outline was derived once, from the depth-4 netlist, for 53% utilization at placement with a width of 1.6 times its height. Utilization counts cells, taps and macros over the core area. The synthesized cells were grown by the area that the scan flop swap and placement repair add, and the core was solved for:

.. math::

   A_\mathrm{core} = \frac{g \, A_\mathrm{cells} + A_\mathrm{macros}}{0.53 - w_\mathrm{site} / d_\mathrm{tap}}

The growth factor g is 1.20. It was measured on the first full placement, where the scan flops added 1,789 um2 (13.6% of the cells) and repair added the rest. The taps take one 0.054 um site in every 25 um of row, which is 0.2% of the core.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area, from the cells' LEF sizes
     - 12,639 um2
   * - macro area (8 x 64x256, 4 x 256x128, 1 x 128x64)
     - 18,428 um2
   * - core area, (1.20 x 12,639 + 18,428) / 0.528
     - 63,627 um2
   * - core, rounded up to whole sites and rows
     - 319.14 x 199.53 um (5,910 sites by 739 rows)
   * - die, with 1.998 um (37 sites) and 2.160 um (8 rows) to each edge
     - 323.136 x 203.850 um
   * - placed area (cells, taps and macros) after global placement
     - 53.0% (``scripts/check_util.py`` on the detailed placement)

The margin between core and die leaves room for the pins and their first vias, and keeps the row grid (0.270 um) and the M4 track grid (0.048 um) in step at the core's lower edge.

Utilization at placement is now measured rather than aimed at. The floorplan step foretells it from the synthesized cells with the same growth factor and prints it, and ``scripts/check_util.py`` reports it on the detailed placement, where it must stay within 3 points of 53%. The reset-closing RTL (13,374 um2 of synthesized cells, 735 um2 more than the netlist the outline was derived from) is foretold at 54.4%.

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - from west, at core height
     - contents
   * - west strip
     - 0 to 36 um, full height
     - link pins, ingress and egress registers, cache-ID decode, credit return
   * - line buffer row
     - 36 to 122.9 um, centred
     - the four 256x128 macros and the pin channel between banks 1 and 2
   * - tracker
     - above the buffer channel, one halo below the north edge
     - the 128x64 macro, pins facing east
   * - agent bands
     - 149.0 um to the east edge
     - each agent's two 64x256 macros one halo from the north (agents 0 and 1) or south (agents 2 and 3) edge
   * - centre
     - between the bands, 101.9 um tall
     - splitter, D2H queues and arbiters
   * - east end of the centre
     - against the east edge
     - APB registers, scan ports, ``pclk``, ``scan_clk`` and ``presetn``

The width must hold the west strip, the buffer row with its channel and both agent pairs with their channels. With the widths in ``flow/settings.tcl`` that is 36 + 4 x 16.72 + 20 + 2 x (2 x 33.25 + 20) = 295.9 um, which leaves 23.3 um between the buffer row and the bands on the 319.1 um core. The floorplan step stops with the shortfall if the core is ever too narrow. The height must hold both bands (46.8 um each and a 2 um halo from the edge) and leave the centre for the buffer row (84 um) and its logic, which 199.5 um does.

Macros
------

Every macro pin is on M4 along one short edge, so the orientation decides which way the pins face. Only R0 and its mirrors are used. The placer moves each macro onto the M4 track grid of its pins, so a macro that is meant to be flush with a core edge stands at most one track (0.048 um) inside it.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - pins face
   * - ``u_d2hbuf.u_bank0.u_macro``
     - 256x128
     - R0
     - west, the egress logic in the west strip
   * - ``u_d2hbuf.u_bank1.u_macro``, ``u_d2hbuf.u_bank2.u_macro``
     - 256x128
     - MY, R0
     - the shared channel between them, 20 um wide
   * - ``u_d2hbuf.u_bank3.u_macro``
     - 256x128
     - MY
     - east, the write bus from the agents in the centre
   * - ``u_tracker.u_store.u_macro``
     - 128x64
     - MY
     - east
   * - ``u_h2dq0.u_beat0.u_macro``, ``u_h2dq1.u_beat0.u_macro``
     - 64x256
     - R180
     - east, into the agent's channel
   * - ``u_h2dq0.u_beat1.u_macro``, ``u_h2dq1.u_beat1.u_macro``
     - 64x256
     - MX
     - west, into the agent's channel
   * - ``u_h2dq2.u_beat0.u_macro``, ``u_h2dq3.u_beat0.u_macro``
     - 64x256
     - MY
     - east, into the agent's channel
   * - ``u_h2dq2.u_beat1.u_macro``, ``u_h2dq3.u_beat1.u_macro``
     - 64x256
     - R0
     - west, into the agent's channel

Banks 0 and 1 stand back to back, and so do banks 2 and 3, so the row needs one pin channel instead of three. The two macros of each agent face a 20 um channel that holds the agent port's H2D read registers, because the macro read and its wire to that register share one link period with the crossing skew. The agent 1 and agent 3 pairs are flush with the east edge. The macros on the north and south edges stand one halo (2 um) inside the core edge, so their halo reaches the edge and leaves no row there. With the 2.16 um between core and die, that gives a 4.2 um strip with every layer between each macro and the pin edge, since the macros block M1 to M4. No row beside a macro is narrower than 14 um, and rows under 14 um get no tap.

Each macro has a 2 um halo on every side. The rows are cut at the halo, and a placement blockage over each halo keeps global placement out of it too, so the pin edges stay free for the pins' vias and the hold buffers that the fakeram inputs need. Every channel between macros is 20 um, which leaves 16 um of rows after the halos.

Soft placement blockages (``soft_blockage_depth``, 10 um) keep global placement out of two kinds of place on the north and south edges, where the wires along the edge strip turn into the cells: the mouth of each agent channel, across its rows and 10 um deep, and a 10 um strip beside each band macro's outer face that is neither at a channel nor at the core's side, for the macro's depth and halo. These are the west faces of agent 0's and agent 2's first SRAMs and both faces of the tracker. Detailed placement may still use them. The floorplan step finds the macros that stand against an edge (within two halos of it), merges those that abut, and takes a gap between two of them that is narrower than they are deep as a channel, so the blockages follow the macros wherever they are placed.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
     - layers
     - count
   * - ``lnk_*``, ``clk_link``, ``rst_link_n``, ``div_sync``
     - west
     - full height
     - M4, M6
     - 758
   * - ``agt0_*``, ``rst_agt0_n``
     - north
     - west half
     - M5
     - 699
   * - ``agt1_*``, ``rst_agt1_n``
     - north
     - east half
     - M5
     - 699
   * - ``agt2_*``, ``rst_agt2_n``
     - south
     - west half
     - M5
     - 699
   * - ``agt3_*``, ``rst_agt3_n``
     - south
     - east half
     - M5
     - 699
   * - ``apb_*``, ``scan_*``, ``pclk``, ``scan_clk``, ``presetn``
     - east
     - between the agent bands
     - M4, M6
     - 118

Within its span each pin is placed for the shortest wire, except on the stretches of the north and south edges that the floorplan step closes to pins and prints:

- 5 um (``pin_macro_keepout``) on either side of each end of a macro, or of macros that abut, standing against the edge;
- each channel mouth;
- the whole of a macro that the boundary between two agents' halves crosses, which is agent 0's and agent 2's first SRAM (148.1 to 181.4 um).

Wires from a pin above a macro corner have to turn round it in the strip between macro and die, pins in a mouth crowd a channel that its own logic fills, and a pin above the crossed macro has its logic beside the macro, on its own agent's side. Agent 0 keeps 119 um of its half edge open, agent 2 139 um, and agents 1 and 3 80 um each. At two M5 tracks apart that is about 1,240, 1,450 and 830 pin sites for 699 pins each. The east pins stay between the macros that stand against the east edge, with a halo of room, since those block M4 there. Signals route on M2 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - role
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
     - cell supply
   * - M5
     - vertical straps
     - 0.120 um
     - 5.4 um
     - joins the rails, and the macros' M4 supply pins through their macro grids
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
     - spreads the current
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um
     - the block's supply pins, where the top feeds it

Each SRAM has a macro grid with vias from its M4 supply pins up to the M5 straps that cross it, and from M5 to M6. The M6 to M7 vias are spread to a cut pitch of 0.078 um, because the default arrays stand closer than the deck's V6 spacing. The power step fails if a supply pin is left unconnected or if either net's grid is not one connected piece.

Taps stand every 25 um in every row, against the 30 um rule, with a tap as the end cap of each row piece.

Placement
---------

Global placement is timing driven at a target density of 0.60, with routability on. The scan flops are swapped in before it (``flow/scan_swap.tcl``) and the chains stitched by location after its first pass (``flow/scan_stitch.tcl``), after which placement runs again incrementally. Repair then fixes slew, capacitance and fanout on the placed wires. Detailed placement legalizes the cells and improves wire length and timing in place. A routing trial of the legal placement reports the crowded places before the clock tree.

Clock tree
----------

The trees are built from the trunks after the scan multiplexers (``clk_link_root``, ``clk_div2_root``, ``clk_div4_root`` and ``pclk_root``) with SLVT BUFx8, BUFx12f and BUFx16f buffers, with skew bounded at 50 ps and a leaf slew aim of 60 ps. The 353 clock gates are SLVT cells, and the 337 leaf gates that synthesis made are ICGx4 rather than ICGx2 (``leaf_clock_gate``): the builder leaves a gate of a dozen registers to drive them itself, and an ICGx2 took 32 to 37 ps there, which made the latest link registers. The trunk nets run on M5 and M6 at double spacing. The link tree must stay within 350 ps of insertion at the slow corner and the divided trees within 420 ps, with 80 ps of skew within each clock and between clk_link and each divided clock at the crossing flops. The divided clocks pass the divider gate, a buffer, a multiplexer and a root gate before their trees start. Each root gate sits at the centre of its branch with its enable register beside it.

The builder balances the divided sinks with the link sinks, so the divided clocks' extra cells set the level of the whole tree, and the link tree ends up about 35 ps ahead of the divided trees. That leaves the link tree's insertion and the crossing skew one budget to share: with the divided trees' latest sink at D and the link tree's skew at S, the two margins add up to 430 - D - S ps.

Each SRAM clock pin gets a BUFx16f of its own beside the pin before the tree is built, on its root gate's net and so ahead of every leaf gate. The builder then balances the macro behind its buffer with the registers of its branch and sizes the net that feeds it for the buffer's load. Hung on the finished tree instead, as up to run F5, the buffers loaded nets that the builder had balanced without them: a leaf net with three of them reached 134 ps of slew, which made an SRAM pin the latest link sink on F4 and the registers under that net the latest on F5.

The wire from the clk_link pin to the link multiplexer, which the builder moves beside the divider gates, is rebuilt once the tree stands: one BUFx16f at the pin, and one more for each further 200 um (``clock_pin_reach``). Every link and divided sink is behind it, so it sets their insertion delays and none of their skews, and the builder had given the same 190 um one buffer on one run and two on another, 22 ps apart.

In scan shift and capture every register runs on scan_clk, which enters each tree through its own multiplexer. The scan inputs of the pclk and divided multiplexers take a chain of BUFx2 cells of the tree buffers' super-low threshold (``scan_delay_*``), sized once the tree stands so that each tree's mean scan arrival meets the link tree's at SS and FF: the chain stops at the length that leaves the worse of the two corners least off, about half a cell. Without the chains scan_clk reached the pclk tree about 330 ps, and the divided trees about 70 ps, before the link tree at SS, and repair added about 4,500 hold buffers for the shift paths between the trees and for the ports, which shift times against the mean arrival of all registers. The chains are on scan paths alone; the functional mode never selects them. Sized on placement estimates, the pclk leg came out 80 ps late at SS once routed (trial C2), so the ECO measures each tree's mean arrival again on the extracted wires and takes cells off a leg, or adds them, while the leg is off at both corners (``flow/scan_legs.tcl``); on C2 five cells came off the pclk leg, which left it 6.4 ps late at SS and 1.1 ps late at FF. Cells of the low threshold, as up to release 1.1, slow down more from FF to SS than the trees do, and left the pclk leg 14.8 ps late at SS and 29.3 ps early at FF on placement estimates.

In capture the trees share only the part of scan_clk's path ahead of the point where the legs to the multiplexers part, and the 5% derate weighs on the rest, early on the launching side and late on the capturing one. The wire from the scan_clk pin is therefore rebuilt once the tree stands, like clk_link's: strong buffers, one for each 200 um, to one BUFx16f at the centre of the link and divided multiplexers' scan inputs, which drives those three. Placement's repair had left one BUFx3 there that fed all three multiplexers up to 130 um away, 92 ps to the link multiplexer at FF.

Once the tree stands, the scan chains are linked again in the order of the tree, so that each link runs between flops of one clock net wherever it can (``flow/scan_restitch.tcl``, :doc:`scan`). The SRAMs of the D2H buffer and of the tracker, which meet clk_link registers alone, are clocked a BUFx2's delay (about 17 ps at FF) ahead of the registers that launch into them: a BUFx2 stands ahead of each one's own clock buffer while the tree is built, so that the builder balances it, and is unhooked behind the tree (``macro_clock_lead_macros``). Their inputs then need fewer hold cells. The H2D SRAMs keep balanced clocks: they launch into the divided registers, and on trial H3, with all 13 SRAMs clocked early, the crossing skew to clk_div2 reached 90.4 ps at SS against the 80 ps target (``runs/release_1_1.rst``).

Behind the tree and ahead of hold repair, ``repair_timing -recover_power`` gives the setup slack beyond the 20 ps margin back as smaller and slower cells.

Clock wires are estimated on M5 (19 ohm per um) instead of the platform's 51 ohm per um. The runs that set these choices are in ``runs/``.

Timing after the tree is repaired in four scenes, functional and shift mode at SS and FF. ``scan_mode`` and ``scan_en`` get a hold-only false path in the layout stages, since sign-off holds both constant, and the select arcs of the four clock multiplexers are disabled there in the functional mode: left free, the scan_mode input delay reached every register clock pin as a late clk_link arrival, and the port budgets' mean arrival could take a reference pin whose clock was not the tree's (one trial's ECO then saw -249 ps of hold and added 7,538 buffers). Every port gets a fixed BUFx4 except the clock sources. Hold repair in the tree, routing and ECO stages may use the kit's hold buffers HB1xp67 to HB4xp67 (``hold_cells``), which the platform's dont-use pattern ``*xp*`` bars from every other step: at the fast corner HB1xp67 gives about a BUFx2's delay for four fifths of its area. The last hold misses are fixed by the ECO stage (``flow/eco.tcl``) on the routed database with a 10 ps margin.

Flow and checks
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - writes
   * - synthesis
     - ``synth``
     - ``build/dcoh/1_synth.v``
   * - floorplan, macros, pins
     - ``floorplan``
     - ``build/dcoh/2_1_floorplan.odb``
   * - taps and power grid
     - ``power``
     - ``build/dcoh/2_2_power.odb``
   * - scan flop swap
     - ``scan``
     - ``build/dcoh/2_3_scan.odb``
   * - global placement and stitching
     - ``global-place``
     - ``build/dcoh/3_1_global_place.odb``
   * - detailed placement
     - ``detail-place``
     - ``build/dcoh/3_2_detail_place.odb``
   * - clock tree, scan chains in tree order, setup and hold repair
     - ``cts``
     - ``build/dcoh/4_cts.odb``
   * - global and detailed routing
     - ``route``
     - ``build/dcoh/5_2_route.odb``
   * - hold and setup ECO on the routed database
     - ``eco``
     - ``build/dcoh/5_3_eco.odb``
   * - fill
     - ``fill``
     - ``build/dcoh/5_4_fill.odb``
   * - final database, DEF, netlist and SDC
     - ``final``
     - ``build/dcoh/6_final.odb``
   * - GDS merge
     - ``gds``
     - ``build/dcoh/6_final.gds``
   * - layout picture
     - ``image``
     - ``build/dcoh/layout.png``

Each stage also writes a DEF beside its database, a log in ``build/dcoh/logs`` and its reports in ``build/dcoh/reports``. A stage reruns only when the content of what it reads changes. ``scripts/stamp.py`` keeps a stamp of the hashes of a stage's scripts, settings and constraints and of the stage before it, and rewrites the stamp only when a hash differs. To run the flow in the background, give for example ``nohup make place > build/dcoh/logs/make.log 2>&1 &``.

The flow stops on a constraint that names nothing, on an endpoint or clock pin that nothing times, on an illegal macro (outside the core, off the grid, turned or overlapping) and on an unconnected supply pin. ``make ci-flow`` runs synthesis through detailed placement, then ``scripts/check_floorplan.py`` on the legal placement and sign-off's early checks. The floorplan check holds the layout to the targets of this page: the frozen outline (die, core and the core's offset, in the DEF and in the settings), utilization as measured and at most 56%, macro count and orientations, the keep-outs, edge gaps and channels, the pin side of every port, the routing layers in the settings, and the 16 scan chains. ``make test-check-floorplan`` shows it failing on ``tests/cases/floorplan_bad.def``. The quick cases (``tests/cases/run_cases.sh quick``) run its outline check alone (``--only outline``) on the frozen outline, where it passes, and on ``tests/cases/floorplan_outline.def``, where it fails. That outline (core 323.352 x 202.230 um) is the one that solving for a netlist 740 um2 larger would give.
