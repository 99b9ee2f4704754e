Runs
====

Each row is one run of the layout flow at REQ_QUEUE_DEPTH 4, on a netlist of 85,929 cells from synthesis up to F3 and on the resynthesized RTL (85,506 cells) from F4 on. Slacks are the flow's, at SS for setup and the worst of SS and FF for hold, from placement estimates up to the tree and from extraction after routing. Sign-off's figures, where it ran (``--only slack,electrical``), follow in brackets. Overflow counts tracks over the capacity that global routing keeps for itself, and DRC the detailed router's violations. Cells and area exclude macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - link insertion, SS (ps)
     - overflow
     - DRC
     - cells, area
     - record
   * - P1, placement after the depth change
     - detailed placement
     - +42.0 / 0 (ideal clocks)
     - -8.4 (pclk, ideal clocks)
     - 
     - none (routing trial)
     - 
     - 85,929 synthesized, 12,671 um2
     - 
   * - T1, first tree
     - tree
     - +5.5 / 0
     - +12.8 FF, 9,368 hold buffers
     - 261 to 389
     - 
     - 
     - 
     - ``cts_scan_hold.rst``
   * - T2, test controls without hold checks, clock cells placed
     - tree
     - +70.0 / 0
     - +14.9 FF, 8,286 hold buffers
     - 278 to 379
     - 
     - 
     - 
     - ``cts_scan_hold.rst``
   * - T3, multiplexer at the pin, SRAMs on leaves
     - tree
     - +37.2 / 0
     - +12.8 FF, 11,076 hold buffers
     - 303 to 454
     - 
     - 
     - 
     - ``cts_insertion.rst``, ``cts_macro_clocks.rst``
   * - T4, SLVT gates, SRAMs on the feeding net
     - tree
     - +22.6 / 0
     - +14.8 FF, 6,827 hold buffers
     - 276 to 415
     - 
     - 
     - 
     - ``cts_macro_clocks.rst``
   * - R1, SRAMs on own buffers, first routing
     - detailed route
     - +87.1 / 0
     - +2.6 FF
     - 278 to 358 (tree)
     - 539 on 482 edges
     - 0
     - 
     - ``route_first.rst``
   * - F1, functional mode only, to GDS
     - GDS
     - +72.2 / 0 (+83.1)
     - +11.7 FF func; shift not timed (-234 shift SS)
     - 270 to 351
     - 9 on 9 edges
     - 0
     - 106,712, 16,219 um2, 54.6%
     - ``shift_hold.rst``
   * - F2, both modes timed, port buffers
     - GDS
     - +80.3 / 0 (+86.8)
     - +12.1 FF func, +13.4 FF shift (+11.9)
     - 315 to 402
     - 27 on 24 edges
     - 0
     - 112,060, 16,719 um2
     - ``shift_hold.rst``, ``clock_port_buffer.rst``
   * - F3, clock pins left to the tree builder
     - GDS
     - +115.3 / 0
     - +8.3 FF shift, +9.7 FF func
     - 271 to 355
     - 26 on 26 edges
     - 0
     - 111,301, 16,635 um2
     - ``clock_port_buffer.rst``

   * - F4, ECO hold margin 10 ps, new netlist
     - GDS
     - +70.8 / 0 (+54.4)
     - +13.0 FF func, +15.2 FF shift (+14.5)
     - 317 to 355 (sign-off parasitics)
     - 109 on 109 edges
     - 0
     - 113,195, 16,739 um2
     - ``eco_hold_margin.rst``, ``clocks_f3.rst``

   * - F5, BUFx8 and larger in the tree, BUFx16f at the SRAMs
     - GDS
     - +56.9 / 0 (+57.0)
     - +10.8 FF func, +13.0 FF shift (+13.0)
     - 312 to 350 (sign-off parasitics)
     - 70 on 69 edges
     - 0
     - 113,918, 16,841 um2
     - ``cts_strong_buffers.rst``

   * - F6, outline frozen, agent pins off macro corners, mouths and the macro across the half line, edge macros a halo in, soft blockages at mouths and open faces
     - GDS
     - +61.6 / 0 (+65.4)
     - +13.4 FF func, +13.4 FF shift (+13.3)
     - 317 to 361 (sign-off parasitics), over the 350 ps limit
     - 0, and 0 after repair
     - 0
     - 115,059, 16,978 um2, 53.1% at placement
     - ``global_route_pins.rst``

   * - C1, F5's placement: scan legs matched in shift, SRAM buffers before the tree, ICGx4 leaf gates, pin wire rebuilt
     - GDS
     - +74.3 / 0 (+7.6 on a scan input's 1 ns bound into pclk; clk_link +85.8)
     - +13.2 FF func, +15.0 FF shift (+14.3)
     - 305 to 339 (sign-off parasitics)
     - 107 on 105 edges
     - 0
     - 108,360, 16,320 um2; 10,383 hold buffers against F5's 15,697
     - ``clock_shift_balance.rst``, ``cts_insertion_margin.rst``

   * - C2, C1 with the divider buffers' SLVT twins taken after the tree (not in the flow of F8)
     - GDS
     - +100.6 / 0 (+18.4 on a scan input's 1 ns bound into pclk; clk_link +117.6)
     - +10.3 FF func, +12.7 FF shift (+13.9)
     - 306 to 340 (sign-off parasitics)
     - 97 on 93 edges
     - 0
     - 108,189, 16,287 um2; 10,216 hold buffers
     - ``clock_shift_balance.rst``, ``cts_insertion_margin.rst``

   * - P2, placement of the reset-closing RTL (83,752 cells)
     - detailed placement
     - -141.4 / -1,724 (ideal clocks), at ``u_tracker.offer_uqid_q``
     - 
     - 
     - 
     - 
     - 83,752 synthesized, 13,373 um2
     - ``reset_closing_rtl.rst``

   * - F7, reset-closing RTL (83,909 cells) with F6's floorplan and F5's tree
     - GDS
     - +18.4 / 0
     - +11.8 FF func
     - 314 to 379 (sign-off parasitics), over the 350 ps limit at ``u_d2hbuf.u_bank0``
     - 2 on 2 edges
     - 0
     - 121,477, 18,676 um2; 23,204 hold buffers
     - ``reset_closing_rtl.rst``

   * - F8, reset-closing RTL with F6's floorplan and C1's tree, from a clean checkout
     - GDS
     - +89.2 / 0
     - +14.8 FF func, +14.8 FF shift
     - 295 to 337 (parasitics extracted by the check)
     - 1 on 1 edge
     - 0
     - 95,542 placed, 54.6% at placement; 108,515 final, 17,403 um2; 10,874 hold buffers
     - ``reset_closing_rtl.rst``, ``signoff_w2.rst``

   * - H1, release 1.1: the kit's hold buffers allowed in hold repair
     - final database
     - +67.5 / 0
     - +14.5 FF func and shift
     - 
     - 1 on 1 edge
     - 0
     - 106,717 final, 17,078 um2; 9,174 hold cells
     - ``release_1_1.rst``

   * - H2, H1 with SRAM lead cells, scan ends on their chains' clocks, D pins untimed in shift
     - final database
     - +109.0 / 0
     - +15.0 FF func and shift
     - 
     - 1 on 1 edge
     - 0
     - 103,388 final, 16,887 um2; 5,800 hold cells
     - ``release_1_1.rst``

   * - H3, H2 with the chains in tree order
     - GDS, whole sign-off (28 passed, record not met by a new layout)
     - +87.4 / 0 [+95.7]
     - +15.0 FF func and shift [+14.4]
     - 276.5 to 345.5 (sign-off parasitics); crossing skew 90.4 ps over the 80 ps target
     - 2 on 2 edges
     - 0
     - 100,133 final, 16,630 um2; 2,681 hold cells
     - ``release_1_1.rst``

   * - H4, H3 without the lead cells
     - GDS, slack and electrical (electrical failed: 9 hold cells over the slew limit)
     - [+75.0]
     - [+14.4]
     - 
     - 2 on 2 edges
     - 0
     - 102,905 final, 16,847 um2; 5,431 hold cells
     - ``release_1_1.rst``

   * - H5, H4 with ICGx3 leaf gates
     - final database
     - +106.8 / 0
     - +13.9 FF func and shift
     - 
     - 
     - 0
     - 102,881 final, 16,827 um2; 5,400 hold cells
     - ``release_1_1.rst``

   * - H6, H4 with leads on the D2H buffer and tracker SRAMs, the ECO's slew repair and power recovery
     - GDS, slack and electrical
     - +91.4 / 0 [+100.8]
     - +14.9 FF func and shift [+14.6]
     - 293.6 to 341.3 (sign-off parasitics)
     - 1 on 1 edge
     - 0
     - 102,560 final, 16,785 um2; 5,164 hold cells
     - ``release_1_1.rst``

   * - F9, release 1.1: H6's flow from a clean checkout at 71e6374
     - GDS, whole sign-off W3 (SIGNOFF PASS)
     - +91.4 / 0 [+100.8]
     - +14.9 FF func and shift [+14.6]
     - 293.6 to 341.3 (sign-off parasitics)
     - 1 on 1 edge
     - 0
     - 95,542 placed, 54.6% at placement; 102,560 final, 16,785 um2; 5,164 hold cells
     - ``release_1_1.rst``, ``signoff_w3.rst``

   * - C1 of release 1.2, F9's placement with capture scenes at the tree, global route and ECO, and the ECO's trim of the scan legs
     - final database
     - +56.1 / 0 (ECO)
     - +15.3 FF func, shift and capture
     - 
     - 2 on 2 edges
     - 0
     - 103,079 final, 16,829 um2; 5,780 hold cells
     - ``release_1_2.rst``

   * - C2 of release 1.2, C1 with super-low-threshold delay cells on the scan legs
     - final database
     - +54.9 / 0
     - +15.3 FF func, shift and capture
     - 
     - 1 on 1 edge
     - 0
     - 102,993 final, 16,809 um2; 5,603 hold cells
     - ``release_1_2.rst``

   * - C3 of release 1.2, C2 with the divided trees' scan arrival held at their functional offset
     - tree (stopped in routing)
     - 
     - 
     - 
     - 
     - 
     - 314 capture-only endpoints under the hold margin at FF on the tree, against 256
     - ``release_1_2.rst``

   * - C4 of release 1.2, C2 with scan_clk's wire rebuilt to the multiplexers' centre
     - GDS, parasitics, slack and electrical [passed]
     - +104.7 / 0
     - +15.3 FF func, shift and capture
     - 
     - 1 on 1 edge
     - 0
     - 102,756 final, 16,787 um2; 5,407 hold cells
     - ``release_1_2.rst``

Two trials of the tree alone followed F3, on its placement: a buffer list without BUFx6f (builder's latency 316 to 368 ps against 320 to 372 ps), taken into F5, and a leaf slew aim of 75 ps (341 to 392 ps), not kept.

   * - F10, release 1.2: C4's flow from a clean checkout at 970ee20
     - GDS, whole sign-off W4 (SIGNOFF PASS, three modes)
     - +104.7 / 0 [+115.0]
     - +15.3 FF func, shift and capture [+14.8]
     - 293.6 to 340.2 (sign-off parasitics); scan_clk skew 46.7 ps at SS
     - 1 on 1 edge
     - 0
     - 95,542 placed, 54.6% at placement; 102,756 final, 16,787 um2; 5,407 hold cells
     - ``release_1_2.rst``, ``signoff_w4.rst``

   * - E1, release 1.3: F10 with the 993 leaf clock gates' SE on scan_en (``eco/scan_enable.tcl``)
     - GDS, whole sign-off W5 of ``signoff/dcoh_eco.toml`` (SIGNOFF PASS, frozen 0 cells changed, 450 nets rerouted)
     - +105.1 / 0 [+114.7]
     - +15.3 FF func, shift and capture [+14.8]
     - 294.6 to 340.7 (sign-off parasitics); scan_clk skew 46.2 ps at SS
     - no overflow printed by the incremental route
     - 0
     - 102,756 final, 16,787 um2; 5,407 hold cells
     - ``release_1_3.rst``, ``signoff_w5.rst``; with the bench of release 1.4, ``release_1_4.rst``, ``signoff_w6.rst`` (SIGNOFF PASS) and the release run ``signoff_r5.rst`` (SIGNOFF PASS with the release bars, rebuilt from an empty build folder to the same DEF)

   * - X3 of release 1.5, E1 with the snoop path change of the first edit list (``eco/snoop_path.tcl``, ``eco/snoop_path_route.tcl``)
     - GDS, sign-off frozen, equiv, slack and electrical [frozen and slack passed, equiv failed, 443 registers, electrical failed, port buffers]
     - +6.3 / 0 [+24.4]
     - +13.4 FF [+14.5]
     - 
     - none printed by the incremental routes
     - 0
     - 103,317 final, 16,808.6 um2
     - ``change_e2.rst``

   * - X4 of release 1.5, the change by make with the edit list after the cut search
     - GDS, sign-off equiv [failed, 608 registers, and the same on the edits alone]
     - -58.1 (clk_div2), -45.3 (clk_link)
     - +15.2 FF
     - 
     - none printed
     - 0
     - 103,327 final, 16,817.9 um2
     - ``change_e2.rst``

   * - X6 of release 1.5, the change by make with the formally proved edit list, area recovery in the repair
     - GDS not streamed; sign-off frozen, equiv, electrical, slack, power and goals [all pass but goals: power 119.60 mW, 2,267 cells added, 32 moved]
     - +0.5 / 0 [+27.2]
     - +15.3 FF [+14.8]
     - 
     - none printed
     - 0
     - 104,101 final, 16,875.6 um2
     - ``change_e2.rst``

   * - X7 of release 1.5, X6 with E1's cells held through the slew and hold repair (commit 96bf81e, by make at c63b0fd)
     - sign-off frozen, equiv, electrical, slack, power and goals [all pass but goals: power 119.59 mW, 2,258 cells added, 31 moved]
     - +3.9 / 0 [+25.9]
     - +15.3 FF [+14.7]
     - 
     - none printed
     - 0
     - 104,092 final, 16,876.2 um2
     - ``change_e2.rst``

   * - X8 of release 1.5, X7 with threshold swaps alone on E1's cells (commit 9006106)
     - E2 written with setup missed; no sign-off run
     - -65.2 (after two rounds)
     - +15.3 FF
     - 
     - none printed
     - 0
     - 103,555 final, 16,839.6 um2
     - ``change_e2.rst``

   * - X9 of release 1.5, edit list reading the strongest driver, E1's cells sized in place
     - stopped at the placement check (grown cells past a row's end)
     - -207.0 (after two rounds)
     - +15.3 FF
     - 
     - none printed
     - 8 in the second round's route
     - 
     - ``change_e2.rst``

   * - X10 of release 1.5, X9 with the new cells placed by the placer and annealed
     - stopped by hand after the first round
     - -261.9 (the repair's own figure)
     - 
     - 
     - none printed
     - shorts at two cells of E1 in the first round's route
     - 
     - ``change_e2.rst``

   * - X11 of release 1.5, edit list near the source, setup repair closing reachable ends
     - stopped at the placement check (two grown cells overlapping)
     - -142.1 (after three rounds)
     - +15.3 FF
     - 
     - none printed
     - 0
     - 
     - ``change_e2.rst``

   * - X12 of release 1.5, layout E2 (the stage scripts of commit 481c3d5, by make)
     - sign-off frozen, equiv, electrical, slack, power and goals [all pass but goals: power 119.54 mW; 1,855 cells added, none moved]
     - +18.9 / 0 [+43.3]
     - +15.3 FF [+14.7]
     - 
     - none printed
     - 0
     - 103,689 final, 16,854.8 um2
     - ``change_e2.rst``

   * - X13 of release 1.5, layout E2 with the edit list proved with scan_mode free (commit ce73025, by make)
     - sign-off frozen, equiv, electrical, slack, power and goals [all pass but goals: power 119.53 mW; 1,910 cells added, none moved]; own capture, scan, scan enable, Vt and reset checks pass
     - +17.3 / 0 [+34.3]
     - +15.3 FF [+14.7]
     - 
     - none printed
     - 0
     - 103,742 final, 16,856.6 um2
     - ``change_e2.rst``

   * - W7 of release 1.5, whole sign-off of E2 (X12) with every own check (commit 56c0f86)
     - SIGNOFF OPEN (28 passed, power goal open); own checks pass but capture (18 registers)
     - +43.3 (SS func)
     - +14.7 FF
     - 344.8
     - 
     - sign-off drc pass
     - 103,689, 16,854.8 um2
     - ``signoff_w7.rst``
   * - F10 and E1 built again from an empty build folder on a new machine (commit 7fc452d, by make)
     - E1's final database
     - as E1
     - as E1
     - 
     - 
     - 
     - 102,756, 16,786.7 um2 (final DEF SHA-256 b080f9f3c5e1, as before)
     - ``change_e2.rst``
   * - X14 of release 1.5, layout E2 with the agent-reset mend, record look-up on the storage enables (commit 7fc452d, by make)
     - stopped after the first repair round
     - -586.9 after the first route
     - 
     - 
     - none printed
     - 0
     - 
     - ``change_e2.rst``
   * - X15 of release 1.5, layout E2 with both patches (commit 6296dd6, by make)
     - E2's final database, two repair rounds
     - +9.5 / 0
     - +15.3 FF
     - 
     - none printed
     - 0
     - 104,441 final, 16,905.1 um2
     - ``change_e2.rst``
   * - W8 of release 1.5, whole sign-off of E2 (X15) with every own check (commit 6296dd6)
     - SIGNOFF FAIL (28 passed; goals fail on power 119.59 mW, cell area 16,905 um2 and 2,693 cells added); every own check passes
     - +29.4 (SS func)
     - +14.8
     - 345.0
     - 
     - sign-off drc pass
     - 104,441, 16,905 um2
     - ``signoff_w8.rst``
   * - X16 of release 1.5, E2 with the first form of the link-reset patch (commit b023008, by make)
     - stopped in the first repair round (that form failed ``test=reset_link``)
     - -602.9 / (first route)
     - 
     - 
     - 
     - 
     - 
     - ``change_e2.rst``
   * - X17 of release 1.5, layout E2 with the three patches (commit edd58d3, by make)
     - E2's final database, three repair rounds
     - +10.7 / 0
     - +15.3 FF
     - 
     - none printed
     - 0
     - 104,095 final, 16,882.9 um2
     - ``change_e2.rst``
   * - W9 of release 1.5, whole sign-off of E2 (X17) with every own check (commit c699694)
     - SIGNOFF FAIL (28 passed; goals fail on power 119.55 mW and on the two pending rows of cell area and cells added, which now cover no failure); every own check passes
     - +30.2 (SS func)
     - +14.1
     - 343.1
     - 
     - sign-off drc pass
     - 104,095, 16,883 um2
     - ``signoff_w9.rst``
   * - X18 of release 1.5, layout E2 with the mended link-reset patch (commit 75a3d62, by make)
     - E2's final database, three repair rounds
     - +9.9 / 0
     - +15.3 FF
     - 
     - none printed
     - 0
     - 104,138 final, 16,888.8 um2
     - ``change_e2.rst``
   * - W10 of release 1.5, whole sign-off of E2 (X18, rebuilt from an empty build folder) with every own check (commit a51b5ba)
     - SIGNOFF OPEN (28 passed; goals open on power 119.56 mW alone); every own check passes
     - +26.9 (SS func)
     - +14.5
     - 343.6
     - 
     - sign-off drc pass
     - 104,138, 16,889 um2
     - ``signoff_w10.rst``

Runs X1 and X2 of the change stopped at pin access (X1) and missed setup by 210.7 ps (X2), and X5 is the first with the formally proved list; they are in ``change_e2.rst``.

The trials C1 to C4 of release 1.2 (above) share their names with the clock trials C1 and C2 of release 1.0; they are recorded in ``release_1_2.rst``. C1 and C2 of release 1.0 have F5's netlist and placement; their trials, each a layout from the tree to the final database on that
placement, are in their two records.

The whole sign-off run W1 read the F4 layout and is recorded in ``signoff_w1.rst``.
