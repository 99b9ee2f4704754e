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

On sign-off's parasitics C1's latest link sinks are registers of ``u_h2dq0`` behind a leaf gate (339.2 ps); the
median link register is at 322.2 ps and the 99th percentile at 332.7 ps. The SRAM clock pins are at 312.7 to
329.6 ps (323 to 340 ps on F5). Skews are 34.6, 22.4 and 24.1 ps, and the crossing skews 53.3 and 58.1 ps; at FF
the link tree reaches 230.7 ps and the crossing skews are 40.2 and 45.8 ps. The margins are 10.8 ps under
clk_link's target, 52.4 ps under the divided clocks' and 21.9 ps under the crossing limit, 32.7 ps for the first
and last together against F5's 19.4; how they split is the builder's choice. Sign-off's extraction puts 3.5 ps more
on the 190 um pin wire than the check's own (98.9 against 86.6 ps of slew at the multiplexer), and nothing
elsewhere. More margin on both needs a faster divided path or a smaller link skew; the faster divider buffer alone
(x5) was spent by the builder on a later link tree.
