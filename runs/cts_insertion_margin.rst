Clock tree: margin under the insertion targets
=============================================

clk_link's insertion at SS was 348.2 ps on F5 (``u_d2hbuf.info_q[147][8]``) and 354.9 ps on F4 (the clock pin of
``u_d2hbuf.u_bank2``), against a target of 350 ps. Every figure below is ``scripts/check_clocks.tcl`` on the final
layout, and every run starts from F5's placement. The trials' parasitics come from the check's own extraction with
the platform's rules, which gave F5's figures to 0.1 ps of sign-off's; run C1 was read on sign-off's as well.

Causes found on F5:

- The SRAM clock buffers were hung on the tree after it was built. Three BUFx16f inputs (2.3 fF each) on
  ``clknet_leaf_3__026088_``, a net the builder had balanced without them, took its slew from 67 ps at the driver to
  134 ps at the far load, and the 16 leaves under it ran 20 to 40 ps late; F5's latest register sat under that net,
  F4's latest sink was an SRAM pin hung the same way.
- The builder balances the divided sinks with the link sinks. The divided clocks pass three more cells (divider
  gate, LVT buffer, multiplexer, about 90 ps), so their far leaves set the level of the whole tree and the link tree
  is padded to sit about 35 ps ahead of them. With the divided trees' latest sink at D and the link tree's skew at S,
  the link insertion margin and the crossing skew margin add up to 430 - D - S ps; F5 had D = 374.0 and S = 36.6,
  so 19.4 ps in all, 1.8 of it under the insertion target.
- The leaf gates that synthesis made are ICGx2. The builder leaves a gate of a dozen registers to drive them
  itself, and there the gate took 32 to 37 ps with 49 ps edges; the latest link registers of most trials sat behind
  such a gate.
- The wire from the clk_link pin to the link multiplexer, which the builder moves beside the divider gates about
  190 um from the pin, had one buffer on some builds and two on others (48 against 70 ps to the multiplexer input).
  It lies ahead of every link and divided sink.

.. list-table::
   :header-rows: 1

   * - run
     - clk_link, SS (ps)
     - clk_div2 / clk_div4 latest (ps)
     - crossing skew, div2 / div4 (ps)
     - result
   * - F5
     - 311.6 to 348.2
     - 374.0 / 371.1
     - 62.4 / 59.5
     -
   * - x2, SRAM buffers placed before the tree
     - 306.2 to 340.8
     - 371.1 / 369.0
     - 64.2 / 61.1
     - kept
   * - x5, x2 with SLVT divider buffers
     - 321.6 to 353.3
     - 364.6 / 352.1
     - 42.7 / 30.2
     - the builder moved the link tree later to meet the faster divided trees; not kept
   * - x4, x2 with a buffer every 60 um
     - 352.8 to 392.2
     - 428.3 / 410.9
     - 72.5 / 50.5
     - not kept
   * - y1 to y3, a buffer on the link side during the build, taken out after it
     - 271.8 to 331.4
     - 353.8 to 402.1
     - 75.6 to 114.2
     - the link tree's own skew grew to 45 to 55 ps; not kept
   * - z1, x3 with ICGx5 leaf gates
     - 299.4 to 338.1
     - 363.0 / 362.5
     - 59.1 / 58.5
     - the ECO then saw -249 ps of hold and added 7,538 buffers (below); not kept
   * - z2, x3 with ICGx4 leaf gates
     - 295.6 to 332.7
     - 358.7 / 361.1
     - 60.5 / 62.9
     - kept
   * - z2 with the multiplexers' select arcs disabled in the layout stages
     - 309.9 to 347.2
     - 371.9 / 371.8
     - 57.6 / 57.5
     - the builder gave the pin wire two buffers
   * - C1, and the pin wire rebuilt with one BUFx16f
     - 299.6 to 335.7
     - 361.8 / 363.0
     - 57.7 / 58.8
     - kept
   * - C1 on sign-off's parasitics
     - 304.6 to 339.2
     - 362.8 / 367.6
     - 53.3 / 58.1
     -
   * - C2, C1 with the divider buffers' SLVT twins taken after the tree
     - 301.7 to 337.2
     - 356.5 / 357.9
     - 51.7 / 53.1
     - kept
   * - C2 on sign-off's parasitics
     - 306.4 to 340.2
     - 358.5 / 362.1
     - 49.1 / 52.7
     -

x3 is x2 with the scan delay chains of ``clock_shift_balance.rst``, which change no functional clock. The builder's
options ``-no_timing`` (367 to 397 ps), ``-may_skew 0``, ``-useful_skew 0`` and ``-max_skew 80`` (the same tree as
50) gave nothing.

z1's ECO failure came from the layout stages' constraints, not from its tree. The flow leaves scan_mode free in the
functional mode, with an input delay on clk_link, so the select arcs of the clock multiplexers carried it to every
register clock pin as a late clk_link arrival (up to about 690 ps). The port budgets' mean arrival averaged those in
and took as reference pin one whose clk_link arrival was about 10 ps; on z1's routed layout every port path was timed
against it. The layout stages now disable the select arcs in the functional mode, as sign-off's case analysis does,
and z1's routed layout then times as the router did. The change moved the builder's tree by 15 ps on the same
placement, which is why the pin wire is now built by the flow.

Sign-off's slack, electrical and clocks checks passed on C1 (``build/so_clk2``, the clocks check in 71 minutes), and its slack and electrical checks on C2 (``build/so_clk4``).

The divider buffers, the last LVT cells on a clock path, take their SLVT twins after the tree: taken before it
(x5), the builder spent the faster divided path on a later link tree; taken after it, the link tree stays as built
and every divided sink comes about 5 ps earlier.

On sign-off's parasitics C2's latest link sinks are registers of ``u_d2hbuf`` and ``u_h2dq0`` (340.2 ps); the
median link register is at 324.4 ps and the 99th percentile at 335.1 ps. The SRAM clock pins are at 317.9 to
330.4 ps (323 to 340 ps on F5). Skews are 33.7, 22.5 and 23.4 ps, and the crossing skews 49.1 and 52.7 ps; at FF
the link tree reaches 235.0 ps and the crossing skews are 38.0 and 42.6 ps. The margins are 9.8 ps under
clk_link's target, 57.9 ps under the divided clocks' and 27.3 ps under the crossing limit (F5: 1.8, 46.0 and
17.6 ps). Sign-off's extraction puts 3.5 ps more on the 190 um pin wire than the check's own (98.9 against
86.6 ps of slew at the multiplexer on C1), and nothing elsewhere. The link tree's margin stays short of 15 ps: the
builder sets the link tree's level by the divided trees, and more margin under 350 ps needs a shorter divided path
before the tree or a smaller link skew.

The same flow on the reset-closing RTL and F6's floorplan is run F8 (``reset_closing_rtl.rst``): clk_link 294.7 to
336.8 ps by the check's own extraction, against 314.4 to 378.5 ps (sign-off's) for the same inputs with F5's tree
(F7), and 10,874 hold buffers against 23,204. With the divider buffers swapped after the tree as well, its divided
clocks end at 362.8 and 350.4 ps (367.7 and 355.7) and its crossing skews are 63.3 and 49.8 ps (70.2 and 58.2).
