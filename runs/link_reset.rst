Link reset order (release 1.5)
==============================

A fault of the link reset was found in simulation of the RTL that release 1.5 lays out (``rtl/`` with ``eco/snoop_path.patch`` and ``eco/agent_reset.patch``) at depths 4, 8 and 12. It is also in ``rtl/`` of release 1.4 and in layout E1.

Fault
-----

Under ``rst_link_n`` alone the link side entered reset before the ports in front of it had stopped. ``dcoh_reset`` raised ``link_rst`` at the third link edge after the pin (one link cycle after ``link_rst_early``), where the divider restarts. The link's H2D readies were loaded from ``!link_rst`` and fell one edge later, so the link took a snoop, a response and a data beat at the fourth edge into logic that was already in reset. Each agent port's reset register takes ``link_rst_early`` only at its first agent edge, which after the restart comes at the fifth link edge on agents 0 and 1 and the seventh on agents 2 and 3 (or at the third, when the old phase makes it an agent edge), so agent ports went on taking D2H messages and presenting H2D ones for up to four link cycles while the link side behind them was in reset. Every such transfer was lost. The link's D2H valids fell one edge after ``link_rst`` as well.

Fix
---

``eco/link_reset.patch``, applied by make after ``eco/agent_reset.patch``:

- ``link_rst`` is loaded from ``link_rst_early ? &agt_rst_port : tail != 0``: while the synchronised pin is low the link side waits until every port's reset register has risen, and after it the 16-cycle tail holds it as before. The link side therefore enters reset one link cycle after the last port, at the fourth link edge when the third is a 250 MHz edge and otherwise at the eighth.
- ``dcoh_reset`` gives the next value of ``link_rst`` (``link_stop``), and the link's H2D ready registers (``dcoh_link_rx``) and D2H valid registers (``dcoh_link_tx``) are cleared by ``link_rst | link_stop``, so they fall at the edge at which the link side enters reset and a transfer at that edge is the last at the link. They rise as before, the H2D readies in the first cycle after ``link_rst`` falls.

- The configuration's reset values, which ``rst_link_n`` with ``presetn`` loads, are loaded while ``link_rst`` and ``preset_link`` are both high instead of ``link_rst_early`` and ``preset_link`` (``dcoh_regs``), so that the link side, which now runs on for up to five link cycles after ``link_rst_early``, sends and takes its last messages with the configuration in use.

The first form of the patch lacked the last item. With it ``test=reset_link`` failed where ``rst_link_n`` and ``presetn`` fall together: "BENCH FAIL unexpected D2H data beat 0 cache ID 1 UQID 4a7 (expected ... agent 1 cache ID 0 ... (may be lost) ...)" at link cycle 5666, seven link edges after the pin, because the default map had been loaded at the third edge while the line of agent 1 (mapped to cache ID 0 by the test) was still leaving on the link. Every other run of both lists passed with that form, ``test=reset_link_handover`` included, and its synthesis and layout run were stopped.

The agent's link side still follows its port's reset register one link cycle later (``eco/agent_reset.patch``), so between the ports' fall and ``link_rst`` the link side of an agent can already be in reset while the rest of the link side runs, as in an agent reset.

Test
----

``eco/link_reset_tb.patch`` adds ``test=reset_link_handover`` to ``tb/runs_more.txt`` of the patched bench. ``rst_link_n`` falls alone at its minimum length (16 link cycles) in mid-traffic, twice at each of the four link cycles of the 250 MHz period. From the pin's fall the link layer holds its three H2D valids high (messages for cache ID 15, which no agent holds) and its D2H readies low, and agents 0 and 2 hold their D2H valids and H2D readies high. The bench takes the edge at which the link's H2D readies fall as the link side's entry into reset, and fails if the link's D2H valids or any agent port's H2D valids or D2H readies are high after it, up to the pin's rise.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=reset_link_handover``, depth 4
   * - without ``eco/link_reset.patch`` (the other four runs of ``tb/runs_more.txt`` pass)
     - BENCH FAIL agent 2 H2D valids 100 or D2H readies 111 high 1 link cycles after the link's H2D readies fell at link edge 4 after rst_link_n fell: the port takes transfers after the link side has entered reset (link cycle 187)
   * - with the patch but without its ``dcoh_link_tx`` part (a hand-made copy)
     - BENCH FAIL link D2H valids 111 high after the link's H2D readies fell at link edge 8 after rst_link_n fell (link cycle 191), with the first form of the patch
   * - with the patch
     - pass

The passing run prints, for each of its eight cases, the link's last transfer edge and each port's last edge with a valid or ready high. With the pin falling at each phase, the link took its last transfers at the eighth link edge after the pin (the fourth in the phase where the third edge is a 250 MHz edge), with its D2H valids high up to that edge; agents 0 and 1 were last high at the third or fifth edge and agents 2 and 3 at the third or seventh. These are the edges that ``doc/interface.rst`` and ``doc/clocks.rst`` now state.

Without the patch the bench's bound for the link port (readies, D2H valids and credit returns low from the fifth cycle of the reset) held; with it the bound moves to the ninth, the link side's new onset with the cycle that the synchroniser may lose.

Other runs: with the patch at depth 4, on a scratch copy made by ``scripts/depth_rtl.py`` as make makes ``build/e2``, ``tb/runs.txt`` passed 12 of 12 and ``tb/runs_more.txt`` 5 of 5. Depths 8 and 12 are run by ``make depths`` in the whole sign-off run (W9 below).

Not checked
-----------

- The bench sees only the pins, so the edge at which the link side enters reset is taken to be the edge at which the link's H2D readies fall. That the two coincide rests on the RTL (``link_stop``) and was not probed.
- Only agents 0 and 2 hold their pins through the link reset's onset. Agents 1 and 3 share their clocks and their port RTL.
- The protocol models of ``model/`` still follow release 1.4's reset order.
