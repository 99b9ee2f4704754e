Release 1.2: the scan capture cycle timed and repaired
======================================================

Release 1.1 is layout F9 (commit 71e6374). Its constraints timed the D pins in the functional mode only, and left
the capture cycle of a scan test, one ``scan_clk`` pulse with ``scan_en`` low, untimed (``doc/design_review.rst``,
T0). Release 1.2 adds the capture mode (``constraints/dcoh_capture.sdc``) and repairs it in the layout, with the RTL,
the port budgets of the functional mode, the uncertainties, the 5% derate, the tree targets and the flow's margins
(15 ps hold, 20 ps setup; 10 ps hold and 5 ps setup in the ECO) unchanged, and the shift mode's D-pin false path
and its proof kept.

Capture misses on layout F9
---------------------------

``scripts/capture_hold.tcl`` lists every capture hold endpoint under the flow's 15 ps margin by class (the tree of
the launching and capturing register, SRAM or port, and the pin), and times the functional and shift modes too,
so that it can give apart the endpoints that only the capture mode puts under the margin.

On F9's tree database before repair (``4_1_tree.odb``, placement estimates), 2,589 capture endpoints are under
the margin at FF and 7 at SS, almost all of them also under it in func or shift (SRAM write data, chain links,
scan inputs). Those that only capture puts under the margin are at FF:

.. list-table::
   :header-rows: 1

   * - class
     - under 15 ps
     - under 0 ps
     - worst (ps)
   * - clk_div2 registers into clk_link D pins
     - 224
     - 33
     - -5.2
   * - pclk registers into clk_link D pins (the APB request synchroniser, held words)
     - 26
     - 12
     - -26.4
   * - clk_div4 registers into clk_link D pins
     - 4
     - 0
     - +4.8
   * - clk_link registers into clk_div4 D pins
     - 2
     - 0
     - +14.5

On F9's routed layout with sign-off run W3's parasitics, after the repairs of release 1.1, capture missed hold
by -16.3 ps at SS and three endpoints missed at FF; the whole sign-off's slack check in capture
(``--only sdc,exceptions,crossings,slack,clocks`` on F9) failed hold at SS, TT and FF, worst -17.5 ps at SS, on
``u_regs.ack_q`` into the acknowledge synchroniser's first stage ``u_regs.u_ack_sync.meta_q``, a link to pclk path
that the functional mode bounds by a maximum delay without a hold check. The crossing check passed with the
capture entry for the resets, and ``scripts/check_clocks.tcl`` failed scan_clk at 112.2 ps of skew at SS: the 79
pclk registers arrived at 534 to 536 ps and the other trees by 472 ps.

Causes
------

- **Scan legs sized on placement estimates.** The tree stage sizes the delay chains on the scan inputs of the
  pclk and divided multiplexers on placement estimates. Routed, the pclk tree, whose leg is almost all delay
  cells, came out 84.4 ps late at SS and 31.2 ps late at FF against the link tree (trial C1), because the trees'
  wires came out faster than estimated and the cells did not. That is the 112 ps of scan_clk skew on F9 and the
  link to pclk misses.
- **The delay cells' threshold.** Low-threshold BUFx2 cells slow down more from FF to SS than the
  super-low-threshold tree buffers, so no chain length met the link tree at both corners: on placement
  estimates the pclk leg stopped 14.8 ps late at SS and 29.3 ps early at FF, and pclk registers into clk_link
  missed at FF.
- **Clock paths that the trees do not share.** In capture two trees share only scan_clk's path ahead of the
  point where the legs to the multiplexers part. On F9 that point was a BUFx3 that placement's repair put on the
  wire near the pin, which fed three multiplexers up to 130 um away (92 ps at FF to the link multiplexer). The 5%
  derate weighs on every picosecond after it, early on the launching side and late on the capturing one. On the
  path from ``u_h2dq3.req_address_q[2][2]`` into ``u_port3.u_h2d.req_skid_address_q[2]`` at FF (trial C3's tree),
  the functional mode had 15.0 ps of slack with 10.7 ps of reconvergence credit; capture had -5.6 ps with 7.6
  ps, the clock paths being 104 and 122 ps longer. That is the class of clk_div2 registers into clk_link above.

Trials
------

Each trial ran the flow from the tree to the final database on F9's netlist and placement (the detailed placement's
DEF is the same in every trial and in F10, SHA-256 338ea0b4051a), at eight threads. The trials C1 to C4 of this
release share their names with release 1.0's clock trials C1 and C2 (``runs.rst``). Hold
cells are counted by name (``hold*``) in the final DEF. Capture-only endpoints are those under the margin at FF on
the tree database before repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - capture-only endpoints (under 0 ps)
     - pclk leg after the ECO's trim, SS / FF
     - hold cells
     - flow setup WNS, SS
   * - F9
     - release 1.1, no capture scenes
     - 256 (45), not repaired
     - not trimmed (scan_clk skew 112.2 ps at SS)
     - 5,164
     - +91.4 ps
   * - C1
     - capture scenes at the tree, at global route and in the ECO; the ECO trims the legs on the extracted wires
     - 256 (45)
     - 14.3 ps late / 7.9 ps early (four cells off)
     - 5,780
     - +56.1 ps (ECO)
   * - C2
     - C1 with super-low-threshold delay cells
     - not listed
     - 6.4 / 1.1 ps late (five cells off)
     - 5,603
     - +54.9 ps
   * - C3
     - C2 with each divided tree held as far behind the link tree as in the functional mode
     - 314 (31): clk_link into clk_div4 188, into clk_div2 95
     - stopped at routing
     - 
     - 
   * - C4
     - C2 with scan_clk's wire rebuilt on strong buffers to one BUFx16f at the centre of the link and divided multiplexers
     - 46 (1): clk_div2 into clk_link 31, pclk into clk_link 15
     - 21.1 ps late / 7.9 ps early (three cells off; one off the clk_div2 leg)
     - 5,407
     - +104.7 ps

C3 moved the misses from one direction to the other: holding the divided trees later cleared most clk_div2 to
clk_link misses and made clk_link to clk_div2 and clk_div4 ones, since the unshared clock path and its derate
stay. C4 removed the cause, and its capture-only endpoints at FF fell from 256 to 46. Routed, before the ECO, C4
had no capture-only endpoint under the margin at SS or FF; on its final layout with sign-off's parasitics the
least capture hold was +14.8 ps at FF (``link`` chain links) and no capture-only endpoint was under the margin.

The release layout F10 is C4's flow from a clean checkout (commit 970ee20); its final DEF equals C4's.

Hold cells
----------

F10 has 5,407 hold cells (3,748 HB1xp67, 904 HB2xp67, 449 HB3xp67, 52 HB4xp67, 243 BUFx2, 11 BUFx4), 7 over the
target of at most 5,400 kept from release 1.1, against 5,164 on F9, which did not time capture. The capture scenes
need them: on F10's tree before repair they put 46 endpoints at FF under the margin that no other mode has (31
clk_div2 registers into clk_link D pins, the worst at +10.2 ps, and 15 pclk registers into clk_link D pins, the
APB request synchroniser's first stage at -17.1 ps). Those come from the clock paths that the trees do not share in
capture, the scan legs and the pclk leg's remaining corner mismatch (13.7 ps late at SS and 22.9 ps early at FF on
placement estimates, with 18 cells). Repair at the tree then takes its buffers from the same pool as the other
modes, so the count by class of the cells themselves is not separable; the endpoints above are the capture share.
Three attempts (C1, C2, C4) missed the target; it is listed as ``hold_cells`` in ``signoff/pending``.

Capture misses on F10
---------------------

.. list-table::
   :header-rows: 1

   * - database
     - capture endpoints under 15 ps, FF (under 0 ps)
     - of them, capture only
   * - tree before repair (``4_1_tree.odb``, placement estimates)
     - 2,284 (781), of which 2,000 SRAM write data
     - 46 (1)
   * - routed, before the ECO (``5_2_route.odb``, own extraction)
     - 12 (0): 9 chain links in the link tree, 1 in the clk_div2 tree, 2 scan inputs
     - 0
   * - final (``6_final.odb``, sign-off's parasitics from an ``--only parasitics,slack,clocks,electrical`` run on C4, whose slack and electrical checks passed)
     - 6 (0): chain links in the link tree, least +14.8 ps
     - 0

At SS no capture endpoint was under the margin on the routed or the final database. Sign-off run W4 gave capture
hold +45.1 / +26.8 / +14.8 ps at SS / TT / FF, worst on chain links, which shift times too.

Release 1.2 against 1.1
-----------------------

F9 is release 1.1 (W3), F10 release 1.2 (W4). Slacks are sign-off's; clocks are ``scripts/check_clocks.tcl`` on
sign-off's parasitics; power by component is ``scripts/power_ratio.tcl`` at TT on the gate-level workload dump.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (F9, W3)
     - 1.2 (F10, W4)
   * - hold cells
     - 5,164 (3,553 HB1xp67, 832 HB2xp67, 476 HB3xp67, 57 HB4xp67, 233 BUFx2, 13 BUFx4)
     - 5,407 (3,748 HB1xp67, 904 HB2xp67, 449 HB3xp67, 52 HB4xp67, 243 BUFx2, 11 BUFx4)
   * - final cells, cell area
     - 102,560, 16,784.5 um2
     - 102,756, 16,786.7 um2
   * - full-load standard-cell power, TT: registers, logic, clock; total
     - 16.34, 13.15, 10.82; 40.31 mW
     - 16.34, 13.17, 10.81; 40.32 mW
   * - sign-off power_mw (macros, standard-cell leakage)
     - 118.837 (78.14, 1.78) mW
     - 118.835 (78.14, 1.78) mW
   * - setup WNS, func SS / FF
     - +100.8 / +340.9 ps
     - +115.0 / +330.4 ps
   * - hold WNS, func SS / FF
     - +45.7 / +14.6 ps
     - +45.1 / +14.8 ps
   * - setup / hold WNS, shift SS
     - +7,239.3 / +41.7 ps
     - +7,229.6 / +45.1 ps
   * - setup / hold WNS, shift FF
     - +7,485.7 / +14.6 ps
     - +7,476.2 / +14.8 ps
   * - setup / hold WNS, capture SS
     - not timed (``--only`` run on F9: hold -17.5 ps)
     - +725.6 / +45.1 ps
   * - setup / hold WNS, capture FF
     - not timed (hold -11.1 ps)
     - +867.1 / +14.8 ps
   * - insertion, clk_link / clk_div2 / clk_div4, SS
     - 293.6 to 341.3 / 336.9 to 364.6 / 334.6 to 360.9 ps
     - 293.6 to 340.2 / 337.1 to 365.3 / 336.1 to 360.7 ps
   * - skew clk_link / clk_div2 / clk_div4, SS; crossings to clk_div2 / clk_div4
     - 47.7 / 27.7 / 26.3; 65.8 / 62.1 ps
     - 46.7 / 28.2 / 24.6; 67.3 / 62.8 ps
   * - scan_clk between the trees, shift and capture, SS / FF
     - 112.2 / 50.0 ps (424.3 to 536.5 ps at SS)
     - 46.7 / 37.5 ps (382.8 to 429.5 ps at SS)
   * - overflow before detailed routing
     - 1 track on 1 edge
     - 1 track on 1 edge
