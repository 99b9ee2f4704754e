Choice of the snoop path fix (release 1.5)
==========================================

Release 1.4's ``test=snoop_rate`` (``tb/runs_more.txt``) fails at depth 4 because agents 0 and 1 take 0.333 snoops per link cycle (V1), and at every depth because an agent answering 6 agent cycles late is held below one snoop an edge (V2). Three fixes were built as copies of ``rtl/`` at commit 0e70945 and run with the bench of release 1.4 at depths 4, 8 and 12 (``tb/run.sh --rtl``, vectors written for each copy by ``tb/gen_vectors.py``). Each copy carries the same correction of V2: the H2D queue reads the agent's D2H response pins in its slot and frees an entry for an answer taken at that edge.

- A: ``eco/proposed/snoop_credit_at_load.patch`` of release 1.4, which returns the credit at the load and adds two queue entries, a loaded flag, a bypass from the splitter and a pass-through of the freed credit in the link receiver.
- B: the queue entry freed at the load, the open-snoop entry opened at the load, and the credit returned from ``req_release_q`` as before.
- B2: B with the freed credit passed to the link receiver in the cycle of the load, and the link receiver returning it at its next edge (``eco/snoop_path.patch``).

``test=snoop_rate``, the figures of its FIGURE lines:

.. list-table::
   :header-rows: 1

   * - copy
     - alone 0 / 2
     - link all
     - link stalled
     - agent 1 stalled
     - absorbed
     - late 0 / 2
   * - A, depth 4
     - 0.500 / 0.250
     - 1.000
     - 1.000
     - 0.500
     - 6
     - 0.500 / 0.250
   * - A, depth 8
     - 0.500 / 0.250
     - 1.000
     - 1.000
     - 0.500
     - 10
     - 0.500 / 0.250
   * - A, depth 12
     - 0.500 / 0.250
     - 1.000
     - 1.000
     - 0.500
     - 14
     - 0.500 / 0.250
   * - B, depth 4
     - 0.500 / 0.250
     - 1.000
     - 0.917
     - 0.417
     - 6
     - 0.500 / 0.250
   * - B2, depth 4
     - 0.500 / 0.250
     - 1.000
     - 1.000
     - 0.500
     - 6
     - 0.500 / 0.250
   * - B2, depth 8
     - 0.500 / 0.250
     - 1.000
     - 1.000
     - 0.500
     - 10
     - 0.500 / 0.250
   * - B2, depth 12
     - 0.500 / 0.250
     - 1.000
     - 1.000
     - 0.500
     - 14
     - 0.500 / 0.250

Every one of these runs still fails, and on the same single check: the bench of release 1.4 expects the programmed credits as the absorbed count, ``BENCH FAIL snoop rate checks missed (1), the first: agent 0 absorbed 6 snoops before its request credits ran out, where its programmed 4 credits allow 4``. B fails two more (link 0.917 and agent 1 0.417 while agent 0 is stalled). With the credit returned from a register, B's credit loop at depth 4 is exactly 8 link cycles, so any cycle that the link spends on agents 2 and 3 when agent 1's credit comes back costs agent 1 a slot. B2 shortens the loop to 6 link cycles.

The twelve runs of ``tb/runs.txt`` at depth 4 passed on A and on B2 except ``test=reset_open``, which stops at ``BENCH FAIL agent 0 request credit returned with only 0 of its snoops taken or discarded``, the rule of release 1.4 that a snoop's credit waits for the take. B was not run with the twelve.

Synthesis at depth 4, with ``tools/synth.tcl`` and ``constraints/dcoh_snoop_count.sdc`` (the cell report of ``scripts/cell_report.py``; the area is synthesis's own estimate):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - clock gates
     - area (um2)
     - worst path by the estimate
   * - E1's RTL
     - 83,909
     - 25,807
     - 1,011
     - 31,361.3
     - 23 ps short, ``u_link_tx.dat_head_q`` to ``lnk_d2h_dat_data``
   * - A
     - 84,917
     - 26,327
     - 1,051
     - 31,620.6
     - 33 ps short, the same path
   * - B2
     - 83,346
     - 25,751
     - 1,011
     - 31,309.1
     - 29 ps short, the same path

Without the multicycle file the pin paths of B2 missed the link clock by 1,362 ps in synthesis (from ``agt2_d2h_rsp_uqid[11]`` to ``u_h2dq2.req_held_q[1]``), which is why the file is read by synthesis too.

B2 is chosen: it meets every rate at every depth, and it removes 56 flops and 563 cells where A adds 520 flops and 40 clock gates, about 260 um2 against the 113 um2 that E1's goals leave. The copies and logs are in ``build/v15/`` of the machine that ran them and are not kept.
