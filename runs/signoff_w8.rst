Whole sign-off of layout E2 with the agent-reset mend, run X15 (run W8)
======================================================================

Run W8 is the whole sign-off of release 1.5's layout E2 as run X15 built it, with the snoop path change and the
agent-reset mend (``change_e2.rst``, ``agent_reset.rst``). At commit 6296dd6, ``make signoff SIGNOFF_FLAGS=--record``
rebuilt no stage of the flow, streamed E2's GDS, ran the whole sign-off of ``signoff/dcoh_e2.toml`` (from 13:57 to
15:08 UTC on 2026-12-26, most of it the timing audit of the three modes) and then every own check on E2, the queue
depths among them. F10, E1 and E2 had been built by make from an empty build folder on this machine earlier the
same day. The commits after 6296dd6 and before the run ended changed records and documents, not what the run read.

.. code-block:: text

   W8: SIGNOFF FAIL dcoh_e2 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   W8: PASS  bench        17 of 17 items passed
   W8: PASS  gatesim      24 of 24 items passed
   W8: PASS  coverage     lines 99.579 % (1419 of 1425), branches 98.976 % (580 of 586)
   W8: PASS  mutants      29 of 30 caught over all modules, 18 of 20 in control logic
   W8: PASS  equiv        6 of 6 items passed (against build/e2/1_synth.v, the synthesis of both patches)
   W8: PASS  frozen       4 of 4 items passed (ports, pins, pin order and outline of E1)
   W8: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W8: FAIL  goals        11 of 14 items passed
           fail cell_area_um2: 16905 (at most 16900)
           fail cells_added: 2693 (at most 2383)
           fail power_mw: 119.59 (at most 119.3) [open: signoff/pending]
   W8: N/A   record       25 figures were written to runs/signoff.csv, not compared
   make signoff: clocks pass, clock slew not limited, util pass, Vt pass (SLVT 3.27 % of cells), scan chains pass
   and shift 16 passed, scan enable pass, capture pass on 4 seeds, four-state reset 45 passed in each of 4 runs,
   queue depths pass, power pass (idle 5.87 % of full load), layout cases 8 passed; make exit status 1 (signoff-run)

The goals that passed: cells removed 1,008 (at most 1,157), moved 0 (0), nets rerouted 6,505 (7,467), die area
65,871 um2 (65,900), macro area 18,428 um2, and the bench's line rates and snoop latencies (2 cycles a line for
H2D and D2H, alone and stalled; snoop latency 5 and 8 cycles). Power was already open for the snoop path change
alone (X13, 119.53 mW). Cell area and cells added were not listed before this run, so the verdict is FAIL; both are
now rows of ``signoff/pending`` with their cause, which makes the same figures OPEN in a later run. The sign-off
command reports 90 cells resized.

Setup WNS is +29.4 ps (SS, ``u_d2hq0.req_sel_q[1]`` to ``u_d2hq0.req_count_q[1]``, the record look-up of the
mend) and hold WNS +14.8 ps. Against W7 (X12): lines coverage 99.579 % against 99.578 % and release 1.4's 99.579 %,
branches 98.976 % against 98.969 %, control mutants the same 18 of 20. Over all modules 29 of 30 were caught,
against 30 of 30 in W7 and release 1.4. The new draw holds mutant 20, ``u_clkgen.u_div2_gate.test_enable``
inverted at pin B2 of ``u_clkgen.u_link_mux.u_cell``, which lets ``scan_clk`` into ``clk_link_root`` in
functional mode. The bench held ``scan_clk`` low, so nothing saw it (see Mutant 20 below).

The own clock check gave ``clk_link`` 298.6 to 345.0 ps at SS (limit 350; E1 294.6 to 340.7, W7 297.2 to 344.8),
skews of 46.4, 28.2 and 24.4 ps within ``clk_link``, ``clk_div2`` and ``clk_div4``, crossing skews of 67.5 ps
(``clk_link``/``clk_div2``) and 60.9 ps (``clk_link``/``clk_div4``) against 80, and ``scan_clk`` skew 46.4 ps (SS)
and 39.4 ps (FF). The scan chains hold 25,743 flops in 16 chains, the ``clk_link`` chains 1,842 or 1,843, and the
shift simulation passed on all 16. The capture simulation passed on its four seeds (24,975 to 25,487 bits
compared, 0 mismatched). The scan enable check, the four-state reset (45 passed in each of 4 runs), the Vt share
(SLVT 3.27 % of cells) and utilization (54.61 % at placement) passed, and clock slew is not limited by the
constraints.

The queue depths step ran sign-off's design, bench and coverage groups at 4, 8 and 12 on the patched RTL and bench,
the runs of the patched ``tb/runs_more.txt`` on each depth's RTL, and synthesis at 8 and 12:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs   coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   4 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     83810 cells, 25743 flops
   8      12 passed, 0 failed   4 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     85774 cells, 26827 flops
   12     12 passed, 0 failed   4 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     87501 cells, 27911 flops

``test=snoop_rate``, ``test=counters``, ``test=reset_handover`` and ``test=reset_staged_pull`` pass at every depth.

``make check-power`` passed its ratio: idle is 2.41 mW of standard cells, 5.87 % of full load (limit 15 %; E1
5.03 %, W7 5.92 %). Full-load standard-cell power is 41.01 mW at TT against E1's 40.34 mW and W7's 40.95 mW, over
the release 1.1 target of 40.0 mW, which stays open in ``signoff/pending`` (``power_full_load``). Hold cells were not
counted on X15.

Mutant 20
---------

The mutant inverts ``scan_mode`` at the B2 pin of the AO22 cell that selects ``clk_link`` or ``scan_clk``, so the
cell gives ``clk_link | scan_clk`` in functional mode. It changes nothing while ``scan_clk`` stays low, which the
bench held it. ``eco/scan_clk_tb.patch`` makes ``test=ordering`` run ``scan_clk`` at the scan test's 10 ns period
with ``scan_mode`` low, since the interface leaves ``scan_clk`` free in functional use, and gives the copy's design
file that period (``tb/clocks.json``, read by ``scripts/depth_rtl.py``), because sign-off's bench check requires
every clock that a run toggles to have its period there. A first form that toggled ``scan_clk`` every 1.37 ns
without the period failed that check (``fail clock/scan_clk: period_ns is null; the runs applied 2.74 ns``). On a
copy of the RTL with the mutation written in by hand the run fails (``BENCH FAIL H2D ready still 000 32 link cycles
after the link reset (link cycle 50, test ordering)``), and on the patched RTL it passes. Sign-off's
``--only design,bench,mutants`` with the new bench (``build/so_w8m2``, after W8, on the same RTL) gave:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      30 of 30 caught over all modules, 18 of 20 in control logic

so the mutant bars equal release 1.4's again. The control survivors 106 and 108 (bit 0 of ``offer_hold_q`` in
``dcoh_h2d_queue``, the wait after a poisoned line's acknowledgement) are those of W7 and release 1.4's draw. Gatesim
with the 10 ns form (``--only gatesim``, ``build/so_w8g``) passed 24 of 24 items, as it did with the first form.
