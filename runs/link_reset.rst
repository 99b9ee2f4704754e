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

Tail of the link reset
----------------------

Two faults of the patch's first two items were found in simulation of the patched RTL at depths 4, 8 and 12. Neither is in the RTL without ``eco/link_reset.patch``.

- ``presetn`` alone, falling 3 to 15 link cycles after ``rst_link_n`` had risen, loaded the configuration's reset values: ``load_defaults`` took ``link_rst``, which stays high for the 16 cycles of the tail after ``link_rst_early`` has fallen.
- ``rst_link_n`` asserted again 2 to 15 link cycles after its release let the link side out of reset for up to five link cycles. The ports had left reset with the first release, so ``&agt_rst_port`` was low when ``link_rst_early`` rose again, and ``link_rst`` fell in the middle of the tail. The H2D readies rose and every credit bit pulsed, and did so again after the second release.

The patch now holds ``link_rst`` while ``link_rst_early`` is high once the link side is in reset (``link_rst_early ? (&agt_rst_port | link_rst) : tail != 0``), and loads the reset values on ``link_rst & link_rst_early & preset_link``. The onset's order is unchanged. Layout run X18 carries it (``runs/change_e2.rst``).

``eco/link_reset_tail_tb.patch`` adds a check to every link reset of the bench and two runs to ``tb/runs_more.txt``. From the fall of the link's H2D readies to the 19th link edge after the pin's last rise the readies and D2H valids must be low, and the credit returns from one edge later. A fall of the pin before the 16th edge after its rise extends the window, and the readies must then rise at exactly the 19th edge after the last rise. ``test=reset_preset_tail`` writes a configuration far from the reset values and lets ``presetn`` alone fall 3 to 15 link cycles after the rise. ``test=reset_link_again`` asserts ``rst_link_n`` again 2 to 19 link cycles after its release, after first pulses of 16 to 19 link cycles, so that every gap meets the four phases of the 250 MHz clock.

.. list-table::
   :header-rows: 1

   * - RTL, depth 4
     - ``test=reset_preset_tail``
     - ``test=reset_link_again``
   * - ``eco/link_reset.patch`` before the mend (commit 9fe643f)
     - BENCH FAIL agent 2  request credits 2 exceed the programmed 1 (link cycle 1598)
     - BENCH FAIL link H2D readies 111, D2H valids 000 and request, response and data credit returns f f f at link edge 4 after rst_link_n fell, low again 2 link cycles after its release (link cycle 1583)
   * - with the mend
     - pass (24,719 link cycles)
     - pass (20,279 link cycles)

A run stops at its first failure, so each case was also run alone on the first form from scratch vectors. All 13 offsets of ``test=reset_preset_tail`` failed, offset 15 by the reverted map (the snoop meant to be unmapped reached agent 1, whose request credits then exceeded the programmed 4). All 56 cases of ``test=reset_link_again`` with gaps 2 to 15 failed, some with the readies low and only the credit returns pulsing, and gaps 16 to 19 passed, as ``doc/interface.rst`` allows. On scratch copies of the mended RTL, a tail of 17 cycles failed the new check ("link H2D readies 000 at link edge 19 after rst_link_n rose, after a link reset asserted again 2 link cycles after its release"), and a D2H request valid cleared only by ``link_rst`` failed ``test=reset_link_handover``. With the mend both runs pass at depths 4, 8 and 12, and at depth 4 ``tb/runs.txt`` passes 12 of 12 and ``tb/runs_more.txt`` 7 of 7. Every run at every depth is run again by ``make depths`` in the whole sign-off run W10 (``runs/signoff_w10.rst``).

Not checked
-----------

- The bench sees only the pins, so the edge at which the link side enters reset is taken to be the edge at which the link's H2D readies fall. That the two coincide rests on the RTL (``link_stop``) and was not probed.
- Only agents 0 and 2 hold their pins through the link reset's onset. Agents 1 and 3 share their clocks and their port RTL.
- The protocol models of ``model/`` still follow release 1.4's reset order.
- In ``test=reset_preset_tail`` and ``test=reset_link_again`` every agent is quiescent, metastability of the pins is not modelled, and for gaps of 16 to 19 the cycles in which the link side is briefly out of reset are not checked.
- A credit return at the edge at which the link's H2D readies fall is allowed by the bench; the interface asks the link layer to take no credit while ``rst_link_n`` is low.
