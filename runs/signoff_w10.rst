Whole sign-off of layout E2 with the mended link-reset patch, run X18 (run W10)
===============================================================================

Run W10 is the whole sign-off of release 1.5's layout E2 as run X18 built it, with the snoop path change, the
agent-reset mend and the link-reset mend in its mended form, which holds the link side in reset while the
synchronised ``rst_link_n`` is low and loads the configuration's reset values only while it is (``change_e2.rst``,
``link_reset.rst``, Tail of the link reset). At commit a51b5ba, from an empty build folder on a new machine, make
built synthesis, F10, E1 and E2 (``make eco-scan-enable``, ``make e2-synth``, ``make depths``, then
``make eco-snoop-path e2-image``, with the flow pinned at 8 threads); E2 came out with X18's edit list, repair
rounds and figures. Between X18's commit 75a3d62 and a51b5ba only the patched bench (``eco/link_reset_tail_tb.patch``)
and documents changed, none of the layout's inputs.
``make signoff SIGNOFF_FLAGS=--record`` then rebuilt no stage of the flow, streamed E2's GDS, ran the whole sign-off
of ``signoff/dcoh_e2.toml`` (from 02:25 to 04:07 UTC on 2026-12-27) and then every own check on E2, the queue depths
among them. The one commit made while the run went on, 006af2b, changed the README's picture and records, not what the run
read.

.. code-block:: text

   W10: SIGNOFF OPEN dcoh_e2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   W10: PASS  bench        17 of 17 items passed
   W10: PASS  gatesim      24 of 24 items passed
   W10: PASS  coverage     lines 99.582 % (1429 of 1435), branches 99.158 % (589 of 594)
   W10: PASS  mutants      30 of 30 caught over all modules, 18 of 20 in control logic
   W10: PASS  equiv        6 of 6 items passed (against build/e2/1_synth.v, the synthesis of the three patches)
   W10: PASS  frozen       4 of 4 items passed (ports, pins, pin order and outline of E1)
   W10: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W10: OPEN  goals        13 of 14 items passed
           fail power_mw: 119.56 (at most 119.3) [open: signoff/pending]
   W10: N/A   record       25 figures were written to runs/signoff.csv, not compared
   make signoff: clocks pass, clock slew not limited, util pass, Vt pass (SLVT 3.18 % of cells), scan chains pass
   and shift 16 passed, scan enable pass, capture pass on 4 seeds, four-state reset 45 passed in each of 4 runs,
   queue depths pass, power pass (idle 5.79 % of full load), layout cases 8 passed; make exit status 0

Every goal of the layout change passed: cell area 16,889 um2 (at most 16,900), cells added 2,360 (at most 2,514),
removed 978 (1,152), moved 0 (0), nets rerouted 6,267 (7,798), die area 65,871 um2 (65,900), macro area 18,428 um2,
and the bench's line rates and snoop latencies (2 cycles a line for H2D and D2H, alone and stalled; snoop latency 5
and 8 cycles). Sign-off also counted 126 cells of E1 resized. Power, 119.56 mW against E1's 119.3 mW, stays open as
in W9 (119.55 mW); it is the only item that keeps the verdict from SIGNOFF PASS.

Setup WNS is +26.9 ps (SS, from agent 3's port reset register ``u_reset.gen_agent[3].port_rst_q`` to the link
side's credit register ``u_link_rx.gen_credit[3].req_owed_q[2]``; W9 +30.2 ps) and hold WNS +14.5 ps (FF in each mode, a scan link from ``u_split.s1_req_address_q[15]``
into ``u_split.s1_rsp_cqid_q[5]``; W9 +14.1 ps). The capture mode's worst setup is +720.2 ps at SS, from ``rst_link_n`` into its
synchroniser. Coverage is 99.582 % of lines and 99.158 % of branches, as in W9. Over all modules 30 of 30 mutants
were caught, and in control logic 18 of 20, as in release 1.4; the survivors are 106 and 108 of ``offer_hold_q`` in
``dcoh_h2d_queue``, as 107 and 109 in W9's draw.

The own clock check gave ``clk_link`` 295.3 to 343.6 ps at SS (limit 350; W9 294.9 to 343.1, E1 294.6 to 340.7),
skews of 48.3, 29.0 and 24.5 ps within ``clk_link``, ``clk_div2`` and ``clk_div4``, crossing skews of 69.3 ps
(``clk_link``/``clk_div2``) and 61.1 ps (``clk_link``/``clk_div4``) against 80, and ``scan_clk`` skew 48.3 ps (SS)
and 39.5 ps (FF). The scan chains hold 25,743 flops in 16 chains, the ``clk_link`` chains 1,842 or 1,843, and the
shift simulation passed on all 16. The capture simulation passed on its four seeds (24,975 to 25,487 register bits
compared, 0 mismatched). The scan enable check, the four-state reset (45 passed in each of 4 runs), the Vt share
(SLVT 3.18 % of cells) and utilization (54.61 % at placement) passed, clock slew is not limited by the constraints,
and the eight layout cases failed as each is meant to.

The queue depths step ran sign-off's design, bench and coverage groups at 4, 8 and 12 on the patched RTL and bench,
the runs of the patched ``tb/runs_more.txt`` on each depth's RTL, and synthesis at 8 and 12:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs   coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   7 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     83512 cells, 25743 flops
   8      12 passed, 0 failed   7 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     86254 cells, 26827 flops
   12     12 passed, 0 failed   7 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     87316 cells, 27911 flops

``test=snoop_rate``, ``test=counters``, ``test=reset_handover``, ``test=reset_staged_pull``,
``test=reset_link_handover``, ``test=reset_preset_tail`` and ``test=reset_link_again`` pass at every depth. The
same table came from ``make depths`` run before the layout, at the same commit.

``make check-power`` passed its ratio: idle is 2.37 mW of standard cells, 5.79 % of full load (limit 15 %; W9
5.80 %, E1 5.03 %). Full-load standard-cell power is 40.98 mW at TT (registers 16.28, logic 13.86, clock 10.85 mW)
against W9's 40.97 mW and E1's 40.34 mW, over the release 1.1 target of 40.0 mW, which stays open in
``signoff/pending`` (``power_full_load``). Hold cells were not counted on X18. E2's hand-off views,
``doc/crossings.rst`` for E2 and the release run were not made.
