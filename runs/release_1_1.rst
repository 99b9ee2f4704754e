Release 1.1: hold, area and power recovery
==========================================

Release 1.0 is layout F8 (commit bcfb449): 10,874 hold buffers (7,528 BUFx2, 3,346 BUFx4), 108,515 final cells and
17,403.3 um2 of cell area. The RTL, the port budgets, the clock uncertainties, the derates and the flow's margins
(15 ps hold, 20 ps setup, 10 ps hold in the ECO) are the same in every run below.

Where the hold buffers went
---------------------------

On F8's tree before repair (``4_1_tree.odb``), 5,808 endpoints missed the 15 ps hold margin in one of the four
scenes, 52.5 ns to find in all. Each endpoint is counted once, in its worst scene; the figures come from a
trial session that read the database with the flow's constraints and listed every hold path under the margin.

.. list-table::
   :header-rows: 1

   * - paths
     - worst scene
     - endpoints
     - hold to find (ns)
   * - link registers into SRAM write data
     - FF functional / FF shift
     - 1,550 / 556
     - 20.3 / 5.9
   * - scan chain links (QN to SI) inside one tree
     - FF functional / FF shift
     - 1,292 / 960
     - 7.5 / 3.8
   * - input ports into D pins (agents, link, APB) on scan_clk
     - FF and SS shift
     - 765
     - 9.8
   * - registers into D pins on scan_clk
     - FF shift
     - 216
     - 2.2
   * - clk_link registers into divided and link registers' D pins
     - FF functional
     - 306
     - 2.0
   * - the rest (scan ends, output ports, SRAM address)
     -
     - 163
     - 1.0

The chains of F8 never leave their tree (``flow/scan_stitch.tcl``), so no chain link crosses clocks. The SRAM
clocks arrived within 5 ps of the mean of the registers that launch into them (at SS and FF), so the SRAM
inputs paid their full 50 ps of hold. A chain link inside one tree has about 19 ps of hold at FF when its two
flops hang on one clock net; across leaves the derate on the unshared clock path takes most of what is left over
the margin (``report_checks`` of three links at FF shift: 12.7, 7.5 and -38.5 ps of slack, the last one a scan
input). The agent inputs into the divided registers miss only in shift, where their D pins are not sampled.

Trials on F8's tree
-------------------

Each trial read the tree database, repaired setup and then hold as ``flow/cts.tcl`` does, and counted the hold
cells; four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells at the tree
     - hold cell area (um2)
   * - F8's dont-use list (BUFx2 and BUFx4)
     - 7,721
     - 615.5
   * - hold buffers HB1xp67 to HB4xp67 allowed for hold repair
     - 6,095
     - 390.1
   * - as above, chains reordered so that no link is clocked over 10 ps later than its source (138 such links
       before, 6 after)
     - 6,039
     - 386.8
   * - as above, chains in the order of the clock tree (links between clock nets 10,720 before, 1,759 after)
     - 3,931
     - 259.9
   * - SRAM clock buffers hung one tree level higher
     - not repaired: the SRAM clocks came 150 to 200 ps later, on the long wires of the upper nets
     -

The first reorder shows that the skew of a link is not what costs it: links between different clock nets are.

Layout runs
-----------

H1 to H6 start from synthesis on the committed netlist (the same as F8's) and run to the final database. Hold
cells are counted by name (``hold*``) in the final DEF; area is ``scripts/check_vt.py``; slacks are the flow's
at the final stage; overflow is global routing's count after the repair at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - final cells, area (um2)
     - setup SS / hold FF, flow (ps)
     - full-load power, TT (mW): registers, logic, clock; total
     - what sign-off and the own checks said
   * - F8 (1.0)
     -
     - 10,874
     - 108,515, 17,403.3
     - +89.2 / +14.8
     - 16.29, 13.84, 10.71; 40.83
     - signed off (W2)
   * - H1
     - hold buffers allowed in hold repair
     - 9,174
     - 106,717, 17,078.2
     - +67.5 / +14.5
     - not measured
     - not run
   * - H2
     - H1, SRAM lead cells on all 13 SRAMs, scan ends on their chains' clocks, D pins untimed in shift
     - 5,800
     - 103,388, 16,887.0
     - +109.0 / +15.0
     - not measured
     - not run
   * - H3
     - H2, chains in tree order
     - 2,681
     - 100,133, 16,630.0
     - +87.4 / +15.0
     - 16.34, 13.04, 11.37; 40.75
     - whole run: 28 checks passed, ``record`` failed as expected for a new layout; sign-off power 119.27 mW;
       own clock check failed, crossing skew clk_link to clk_div2 90.4 ps at SS
   * - H4
     - H3 without lead cells
     - 5,431
     - 102,905, 16,847.1
     - not read (sign-off +75.0 / +14.4)
     - 16.34, 13.32, 10.80; 40.47
     - slack passed; electrical failed, nine HB1xp67 outputs at 360 to 383 ps of slew at SS (limit 320)
   * - H5
     - H4 with ICGx3 leaf gates in place of ICGx4
     - 5,400
     - 102,881, 16,827.4
     - +106.8 / +13.9
     - 16.34, 13.20, 11.17; 40.71
     - not run beyond the parasitics
   * - H6
     - H4, lead cells on the D2H buffer and tracker SRAMs alone, slew repair in the ECO, power recovery behind
       the tree
     - 5,164
     - 102,560, 16,784.5
     - +91.4 / +14.9
     - 16.34, 13.15, 10.82; 40.31
     - slack and electrical passed (+100.8 / +14.6 ps); own clock check passed: clk_link 293.6 to 341.3 ps,
       skew 47.7 ps, crossing skews 65.8 and 62.1 ps

H1 to H3 and H5 ran on four threads, H4 and H6 on eight. The power figures are ``scripts/power_ratio.tcl`` on
each run's gate-level dumps and sign-off's TT parasitics. Overflow after the repair at global routing
(``5_1_global_route_congestion_after.rpt``) was 1 track on 1 edge on H1, H2 and H6, and 2 tracks on 2 edges on H3
and H4; it was not read on H5. Every run routed with no violation.

Findings
--------

- The kit's hold buffers (H1) cut hold area more than count: repair takes HB1xp67, four fifths of a BUFx2's area
  for about its delay at FF, for most small misses, and the count falls only where one cell now does what two did.
- H4's ECO, rerun with the slew repair, found the same nine pins on the extracted wires and left none; with one
  pass of electrical repair after the hold repair the resized cells left 1.5 ps of hold at FF, so the ECO repairs
  slew before and after its hold repair and repairs hold again after the second pass (15.1 ps).
- SRAM lead cells (H2, H3) removed almost all SRAM input hold cells, but the H2D SRAMs launch into the divided
  registers (their outputs reach 512 clk_div2 endpoints on H4; the D2H buffer and tracker SRAMs reach clk_link
  alone), and with their clocks 20 ps earlier the crossing skew to clk_div2 was 90.4 ps at SS against 80 ps. The
  builder also balanced the leads with 107 more clock buffers; the latest link register came at 345.5 ps against
  337.3, and clock power at TT rose from 10.71 to 11.37 mW. H6 keeps leads on the D2H buffer and tracker SRAMs
  alone, which reach clk_link registers alone (their inputs come from 138 and 73 clk_link registers and their
  outputs reach clk_link endpoints only).
- The chains in tree order (H3) cut SI-pin hold cells from 3,426 to 231 for 11.6 mm more link wire.
- Standard-cell leakage is not worth a threshold swap: sign-off's power on H3 (TT, workload) gives 0.10 mW of
  leakage for all standard cells, 0.044 mW of it in the 1,011 SLVT leaf gates and 0.029 mW in the SLVT clock
  buffers. A trial of ``repair_timing -recover_power`` with same-footprint cells on H3's routed database changed
  3,800 cells' sizes as well, which would need new routing, and left 7.7 ps of setup at SS; it was not kept.
- Clock buffers (838 on H3) take 10.0 mW and the leaf gates 1.36 mW of the 40.75 mW at full load.

Release 1.1 against 1.0
-----------------------

F9 is the layout of release 1.1, built from a clean checkout at commit 71e6374 with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record`` (sign-off run W3, ``signoff_w3.rst``); its flow is H6's, and its cells,
hold cells and flow slacks equal H6's. Clocks are ``scripts/check_clocks.tcl`` on sign-off's parasitics, power is
``scripts/power_ratio.tcl`` at TT on the two gate-level dumps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (F8, W2)
     - 1.1 (F9, W3)
   * - hold cells
     - 10,874 (7,528 BUFx2, 3,346 BUFx4)
     - 5,164 (3,553 HB1xp67, 832 HB2xp67, 476 HB3xp67, 57 HB4xp67, 233 BUFx2, 13 BUFx4)
   * - final cells, cell area
     - 108,515, 17,403.3 um2
     - 102,560, 16,784.5 um2
   * - full-load standard-cell power, TT: registers, logic, clock; total
     - 16.29, 13.84, 10.71; 40.83 mW
     - 16.34, 13.15, 10.82; 40.31 mW
   * - idle power, ratio
     - 2.06 mW, 5.03%
     - 2.02 mW, 5.02%
   * - sign-off power_mw (macros, standard-cell leakage)
     - 119.357 (78.14, 1.78) mW
     - 118.837 (78.14, 1.78) mW
   * - setup WNS, func SS / FF (sign-off)
     - +41.3 / +273.7 ps
     - +100.8 / +340.9 ps
   * - hold WNS, func and shift SS / FF (sign-off)
     - +34.9 / +14.3 ps
     - +45.7 / +14.6 ps (func), +41.7 / +14.6 ps (shift)
   * - clk_link insertion at SS, skew
     - 298.8 to 337.3 ps, 38.6 ps
     - 293.6 to 341.3 ps, 47.7 ps
   * - clk_div2 / clk_div4 insertion at SS, skew
     - 336.8 to 366.6 / 336.0 to 355.7 ps; 29.9 / 19.8 ps
     - 336.9 to 364.6 / 334.6 to 360.9 ps; 27.7 / 26.3 ps
   * - crossing skew clk_link to clk_div2 / clk_div4 at SS
     - 67.5 / 55.5 ps
     - 65.8 / 62.1 ps
   * - overflow before detailed routing
     - 1 track on 1 edge
     - 1 track on 1 edge
   * - scan link wire (placement centres)
     - 44.0 mm
     - 56.3 mm

The SRAM clock pins of the D2H buffer and the tracker are now the earliest clk_link sinks (293.6 ps), which is why
clk_link's skew rose from 38.6 to 47.7 ps; its latest register moved from 337.3 to 341.3 ps, 8.7 ps under the
350 ps target.

What the issue's points came to
-------------------------------

1. The kit's hold buffers: allowed for hold repair alone (H1). Sign-off's electrical check failed once on H4,
   where nine HB1xp67 cells drove routed wires to two SRAMs; the ECO now repairs slew around its hold repair, and
   every later run passed electrical. DRC passed on H3 and routing closed with no violation in every run.
2. Scan ends and chain links in the functional scene: no chain crosses trees, so no chain link crosses clocks.
   The scan ends are now timed on the clock of the chain they reach, which removes the crossing that made
   ``scan_in[6]`` the worst functional path; the shift scene no longer times D pins, which it does not sample,
   behind a false path whose two facts ``scripts/check_scan_enable.py`` proves on every final netlist.
3. SRAM inputs: the cause is the SRAM clock's arrival, level with its launching registers. The five SRAMs that
   meet clk_link alone are now clocked a BUFx2's delay early; the eight H2D SRAMs cannot be, within the crossing
   skew target, and keep their hold cells (about 2,000). The agent inputs into the divided registers missed hold
   in shift alone, and the D-pin false path removed them.
4. Power by component after the hold repair: registers 16.34, logic 13.15, clock 10.82 mW. H6's logic took 0.17 mW
   less than H4's (power recovery behind the tree, and 267 fewer hold cells); ICGx3 leaf gates cost 0.37 mW of clock (the builder added buffers);
   standard-cell leakage is 0.10 mW in all, so a threshold swap has nothing to give, and sign-off reads the three
   flavours the flow uses. The 40.0 mW target is missed by 0.31 mW and listed in ``signoff/pending``.

