Whole sign-off of layout E2 with the link-reset mend, run X17 (run W9)
====================================================================

Run W9 is the whole sign-off of release 1.5's layout E2 as run X17 built it, with the snoop path change, the
agent-reset mend and the link-reset mend (``change_e2.rst``, ``agent_reset.rst``, ``link_reset.rst``). At commit
c699694, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt no stage of the flow, streamed E2's GDS, ran the whole
sign-off of ``signoff/dcoh_e2.toml`` (from 18:48 to 20:04 UTC on 2026-12-26) and then every own check on E2, the queue
depths among them. The commits after c699694 and before the run ended changed records and documents, not what the
run read.

.. code-block:: text

   W9: SIGNOFF FAIL dcoh_e2 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   W9: PASS  bench        17 of 17 items passed
   W9: PASS  gatesim      24 of 24 items passed
   W9: PASS  coverage     lines 99.582 % (1429 of 1435), branches 99.158 % (589 of 594)
   W9: PASS  mutants      30 of 30 caught over all modules, 17 of 20 in control logic
   W9: PASS  equiv        6 of 6 items passed (against build/e2/1_synth.v, the synthesis of the three patches)
   W9: PASS  frozen       4 of 4 items passed (ports, pins, pin order and outline of E1)
   W9: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W9: FAIL  goals        13 of 16 items passed
           fail pending/cell_area_um2: nothing fails under the pending row dcoh_e2:goals:cell_area_um2: remove the row
           fail pending/cells_added: nothing fails under the pending row dcoh_e2:goals:cells_added: remove the row
           fail power_mw: 119.55 (at most 119.3) [open: signoff/pending]
   W9: N/A   record       25 figures were written to runs/signoff.csv, not compared
   make signoff: clocks pass, clock slew not limited, util pass, Vt pass (SLVT 3.23 % of cells), scan chains pass
   and shift 16 passed, scan enable pass, capture pass on 4 seeds, four-state reset 45 passed in each of 4 runs,
   queue depths pass, power pass (idle 5.80 % of full load), layout cases 8 passed; make exit status 2 (signoff-run)

Every goal of the layout change passed: cell area 16,883 um2 (at most 16,900), cells added 2,330 (at most 2,601),
removed 991 (1,181), moved 0 (0), nets rerouted 6,313 (7,853), die area 65,871 um2 (65,900), macro area 18,428 um2,
and the bench's line rates and snoop latencies (2 cycles a line for H2D and D2H, alone and stalled; snoop latency 5
and 8 cycles). Power, 119.55 mW against E1's 119.3 mW, stays open as in W8 (119.59 mW) and on X13 (119.53 mW). The two
rows of ``signoff/pending`` that W8 had made for cell area and cells added now cover no failure, which sign-off
counts as a failure of its own, so they are removed; the verdict of the same figures with the rows removed is
SIGNOFF OPEN on power alone.

Setup WNS is +30.2 ps (SS, ``u_port1.u_d2h.req_cqid_q[0][0]`` to ``u_d2hq1.req_count_q[1]``, the record look-up of
the agent-reset mend) and hold WNS +14.1 ps (capture at FF, a scan link into ``u_split.s1_rsp_cqid_q[5]``).
Coverage is 99.582 % of lines and 99.158 % of branches, against W8's 99.579 % and 98.976 % and release 1.4's 99.579 %
and 98.969 %. Over all modules 30 of 30 mutants were caught. In control logic 17 of 20 were caught, one fewer than
W8 and release 1.4: besides the survivors 107 and 109 of ``offer_hold_q`` in ``dcoh_h2d_queue`` (as 106 and 108 in
W8's draw), survivor 103 is in the mend's own logic, ``tail_q != 5'd0`` stuck at 0 in ``link_rst_d``, which lets the
link side leave reset with the pin instead of 16 link cycles after it (Mutant 103 below).

Mutant 103
----------

The mutant drops the tail term of the link side's reset, so ``link_rst`` falls as soon as ``link_rst_early`` does
and the link side leaves reset with the agent ports, 16 link cycles early, and raises its H2D readies then. The bench
only waited for the readies to rise after a link reset and never checked that they stayed low until the link side
leaves it. ``eco/link_reset_tb.patch`` now checks that the link's H2D readies stay low to the 19th link edge after
``rst_link_n`` rises (``LINK_TAIL``), since the link side leaves reset at the 18th (doc/interface.rst, Resets). On
scratch copies of the patched RTL, ``test=reset_link``, ``test=reset_sweep`` and ``test=reset_apb`` pass with the
check, fail with the bound set one cycle later ("BENCH FAIL H2D ready 111 20 link cycles after the link reset, before
the link side leaves it at the 18th link edge (link cycle 37)"), and fail on a copy with the mutation written in
("... 5 link cycles after the link reset ... (link cycle 22)"). After W9, on the same RTL and layout with the new
bench, sign-off's ``--only design,bench,mutants`` (``build/so_w9m``, commit 69faf3c) gave:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      30 of 30 caught over all modules, 18 of 20 in control logic

so the mutant bars equal release 1.4's again; the control survivors are 107 and 109 of ``offer_hold_q``, as in W8
and release 1.4. With the new bench, ``--only gatesim`` (``build/so_w9g``) passed 24 of 24 items, and ``make depths``
passed every run again:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs   coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   5 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     83655 cells, 25743 flops
   8      12 passed, 0 failed   5 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     85724 cells, 26827 flops
   12     12 passed, 0 failed   5 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     87379 cells, 27911 flops

The own clock check gave ``clk_link`` 294.9 to 343.1 ps at SS (limit 350; W8 298.6 to 345.0, E1 294.6 to 340.7),
skews of 48.2, 28.7 and 24.6 ps within ``clk_link``, ``clk_div2`` and ``clk_div4``, crossing skews of 68.8 ps
(``clk_link``/``clk_div2``) and 61.2 ps (``clk_link``/``clk_div4``) against 80, and ``scan_clk`` skew 48.2 ps (SS)
and 38.6 ps (FF). The scan chains hold 25,743 flops in 16 chains, the ``clk_link`` chains 1,842 or 1,843, and the
shift simulation passed on all 16. The capture simulation passed on its four seeds (24,975 to 25,487 bits
compared, 0 mismatched). The scan enable check, the four-state reset (45 passed in each of 4 runs), the Vt share
(SLVT 3.23 % of cells) and utilization (54.61 % at placement) passed, and clock slew is not limited by the
constraints.

The queue depths step ran sign-off's design, bench and coverage groups at 4, 8 and 12 on the patched RTL and bench,
the runs of the patched ``tb/runs_more.txt`` on each depth's RTL, and synthesis at 8 and 12:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs   coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   5 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     83655 cells, 25743 flops
   8      12 passed, 0 failed   5 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     85724 cells, 26827 flops
   12     12 passed, 0 failed   5 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/96.8%     87379 cells, 27911 flops

``test=snoop_rate``, ``test=counters``, ``test=reset_handover``, ``test=reset_staged_pull`` and
``test=reset_link_handover`` pass at every depth.

``make check-power`` passed its ratio: idle is 2.38 mW of standard cells, 5.80 % of full load (limit 15 %; W8
5.87 %, E1 5.03 %). Full-load standard-cell power is 40.97 mW at TT against W8's 41.01 mW and E1's 40.34 mW, over
the release 1.1 target of 40.0 mW, which stays open in ``signoff/pending`` (``power_full_load``). Hold cells were not
counted on X17.
