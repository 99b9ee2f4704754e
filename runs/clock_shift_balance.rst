Scan shift: scan_clk balanced across the trees
==============================================

In shift every register runs on scan_clk, which enters each tree through that tree's own multiplexer. Before
any delay cells, the flow's timer put the mean scan_clk arrival of the pclk tree 326 ps (SS) and 203 ps (FF) before
the link tree's, and of the divided trees 70 to 75 ps (SS) and 47 to 51 ps (FF) before it (C1's tree): the pclk
multiplexer takes scan_clk straight from the pin, and the divided multiplexers skip the link multiplexer, the
divider gate and its buffer, which the functional clocks pass. F5's tree before repair failed shift hold by 251 ps
(SS) and 169 ps (FF), and sign-off's parasitics put F5's scan_clk skew over all registers at 303.6 ps (SS).

The hold misses of F5's tree before repair, by the scene in which the endpoints miss, with the hold still to find
at the flow's 15 ps margin summed (the slack of an endpoint is its worst over the scenes):

.. list-table::
   :header-rows: 1

   * - paths
     - scene
     - endpoints
     - hold to find (ns)
   * - divided registers into link registers
     - shift
     - 711
     - 25.1
   * - divided registers to the agent output ports, timed against all registers' mean arrival
     - shift
     - 700
     - 19.7
   * - pclk registers into link registers and to the APB output ports
     - shift
     - 72
     - 15.4
   * - link registers into SRAM inputs (50 ps hold in the macros' view)
     - both
     - 888
     - 18.0
   * - agent input ports into divided registers
     - functional
     - 425
     - 9.6
   * - scan chain links (``SI``) between leaves
     - both
     - 88
     - 1.7

The first three rows exist only in shift, and the flow's repair spent most of F5's 15,697 hold buffers on them.

First trial (x1): the divided multiplexers' scan inputs were moved onto their own divided clock nets, which carry
scan_clk in scan mode since the link multiplexer then passes scan_clk and the divider gates are held open. The
divided trees then followed the link tree as in use, 26 ps behind it, and the agent input ports, which shift times
against the mean arrival of all registers, missed hold into 1,687 divided registers instead (38.8 ns to find). The
layout kept 13,849 hold buffers, and the move was dropped.

Kept: a chain of BUFx2 (LVT) cells on the scan input of each early multiplexer, which only scan mode selects. The
flow sizes each chain once the tree stands (``flow/cts.tcl``): it adds cells while the tree is early at both SS and
FF and stops at the length that leaves the worse of the two corners least off. On C1 that took 19 cells for the
pclk tree (then 14.4 ps late at SS and 13.7 ps early at FF), 3 for clk_div2 (7.4 late, 5.2 early) and 3 for clk_div4
(1.7 late, 9.8 early). The chains are on scan paths alone and change nothing in use.

.. list-table::
   :header-rows: 1

   * - run
     - shift hold SS / FF, tree before repair (ps)
     - hold buffers: tree, routing, ECO; final
     - cells, area (um2)
     - power, TT (mW)
     - overflow
   * - F5
     - -250.6 / -168.6
     - 11,308, 3,122, 1,267; 15,697
     - 113,918, 16,841.0
     - 57.19
     - 70 on 69 edges
   * - x2, SRAM buffers before the tree alone (``cts_insertion_margin.rst``)
     - -283.9 / -189.8
     - 11,461, 2,705, 1,182; 15,343
     - 113,506, 16,788.8
     -
     - 120 on 118 edges
   * - x1, divided scan legs on the divided clocks, pclk chain
     - -66.9 / -43.9
     - 7,245, 3,789, 2,815; 13,849
     - 111,971, 16,637.2
     -
     - 115 on 115 edges
   * - x3, chains on the pclk and both divided scan legs
     - -66.2 / -43.7
     - 6,946, 3,195, 1,233; 11,179
     - 109,323, 16,420.8
     -
     - 88 on 85 edges
   * - C1, as x3 with the tree of ``cts_insertion_margin.rst``
     - -70.3 / -44.3
     - 7,008, 1,765, 1,610; 10,383
     - 108,360, 16,319.6
     - 55.66
     - 107 on 105 edges
   * - C2, C1 with the divider buffers swapped after the tree
     - -70.3 / -44.3
     - 6,954, 1,659, 1,603; 10,216
     - 108,189, 16,287.3
     - 55.65
     - 97 on 93 edges

Power is ``report_power`` at TT in the functional mode with the tool's default activity, on parasitics from the
platform's extraction rules, which gave F5's clock arrivals to 0.1 ps of sign-off's. Of C1's 1.53 mW less, 1.13 mW
is combinational (the hold buffers) and 0.37 mW the clock network; standard-cell leakage fell from 83.2 to
63.4 uW. Overflow is global routing's last figure; it has ranged from 70 to 144 over this session's runs of the same
placement, with no trend, and every run routed with no violation.

scan_clk's skew over all registers in shift (``scripts/check_clocks.tcl``, sign-off's parasitics) fell from 303.6
to 87.4 ps at SS and from 188.4 to 51.3 ps at FF (C1; 85.5 and 50.4 ps on C2); what remains is the link tree's own skew, the divided trees' place
behind it and the chains, sized on placement estimates, which came out about 20 ps long once routed (the pclk
registers are the latest in shift at both corners). The hold buffers left are mostly functional: SRAM inputs,
agent inputs into the divided registers and scan chain links.

One cost: the first register of scan chain 5 is a pclk register, and scan_in[5] is held to the link interface's
budget with the 1 ns bound of the clk_link to pclk crossing in the functional mode. With the pclk tree no longer
early in shift, repair put five hold buffers on that input, and sign-off's functional setup slack at SS, worst on
that path, went from +57.0 ps on F5 (+181.4 on this path) to +7.6 ps on C1 and +18.4 ps on C2. clk_link's own
worst setup path went from +57.0 to +85.8 ps (C1) and +117.6 ps (C2).
