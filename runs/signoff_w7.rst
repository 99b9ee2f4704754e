Whole sign-off of layout E2, run X12 (run W7)
=============================================

Run W7 is the first whole sign-off of release 1.5's layout E2, the snoop path change on E1 (``change_e2.rst``), as
run X12 built it. At commit 56c0f86, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt no stage of the flow (every
stamp unchanged), streamed E2's GDS (``make e2-gds``), ran the whole sign-off of ``signoff/dcoh_e2.toml`` (from
01:50 to about 02:52 UTC on 2026-12-26, most of it the timing audit of the three modes) and then every own check on
E2, the queue depths among them. The commits after 56c0f86 and before the run ended changed records, documents and
``scripts/eco_diff.py`` (after the capture failure below), not what the run read.

.. code-block:: text

   W7: SIGNOFF OPEN dcoh_e2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   W7: PASS  bench        17 of 17 items passed
   W7: PASS  gatesim      24 of 24 items passed
   W7: PASS  coverage     lines 99.578 % (1415 of 1421), branches 98.969 % (576 of 582)
   W7: PASS  mutants      30 of 30 caught over all modules, 18 of 20 in control logic
   W7: PASS  equiv        6 of 6 items passed (against build/e2/1_synth.v, the patched synthesis)
   W7: PASS  frozen       4 of 4 items passed (ports, pins, pin order and outline of E1)
   W7: PASS  slack        54 of 54 items passed (func, shift and capture at SS, TT and FF)
   W7: OPEN  goals        13 of 14 items passed
           fail power_mw: 119.54 (at most 119.3) [open: ... signoff/pending]
   W7: N/A   record       25 figures were written to runs/signoff.csv, not compared
   make signoff: clocks pass, clock slew not limited, util pass, Vt pass (SLVT 3.40 % of cells), scan chains pass
   and shift 16 passed, scan enable pass, CAPTURE FAIL (18 registers), four-state reset 45 passed in each of 4 runs,
   queue depths pass, power and the layout cases (below)

The goals that passed: cells added 1,855 (at most 2,014), removed 922 (1,495), moved 0 (0), nets rerouted 5,087
(6,785), cell area 16,855 um2 (16,900), die area 65,871 um2 (65,900), macro area 18,428 um2, and the bench's line
rates and snoop latencies (2 cycles a line for H2D and D2H, alone and stalled; snoop latency 5 and 8 cycles). Power,
119.54 mW against E1's goal of 119.3 mW, is the open row of ``signoff/pending`` (X6, X7 and X12 missed it).

Against W6 (E1): coverage of lines is 99.578 % against 99.579 %, with the same six lines not reached (the patch
took out four reached lines, so the share fell by 0.001 points), branches are the same 98.969 %, and the mutants
are the same 30 of 30 and 18 of 20. Setup WNS is +43.3 ps (E1: +114.7) and hold WNS +14.7 ps (+14.8). The own clock
check gave ``clk_link`` 297.2 to 344.8 ps at SS (limit 350; E1: 294.6 to 340.7) and crossing skews of 70.6 ps
(``clk_link``/``clk_div2``) and 62.4 ps (``clk_link``/``clk_div4``) against 80 (E1: 67.2 and 62.7). E2 holds 5,407
hold cells, as E1: the repair added 23 hold buffers on the changed paths, and the edits and the chains' new links
took out 23.

The queue depths step ran sign-off's design, bench and coverage groups at 4, 8 and 12 on the patched RTL and bench,
the runs of ``tb/runs_more.txt`` on each depth's RTL, and synthesis at 8 and 12:

.. code-block:: text

   depth  sign-off runs         tb/runs_more.txt runs   coverage, lines/branches                                cells and flops
   4      12 passed, 0 failed   2 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     83346 cells, 25751 flops
   8      12 passed, 0 failed   2 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     85520 cells, 26835 flops
   12     12 passed, 0 failed   2 passed, 0 failed      dcoh_h2d_queue 100.0%/100.0%, dcoh_regs 98.2%/95.7%     87032 cells, 27919 flops

``test=snoop_rate`` and ``test=counters`` of ``tb/runs_more.txt`` pass at every depth, so V1 and V2 no longer fail.

The capture check failed
------------------------

``make check-capture`` simulates a scan load, one capture edge and an unload of E2's netlist and compares each
register with the patched synthesized netlist under the same values. Eighteen registers differ, all of them
registers whose function the change gives new logic:

.. code-block:: text

   scan capture: netlist: 24727 bits compared, 1024 masked, 18 mismatched
   scan capture:   u_h2dq3.open_answered_q[1]$_DFFE_PP_: unloaded 1, reference 0 (loaded 0, D 0), behind a root gate
   scan capture:   u_link_rx.gen_credit[0].req_owed_q[2]$_DFF_P_: unloaded 0, reference 1 (loaded 0, D 1), behind a root gate
   FAIL: netlist: 18 unloaded bits and 0 output bits differ from the reference

Cause: ``scripts/eco_diff.py`` proved the edit list with ``scan_mode`` and ``scan_en`` both held at 0, as sign-off's
``equiv`` compares, so the list could read a net of E1 that carries the needed function only while ``scan_mode``
is 0. The capture test runs with ``scan_mode`` at 1. Proving X12's list again with only ``scan_en`` held
(``--prove-only --hold scan_en=0``) found 44 registers whose next state differs. The script now holds only
``scan_en`` (commit ce73025); a list proved that way is run X13 (``change_e2.rst``), on which ``make check-capture``
passed. X13 is E2 from then on, and its own whole sign-off is still to be run.

The power step
--------------

``make check-power`` (``scripts/power_ratio.tcl`` on the gate-level dumps of the idle and workload runs, mode func,
corner TT) passed its ratio: idle is 5.92 % of full load (limit 15 %; E1 5.03 %). Full-load standard-cell power is
40.95 mW on E2 against 40.34 mW on E1, so the change adds 0.61 mW at full load; both are over the release 1.1
target of 40.0 mW, which stays open in ``signoff/pending`` (``power_full_load``).

.. code-block:: text

   run         window_ns sequential combinational      clock   standard      macro annotated
   idle           2000.0     0.9255     0.4820     1.0188     2.4263     1.6757    100.0%
   workload       3052.0    16.2855    13.8185    10.8476    40.9515    37.1379    100.0%
   idle to full 5.92%, limit 15%
