Release 1.4: the testbench at queue depths 4, 8 and 12 (layout E1)
===================================================================

Release 1.4 keeps layout E1 and the RTL of release 1.3, and closes gaps in the verification. The bench now runs at
``REQ_QUEUE_DEPTH`` 4, 8 and 12, the accepted range's ends and its planned value, on copies of the RTL that
``scripts/depth_rtl.py`` writes with only the top's default changed. A second run list, ``tb/runs_more.txt``, holds
the runs that do not fit sign-off's twelve: the counters driven to 0xFFFF and past it (``test=counters``) and the
snoops at the full rate (``test=snoop_rate``, review row S14). ``test=registers`` gained the map write against an
open write record (S12), the highest request credit count at each depth and map writes with snoops queued (V3);
``test=ordering`` gained the grant order of the D2H arbiters with agents joining and leaving; ``test=reset_apb``
checks that ``presetn`` alone keeps the counters and error log and ``rst_link_n`` alone clears them. The interface
now gives the figures that the depth moves and the arbiters' grant rule.

The full-rate run found two faults, both at the released depth of 4, which this release lists and does not fix
(review rows V1 and V2, ``signoff/pending``). Nothing fails at 8 or 12 alone, so no patch is applied to the copies.

Results by depth
----------------

The table comes from ``make depths`` in run W6, at commit 8b72fa0 (``signoff_w6.rst``). The release run R5, at
commit f3c13bf, gave the same table and the same FIGURE lines at every depth (``signoff_r5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - figure
     - depth 4 (built)
     - depth 8
     - depth 12
     - stated
   * - cells, flops (synthesis)
     - 83,909, 25,807
     - 85,911, 26,891
     - 87,185, 27,975
     - 
   * - snoops absorbed with the request ready low
     - 4
     - 8
     - 12
     - 4, 8, 12
   * - snoops per link cycle, agent 0 and 1 alone
     - 0.333 (V1)
     - 0.500
     - 0.500
     - 0.5
   * - snoops per link cycle, agent 2 and 3 alone
     - 0.250
     - 0.250
     - 0.250
     - 0.25
   * - snoops per link cycle at the link, all agents / agent 0 stalled
     - 1.000 / 0.812 (V1)
     - 1.000 / 1.000
     - 1.000 / 1.000
     - 1.0 / 1.0
   * - snoops per link cycle, late answers, agent 0 / 2
     - 0.335 / 0.223 (V2)
     - 0.400 / 0.223 (V2)
     - 0.400 / 0.223 (V2)
     - 0.5 / 0.25
   * - sign-off runs (``tb/runs.txt``) passed, failed
     - 12, 0
     - 12, 0
     - 12, 0
     - 
   * - ``tb/runs_more.txt`` passed, failed, listed
     - 1, 0, 1
     - 1, 0, 1
     - 1, 0, 1
     - 
   * - ``dcoh_h2d_queue.sv`` lines, branches
     - 194 of 194, 97 of 97
     - 194 of 194, 97 of 97
     - 194 of 194, 97 of 97
     - 
   * - ``dcoh_regs.sv`` lines, branches
     - 222 of 226, 89 of 93
     - 222 of 226, 89 of 93
     - 222 of 226, 89 of 93
     - 

The points of ``dcoh_regs.sv`` not reached are the same at every depth: the ``default`` items of its two state
machines (lines 171 and 265), the settle state held while the request is still up (line 235) and the saturation of
``count_next`` (line 520), which ``test=counters`` reaches outside sign-off's runs. Coverage of the whole RTL is
1,419 of 1,425 lines at each depth and 576, 576 and 577 of 582 branches. Depth 4's synthesis is the block's own
netlist; 8 and 12 were synthesized from the copies, with the same script.

The snoop rates at the link and at each agent's pins, and the absorbed count, are the FIGURE lines of
``test=snoop_rate`` (``doc/verification.rst``, Snoop rate). The interface states 0.5 snoops per link cycle at agents
0 and 1 alone and 0.25 at agents 2 and 3 at every depth, 1.0 at the link with all four agents snooped, and as many
snoops absorbed as the programmed request credits (4, 8 or 12 at reset).

New cases
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - result
   * - S12 write record (``test=registers``)
     - passes at 4, 8 and 12: a map write is refused while agent 1 holds its pulled line back (all of it, then beat 1), with ``STATUS`` showing it not quiescent, and the same write is accepted once the line has left
   * - request credits at the depth (``test=registers``)
     - passes at 4, 8 and 12: a ``CREDIT_N`` write of the depth is accepted and one of the depth plus one refused; a copy at 12 that refuses 12 fails it
   * - V3 map, queued (``test=registers``)
     - passes at 4, 8 and 12: a disable is refused with snoops queued, a disabled agent's snoops are answered with RspIHitI, and snoops after the enable are delivered in order
   * - grant order (``test=ordering``)
     - passes at 4, 8 and 12: four bursts held by low D2H readies, weights of 0 to 3, 28 to 31 messages checked on each of the request, response and data channels
   * - counters after ``presetn`` and ``rst_link_n`` (``test=reset_apb``)
     - passes at 4, 8 and 12, and on the netlists in sign-off's gate simulation
   * - ``test=counters``
     - passes at 4, 8 and 12 (212,179 link cycles, about 6 s): every counter reaches 0xFFFE, 0xFFFF and stays there, ``presetn`` alone keeps them and the error log, ``rst_link_n`` alone clears them
   * - ``test=snoop_rate``
     - fails at every depth, listed: at 4 on V1 and V2 (6 misses), at 8 and 12 on V2 alone (2 misses, the late windows)

Faults found
------------

V1. At depth 4 agents 0 and 1 take 0.333 snoops per link cycle alone, where the interface states 0.5. A snoop taken
at agent edge T returns its credit at link cycle T+3, the next snoop is accepted at T+5, written into the queue at
T+8, loaded into the port at T+10 and taken at T+12. The loop of 12 link cycles needs 6 credits. The change proposed
for the next release, ``eco/proposed/snoop_credit_at_load.patch``, returns the credit at the port load, loads from
the splitter when no snoop waits and passes a freed credit straight to the return register. On copies of the RTL it
gave 0.5 at 4, 8 and 12, with 6, 10 and 14 snoops absorbed, which changes the interface's credit rule.

V2. At every depth an agent that answers each snoop 6 agent cycles late, 8 open snoops by the interface's count, is
slowed (agent 0 160 of 200, agent 2 89 of 100 in 400 link cycles). The H2D queue closes an open-snoop entry three
link cycles after the answer is taken and decides each load a link cycle before the agent edge, so agents 0 and 1
are held to 6 open snoops and agents 2 and 3 to 7. Either the interface's promise is lowered to those counts or the
entry closes earlier; an RTL change of the second kind passed at depth 8 on a copy and was not timed.

Sign-off and mutants
--------------------

The whole sign-off run W6 (``signoff_w6.rst``) at commit 8b72fa0 gave SIGNOFF PASS for ``signoff/dcoh_eco.toml``
on layout E1 with the new bench, with 29 checks passed in func, shift and capture at SS, TT and FF, and recorded
its figures with ``--record``. They equal W5's, so ``runs/signoff.csv`` did not change. Every run of
``tb/runs.txt`` passed on the RTL and, in sign-off's gate simulation, on the synthesized and the final netlist from
three random starts and from all ones. Line and branch coverage at depth 4 stayed at 99.58% and 98.97%, and the
mutant draw caught 30 of 30 over all modules and 18 of 20 in control logic, as in W5. The release run, from a clean
checkout at one commit with an empty build folder, is R5 (``signoff_r5.rst``): at commit f3c13bf, one
``make signoff SIGNOFF_FLAGS=--release`` built synthesis, F10 and E1 (the same DEFs as W4 and W5) and gave SIGNOFF
PASS with the release bars (30 checks, the record of ``runs/signoff.csv`` included), and every own check passed, the
queue depths among them. Release 1.4 is claimed on R5.

Sign-off's mutant draw is unchanged by the bench (the RTL is the same), and its two survivors, 106 and 108, are not
killed by the new runs: ``test=counters`` passes and ``test=snoop_rate`` prints the same figures with either mutant
on as without, since each only moves an owed poisoned line by one cycle. The runs of ``tb/runs_more.txt`` are not
part of sign-off's mutant and coverage checks, which stay at depth 4 on ``tb/runs.txt``.

What failed or went unchecked
-----------------------------

- ``test=snoop_rate`` fails at every depth on V1 and V2, listed in ``signoff/pending`` with the start of its
  BENCH FAIL line, and ``tb/run.sh --pending`` counts it as a listed miss only when it fails with that text.
- The runs of ``tb/runs_more.txt`` run on the RTL alone, not on the netlists.
- Depths 5, 6, 7, 9, 10 and 11 were not run. Depths 8 and 12 were synthesized but not laid out.
- The proposed patches for V1 and V2 were tried on copies of the RTL only; neither was synthesized or timed, and
  the one for V2 was run at depth 8 alone.
- CI synthesizes the copies at 8 and 12, but runs neither their bench nor ``tb/runs_more.txt``, which take about
  2 and 3 minutes a depth; ``make signoff`` runs both.
  ``.ci/run`` from a clean clone at 50aab08 with an empty HOME passed its 6 steps in 18 min 50 s on this machine
  (sign-off's source checks 254 s, the flow through placement 817 s, synthesis at 8 and 12 26 s).
