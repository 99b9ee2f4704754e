# Pukeko-DCOH

Pukeko-DCOH is the CXL.cache device block of an inference accelerator. It serves four device caches behind one x16 CXL 3 port: it steers host-to-device snoops, responses and data into per-agent queues, merges the agents' device-to-host traffic with one weighted round-robin arbiter per channel, and tracks every outstanding agent request. It is one flat level in ASAP7 with a 1.0 GHz link clock, on-block 500 and 250 MHz divided clocks for the agents, an APB register port and 13 SRAM macros.

![layout](doc/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the notes for the chip top in [doc/integration.rst](doc/integration.rst). The tools, their versions and which one runs each step are in [tools/README.rst](tools/README.rst).

## Status

The block is **signed off** as release 1.4: layout E1 of release 1.3, unchanged, with the testbench run at queue depths 4, 8 and 12 and the new cases below. Its release run R5 gave SIGNOFF PASS of `signoff/dcoh_eco.toml` with the release bars (30 checks in the functional, shift and capture modes at SS, TT and FF, the frozen check against F10, its goals and the record of `runs/signoff.csv` included), and every own check of that `make signoff` passed, the queue depths among them: one `make signoff SIGNOFF_FLAGS=--release` in a clean checkout at commit f3c13bf with an empty build folder built synthesis, F10 and E1 (the same DEFs as W4 and W5) and signed them off ([runs/signoff_r5.rst](runs/signoff_r5.rst)). Its figures were recorded in the whole sign-off run W6 at commit 8b72fa0, and R5's equal them. E1 was first signed off in release 1.3 (W5 and the release run R4). Two faults of its RTL that the new tests found, V1 and V2, two agent-reset faults (a second response for one snoop, and a write pull left without a line when the agent reuses its CQID) and the link reset's order (ports taking transfers after the link side has entered reset) are corrected in the patched RTL of release 1.5, which is **in progress and not signed off** (Release 1.5 below): its RTL and bench changes pass every bench run at 4, 8 and 12, and its layout E2, run X18, which carries all three patches with the link-reset patch in its mended form, passed every check of its whole sign-off run W10 (SIGNOFF OPEN), every goal but sign-off power, which is listed open, and every own check. The records are in [runs/signoff_w10.rst](runs/signoff_w10.rst), [runs/link_reset.rst](runs/link_reset.rst), [runs/signoff_w9.rst](runs/signoff_w9.rst), [runs/signoff_w8.rst](runs/signoff_w8.rst), [runs/agent_reset.rst](runs/agent_reset.rst), [runs/signoff_r5.rst](runs/signoff_r5.rst), [runs/signoff_w6.rst](runs/signoff_w6.rst), [runs/release_1_4.rst](runs/release_1_4.rst), [runs/signoff_w5.rst](runs/signoff_w5.rst), [runs/signoff_r4.rst](runs/signoff_r4.rst), [runs/release_1_3.rst](runs/release_1_3.rst) and [runs/runs.rst](runs/runs.rst).

### Release 1.5 (in progress)

Release 1.5 corrects V1 and V2 by a functional change on E1's routed database, giving layout E2, as [doc/change_1_5.rst](doc/change_1_5.rst) plans it, and E2 also carries the mends of two agent-reset faults and of the link reset's order, which are in release 1.4 as well. `rtl/` stays as locked and still builds E1. Make applies `eco/snoop_path.patch`, `eco/agent_reset.patch` and then `eco/link_reset.patch` to a copy of `rtl/` in `build/e2/`, and the bench of the new interface is `eco/snoop_path_tb.patch`, `eco/agent_reset_tb.patch`, `eco/scan_clk_tb.patch`, `eco/link_reset_tb.patch` and `eco/link_reset_tail_tb.patch` on a copy of `tb/` and `model/`.

- The snoop path: a snoop frees its queue entry and returns its credit when it is loaded into the port, the open-snoop table opens its entry at the load, and the queue reads the agent's D2H response pins at the agent edge through multicycle paths (`constraints/dcoh_snoop_count.sdc`), so an answer frees room for the snoop presented at that edge. The choice of this fix over two extra queue entries is in [runs/snoop_path_choice.rst](runs/snoop_path_choice.rst), and the plan's review rows G1 to G5 and H1 to H10 are in [doc/design_review.rst](doc/design_review.rst).
- The agent reset: release 1.4 could send a second response for one snoop when an agent handed over its answer after its reset pin fell, because the link side of the agent entered reset and answered the snoop itself while the port still took transfers, and it could lose a write pull's poisoned line when the agent reused the CQID while the pull's line waited in the port's staging. Now the port drops its valids and readies at the agent edge at which its reset register rises and the link side follows one link cycle later, and a request that reuses the CQID of an open write pull waits in the port until the pull's line has reached the line buffer. The bench runs `test=reset_handover` and `test=reset_staged_pull` (in the patched `tb/runs_more.txt`) fail without the mend and pass with it at 4, 8 and 12 ([runs/agent_reset.rst](runs/agent_reset.rst)).
- The link reset: release 1.4 put the link side in reset at the third link edge after `rst_link_n` fell, while each agent port stopped only at its first agent edge (up to the seventh link edge) and the link's H2D readies one edge after the link side, so the link and the agent ports took transfers into logic already in reset. Now the link side enters reset one link cycle after the last agent port has stopped (a port already in an agent reset counts as stopped), no earlier than the third link edge and, with no agent in reset, at the fourth or eighth, the link's H2D readies and D2H valids fall at that edge, and the link side, once in reset, stays there while the synchronised pin is low, so a link reset asserted again in its 16-cycle tail extends it. The configuration's reset values load only while the link side is in reset and both synchronised pins, `rst_link_n` and `presetn`, are low, so `presetn` alone in the tail leaves the configuration as written. `test=reset_link_handover` holds the link's H2D valids and agents 0 and 2's D2H valids and H2D readies through the pin's fall; `test=reset_preset_tail` lowers `presetn` alone 3 to 15 link cycles after `rst_link_n` rises and reads the configuration and the returned credits back; `test=reset_link_again` lowers `rst_link_n` again 2 to 19 link cycles after its rise and checks that the readies, D2H valids and credit returns stay low to the 19th link edge after the last rise. The three are in the patched `tb/runs_more.txt`: the first fails without the mend, the other two fail on its first form (layout X17's RTL), and all three pass with it ([runs/link_reset.rst](runs/link_reset.rst)).

| depth | snoops per link cycle, agents 0-1 / 2-3 alone, link all, link with agent 0 stalled | snoops absorbed, none open | late windows, agent 0 / 2 | release 1.5 bench, `tb/runs.txt` / `tb/runs_more.txt` | synthesis, cells and flops |
|---|---|---|---|---|---|
| 4 | 0.5 / 0.25, 1.0, 1.0 | 6 | 0.5 / 0.25 | 12 of 12 / 7 of 7 pass | 83,512, 25,743 |
| 8 | 0.5 / 0.25, 1.0, 1.0 | 10 | 0.5 / 0.25 | 12 of 12 / 7 of 7 pass | 86,254, 26,827 |
| 12 | 0.5 / 0.25, 1.0, 1.0 | 14 | 0.5 / 0.25 | 12 of 12 / 7 of 7 pass | 87,316, 27,911 |

The runs and synthesis come from `make depths` in the whole sign-off run W10 (commit a51b5ba), with the three patches; the rates are those that `test=snoop_rate` checks and passes at each depth. E1's synthesis at depth 4 has 83,909 cells and 25,807 flops.

The change on E1 runs as scripted stages (`make eco-snoop-path`): `scripts/eco_diff.py` writes an edit list of E1's netlist from the patched synthesis and proves each of its decisions and the edited netlist by a SAT miter, choosing among E1's nets of the same function the one with the most drive for its loads near the source; the stage applies it with every cell of E1 in place, places the new cells by the placer's least wire length with E1's cells fixed and anneals them; `scripts/scan_rebalance.py` moves 42 flops between the `clk_link` chains to keep them within one flop; and only the changed paths are repaired (sizing first, E1's cells in their own place, then buffering) and routed. Eighteen runs are recorded in [runs/change_e2.rst](runs/change_e2.rst). The latest, X18 (commit 75a3d62, by make), is layout E2 with the three patches, the link-reset patch in its mended form:

![layout E2](doc/layout_e2.png)

The figures of this section come from W10 at commit a51b5ba unless the text says otherwise. The commits after it change documents, records and the wording of `signoff/pending`, none of the layout's or the bench's inputs.

The picture (`make e2-image`, from X18's DEF) shows the change's new cells highlighted, in four groups by the agents' queues.

| figure | goal | E2, run X18 (sign-off W10) | E1 |
|---|---|---|---|
| equivalence with the patched synthesized netlist | every register | pass (6 of 6 items) | |
| setup / hold, all modes and corners | at least 0 | +26.9 / +14.5 ps (54 of 54 items) | +114.7 / +14.8 ps |
| cells added / removed / moved, nets rerouted | at most 2,514 / 1,152 / 0 / 7,798 | 2,360 / 978 / 0 / 6,267 | |
| sign-off power | at most 119.3 mW | 119.56 mW (open) | 118.86 mW |
| cell area | at most 16,900 um2 | 16,889 um2 | 16,786.7 um2 |
| coverage, lines / branches | no lower than release 1.4 (99.579 / 98.969 %) | 99.582 / 99.158 % | |
| mutants, all / control | no lower than release 1.4 (30 of 30, 18 of 20) | 30 of 30 / 18 of 20 | |
| `clk_link` insertion, SS; crossing skews | at most 350 ps; at most 80 ps | 295.3 to 343.6 ps; 69.3 and 61.1 ps | 294.6 to 340.7; 67.2 and 62.7 ps |
| idle to full power; full load, TT | at most 15 %; 40.0 mW (release 1.1) | 5.79 %; 40.98 mW (open) | 5.03 %; 40.34 mW |
| SLVT share | at most 25 % | 3.18 % | 2.85 % |
| cells (flow's count) | | 104,138 | 102,756 |

The whole sign-off run W10 of E2 as X18 built it (commit a51b5ba, from an empty build folder, [runs/signoff_w10.rst](runs/signoff_w10.rst)) gave **SIGNOFF OPEN** on sign-off power alone: 28 checks passed, among them equivalence, frozen, slack in the three modes at SS, TT and FF, gatesim, crossings, DRC, LVS, IR, coverage and mutants, and of the goals every one but power (119.56 mW), which is listed open. Every own check on X18 passed (`make signoff` exit status 0): clocks, scan chains and shift, capture on four seeds, scan enable, four-state reset, Vt, utilization, the power ratio, the layout cases and the queue depths, where every run at 4, 8 and 12 passes, `test=snoop_rate`, `test=reset_handover`, `test=reset_staged_pull`, `test=reset_link_handover`, `test=reset_preset_tail` and `test=reset_link_again` included.

What is open, listed in [signoff/pending](signoff/pending):

- Sign-off power 119.56 mW against E1's goal of 119.3 mW (X13, the snoop path change alone, had 119.53 mW after four attempts; X15 119.59 mW, X17 119.55 mW).
- Full-load standard-cell power 40.98 mW at TT against release 1.1's 40.0 mW (E1 40.34 mW), and the other rows that release 1.4 left open.
- The three RTL faults of release 1.4 that E2 mends (`agent_reset_faults`, `link_reset_order`) stay listed until E2 is signed off as a release.
- E2's hand-off views and `doc/crossings.rst` for E2, and the release run.

The earlier runs on E2 are W9 on X17 with the first form of the link-reset mend ([runs/signoff_w9.rst](runs/signoff_w9.rst), SIGNOFF FAIL on power and on two pending rows that covered no failure), W8 on X15 with the agent-reset mend ([runs/signoff_w8.rst](runs/signoff_w8.rst), SIGNOFF FAIL on power, cell area and cells added), W7 on X12 without it ([runs/signoff_w7.rst](runs/signoff_w7.rst), SIGNOFF OPEN on power alone, capture failed) and the partial run on X13 (`runs/change_e2.rst`).

`make signoff` builds F10, E1 and E2 and signs off E2; `make signoff-e1` runs release 1.4's configuration on E1. CI runs lock, design and bench on the patched copy and on `rtl/` with its own bench, and leaves coverage, mutants and both `tb/runs_more.txt` lists to `make signoff`.

### Release 1.4

Release 1.4 keeps layout E1 and the frozen RTL, and runs the testbench at `REQ_QUEUE_DEPTH` 4, 8 and 12 on copies of the RTL (`make depths`, which `make signoff` runs). A second run list, `tb/runs_more.txt`, drives every counter to 0xFFFF and past it and drives snoops at the full rate; `test=registers` and `test=ordering` gained the map write against an open write record, the highest request credit count at each depth, map writes with snoops queued and the D2H arbiters' grant order with agents joining and leaving. Its figures were recorded in the whole sign-off run W6 at commit 8b72fa0 ([runs/signoff_w6.rst](runs/signoff_w6.rst), [runs/release_1_4.rst](runs/release_1_4.rst)), and the release run R5 at commit f3c13bf, from an empty build folder, gave SIGNOFF PASS with the release bars and the same figures ([runs/signoff_r5.rst](runs/signoff_r5.rst)).

| depth | cells, flops (synthesis) | snoops absorbed | snoops per link cycle, agents 0-1 / 2-3 alone, link | sign-off runs | `tb/runs_more.txt` |
|---|---|---|---|---|---|
| 4 (built) | 83,909, 25,807 | 4 | 0.333 / 0.25, 1.0 (V1) | 12 passed | counters passed; snoop_rate fails (V1, V2, listed) |
| 8 | 85,911, 26,891 | 8 | 0.5 / 0.25, 1.0 | 12 passed | counters passed; snoop_rate fails (V2, listed) |
| 12 | 87,185, 27,975 | 12 | 0.5 / 0.25, 1.0 | 12 passed | counters passed; snoop_rate fails (V2, listed) |

Two faults of the released RTL were found, rows V1 and V2 of [doc/design_review.rst](doc/design_review.rst), and release 1.5 corrects them:

- V1: at depth 4 agents 0 and 1 take one snoop every 3 link cycles instead of every 2, because their credit loop is 12 link cycles and 4 credits cover 8. Depths 8 and 12 meet the rate, and 5 to 7 were not run. The change proposed in `eco/proposed/snoop_credit_at_load.patch` is applied by no make target and was neither synthesized nor timed.
- V2: at every depth an agent that answers each snoop 6 agent cycles late is slowed, though it holds no more than the 8 open snoops that the interface allows; the block holds agents 0 and 1 to 6 and agents 2 and 3 to 7.

CI synthesizes the copies at 8 and 12 but leaves out their bench runs and the second run list, which `make signoff` runs.

### Release 1.3

Release 1.3 is layout E1 and the figures below, from run W5 (commit d1105d6). Of the commits after it, 2c0dc3c changes the change's stage only after it writes the layout (its reports, and a stop unless every moved gate's SE is timed), and E1 built again from a clean checkout at 2c0dc3c has the same final DEF (SHA-256 b080f9f3c5e1); the others change documents, records, checks and their cases. The RTL and the flow up to F10 are frozen. It closes finding T3 of [doc/design_review.rst](doc/design_review.rst): with every clock gate open at the capture pulse, the logic that makes the leaf gates' enables was never observed.

- The plan, the procedure's changes and the ATPG's model are in [doc/scan.rst](doc/scan.rst), and its review is rows U0 to U13 of [doc/design_review.rst](doc/design_review.rst).
- The change moves each leaf gate's SE onto the `scan_en` net of one of its own registers (406 nets, at most 40 loads) and keeps the 18 root gates of `u_clkgen` on `scan_mode`. It routes only the 450 changed nets again, holding every other net's wire while the router runs: no cell is added, removed, resized or moved, and sign-off's frozen check counts 450 rerouted nets.
- A capture simulation (`tests/capture/run_capture.py`) loads a random pattern, captures once and unloads, and compares every bit with the synthesized netlist before scan insertion; it passes on E1 on four seeds, fails with one leaf gate's enable stuck at 1, and shows that F10 unloads the same response with and without that fault. 972 cells that only the leaf gates' enables observe become observable (`scripts/enable_cones.py`); fault coverage was not measured, since no ATPG is installed.
- `scripts/scan_chains.py` and `scripts/check_scan_enable.py` require the leaf gates on `scan_en`, and `scripts/check_eco_netlist.py` requires that E1's netlist differs from F10's in those 993 SE pins alone; each fails on F10.

| figure | 1.2 (F10, W4) | 1.3 (E1, W5) | target of 1.3 |
|---|---|---|---|
| cells added, removed, resized, moved | - | 0, 0, 0, 0 | 0 each |
| nets rerouted | - | 450 | at most 450 |
| hold cells | 5,407 (open) | 5,407 (open) | no more than F10's; at most 5,400 |
| final cells, cell area | 102,756, 16,786.7 um2 | 102,756, 16,786.7 um2 | area at most 16,900 um2 |
| sign-off `power_mw` | 118.835 mW | 118.859 mW | at most 119.3 mW |
| full-load standard-cell power, TT (registers, logic, clock) | 40.32 mW (16.34, 13.17, 10.81, open) | 40.34 mW (16.34, 13.17, 10.83, open) | at most 40.0 mW |
| leaf gates' SE timed in capture, worst setup / hold at SS | not timed (0 of 993) | +3,697.8 / +4,186.9 ps | at least 0 |
| `scan_clk` skew, shift and capture, SS / FF | 46.7 / 37.5 ps | 46.2 / 37.7 ps | at most 80 ps |
| worst `scan_en` slew at an SE pin | 179.6 ps | 276.6 ps | at most 320 ps (library) |
| global-route overflow | 1 track on 1 edge (open) | unchanged (no global route of the whole layout) | none |

Open, in [signoff/pending](signoff/pending): `hold_cells` (5,407 against 5,400; the change adds none), `power_full_load` and `overflow_before_route`, as under release 1.2.

### Release 1.2

Release 1.2 gave SIGNOFF PASS in the whole sign-off run W4 on layout F10 (commit 970ee20). Its release run R3 (`signoff run signoff/dcoh.toml --release`) was started after W4 and did not finish; release 1.3 supersedes it. Release 1.2 is the layout of run F10 and the figures below, from commit 970ee20; the commits after it change documents, records, `signoff/pending` and the script that gathers the integration notes' figures, and none of the layout's inputs. The RTL is frozen. It times the capture cycle of a scan test, which no mode of 1.1 timed:

- The test procedure is written in [doc/scan.rst](doc/scan.rst) ("Test procedure"), and its review is rows T0 to T11 of [doc/design_review.rst](doc/design_review.rst).
- A capture mode (`constraints/dcoh_capture.sdc`) holds `scan_mode` high, clocks every tree from `scan_clk` and times every D pin at setup and hold, the `pclk` crossings included; primary inputs and `scan_en` change 4.0 to 5.0 ns after an edge and outputs are strobed at 8.0 ns, from the mean `scan_clk` arrival, as the procedure gives them. `scan_en` is left free, so its tree to the SE pins is timed.
- The flow repairs capture at the tree, at global route and in the ECO, runs `scan_clk` from its pin on strong buffers to the multiplexers' centre, builds the scan legs of the tree buffers' threshold, and trims them on the extracted wires in the ECO.
- `scripts/check_clocks.tcl` holds `scan_clk` in shift and capture to 80 ps of skew over every register and macro; F9 had 112.2 ps at SS.

| figure | 1.1 (F9) | 1.2 (F10) | target of 1.2 |
|---|---|---|---|
| hold cells | 5,164 | 5,407 (open) | at most 5,400 |
| final cells, cell area | 102,560, 16,784.5 um2 | 102,756, 16,786.7 um2 | area at most 16,900 um2 |
| sign-off `power_mw` | 118.84 mW | 118.84 mW | at most 119.3 mW |
| full-load standard-cell power, TT | 40.31 mW (open) | 40.32 mW (open) | at most 40.0 mW |
| hold WNS, capture, SS / FF | not timed (-17.5 / -11.1 ps in an `--only` run) | +45.1 / +14.8 ps | at least 0 |
| `scan_clk` skew, shift and capture, SS | 112.2 ps | 46.7 ps | at most 80 ps |

Open, in [signoff/pending](signoff/pending):

- `hold_cells`: 5,407 hold cells against 5,400. On the tree before repair the capture scenes put 46 endpoints under the hold margin that no other mode has (clk_div2 and pclk registers into clk_link D pins), where the trees share `scan_clk`'s path only up to the multiplexers and the derate weighs on the rest; three attempts reached 5,780, 5,603 and 5,407 ([runs/release_1_2.rst](runs/release_1_2.rst)).
- `power_full_load`: full-load standard-cell power is 40.32 mW against 40.0 mW, for the reasons given under release 1.1.
- `overflow_before_route`: one track of global-route overflow on one edge was left before detailed routing, which then finished with no violation.

### Release 1.1

Release 1.1 is the layout of run F9 and the figures below, from commit 71e6374. Layout F9 gave SIGNOFF PASS in the whole sign-off run W3 (28 checks, functional and shift modes); its release run R2 was started but never completed, and release 1.2 supersedes it. It recovers area and power from release 1.0 with the RTL, port budgets, uncertainties, derates and the flow's margins unchanged:

- Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, and the ECO repairs slew around its hold repair.
- The scan chains are linked again in the order of the clock tree behind the tree, so that a link joins flops of one clock net wherever it can; only SI pins move.
- The scan ends are timed in functional mode on the clock of the chain they reach, and shift mode leaves the D pins of the scan flops untimed, since `scan_en` high keeps them from being sampled; `scripts/check_scan_enable.py` proves the two facts that this stands on, on every final netlist.
- The SRAMs of the D2H buffer and the tracker are clocked a buffer's delay early; the H2D SRAMs are not, since they launch into the divided clocks and the crossing skew would pass 80 ps.
- Setup slack beyond the margin is given back as smaller cells behind the tree.

| figure | 1.0 (F8) | 1.1 (F9) | target of 1.1 |
|---|---|---|---|
| hold buffers | 10,874 | 5,164 | at most 5,400 |
| final cells, cell area | 108,515, 17,403.3 um2 | 102,560, 16,784.5 um2 | area at most 16,900 um2 |
| sign-off `power_mw` | 119.357 mW | 118.84 mW | at most 119.3 mW |
| full-load standard-cell power, TT | 40.83 mW | 40.31 mW (open) | at most 40.0 mW |
| setup / hold WNS at SS, sign-off | +41.3 / +34.9 ps | +100.8 / +45.7 ps | at least 0 |

Open then, in [signoff/pending](signoff/pending):

- `power_full_load`: full-load standard-cell power is 40.31 mW against 40.0 mW. Registers take 16.34 mW and the clock tree 10.82 mW, which the frozen RTL and the tree targets fix; three attempts (hold and power recovery, ICGx3 leaf gates, early clocks on all SRAMs) missed it, and standard-cell leakage is 0.10 mW in all.
- `overflow_before_route`: one track of global-route overflow on one edge, at the south mouth of agent 0's channel between its SRAMs, was left before detailed routing, which then finished with no violation.

### Release 1.0

Release 1.0 is the layout of run F8, from commit bcfb449. Layout F8, built from a clean checkout at that commit with `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS in the whole sign-off run W2 (28 checks passed) and every own check passed; the release run R1 (`signoff run signoff/dcoh.toml --release`) on the same layout gave SIGNOFF PASS with 29 checks, `record` included ([runs/signoff_w2.rst](runs/signoff_w2.rst)). Open then, in `signoff/pending`: one track of global-route overflow under agent 2's first SRAM. Its figures are in the first column above and in [runs/runs.rst](runs/runs.rst).

Two mutants of sign-off's draw survive the bench within its bar; each only moves an owed poisoned line by one cycle, which the interface allows ([doc/verification.rst](doc/verification.rst)). The cell estimate of about 48,000 in the requirements was low: the design as planned is about 96,000 placed cells, the locked `cells` figure ([doc/spec.rst](doc/spec.rst), Size).

## Targets and results

Each row comes from layout E1 and the bench of release 1.4, the signed-off release, in the release run R5 at commit f3c13bf, whose figures equal those of the recorded run W6 at commit 8b72fa0 (and, for the layout, W5's of release 1.3); each names the check that made it. Releases 1.3, 1.2, 1.1 and 1.0 are in the Status section.

| target | limit | result | from |
|---|---|---|---|
| bench runs at `REQ_QUEUE_DEPTH` 4, 8 and 12 | every run passes, or its failure is listed with its case and cause | 12 of 12 sign-off runs at each depth; `test=counters` passes and `test=snoop_rate` fails at each, listed (V1, V2) | `make depths`, R5 |
| snoops per link cycle, agents 0-1 alone, at 4 / 8 / 12 | 0.5 at every depth (interface) | 0.333 (open, V1) / 0.5 / 0.5 | `test=snoop_rate`, R5 |
| snoops per link cycle, agents 2-3 alone and at the link, at 4 / 8 / 12 | 0.25 and 1.0 at every depth | 0.25 and 1.0 at each | `test=snoop_rate`, R5 |
| snoops absorbed with the request ready low, at 4 / 8 / 12 | 4 / 8 / 12 (interface) | 4 / 8 / 12 | `test=snoop_rate`, R5 |
| an agent answering within 8 open snoops is not slowed | one snoop at every agent edge (interface) | 160 of 200 (agent 0) and 89 of 100 (agent 2) at 6 agent cycles late, every depth (open, V2) | `test=snoop_rate`, R5 |
| agent reset: one response per accepted snoop, one line per pull, nothing taken while the logic behind the port is in reset | as the interface states | fails in release 1.4's RTL (open, `agent_reset_faults`); with the patched RTL `test=reset_handover` and `test=reset_staged_pull` pass at 4, 8 and 12 (W10) | `tb/runs_more.txt` of the patched bench |
| link reset: no port takes a transfer after the logic behind it has entered reset; `presetn` alone in its tail keeps the configuration; a second fall in its tail keeps the link side in reset | as the interface states | fails in release 1.4's RTL (open, `link_reset_order`); with the patched RTL `test=reset_link_handover`, `test=reset_preset_tail` and `test=reset_link_again` pass at 4, 8 and 12 (W10) | `tb/runs_more.txt` of the patched bench |
| counters at 0xFFFF and past it | stay at 0xFFFF; `presetn` alone keeps them, `rst_link_n` alone clears them | pass at 4, 8 and 12 | `test=counters`, `test=reset_apb`, R5 |
| setup, func, SS / TT / FF | at least 0 | +114.7 / +258.0 / +331.1 ps | sign-off slack, R5 |
| hold, func, SS / TT / FF | at least 0 | +45.1 / +25.4 / +14.8 ps | sign-off slack, R5 |
| hold, shift and capture, SS / TT / FF | at least 0 | +45.1 / +26.8 / +14.8 ps | sign-off slack, R5 |
| setup, shift, SS / FF | at least 0 | +7,226.0 / +7,476.1 ps (D pins untimed in shift) | sign-off slack, R5 |
| setup, capture, SS / FF | at least 0 | +724.4 / +866.5 ps | sign-off slack, R5 |
| leaf clock gates' SE and ENA in capture, setup / hold, SS | at least 0 | SE +3,697.8 / +4,186.9 ps, ENA +8,894.3 / +151.6 ps | `scripts/capture_gates.tcl` on E1 |
| frozen against F10: cells added, removed, resized, moved; nets rerouted | 0 each; at most 450 (release 1.3) | 0, 0, 0, 0; 450 | sign-off frozen and goals, R5 |
| capture simulation against the synthesized netlist | every bit matches | 24,783 to 25,295 bits compared, 0 mismatched, on each of 4 seeds | `tests/capture/run_capture.py`, R5 |
| insertion delay, clk_link, SS | at most 350 ps | 294.6 to 340.7 ps | `scripts/check_clocks.tcl` on R5's parasitics |
| insertion delay, clk_div2 / clk_div4, SS | at most 420 ps | 365.3 / 360.7 ps | `scripts/check_clocks.tcl` |
| skew within clk_link / clk_div2 / clk_div4, SS | at most 80 ps | 46.2 / 28.3 / 24.6 ps | `scripts/check_clocks.tcl` |
| skew clk_link to clk_div2 / clk_div4 at crossing flops, SS | at most 80 ps | 67.2 / 62.7 ps | `scripts/check_clocks.tcl` |
| skew of scan_clk over all registers and macros, shift and capture, SS / FF | at most 80 ps (release 1.2) | 46.2 / 37.7 ps | `scripts/check_clocks.tcl` |
| snoop latency to agents 0-1 / 2-3 | at most 8 / 12 link cycles | 5 / 8 | bench `test=workload`, R5 |
| H2D and D2H link cycles per line, all agents / agent 0 stalled | at most 2.0 | 2.0 / 2.0 in each direction | bench `test=workload`, R5 |
| idle to full standard-cell power | at most 15% | 5.03% (2.03 mW idle, 40.34 mW full, TT) | `scripts/power_ratio.tcl` |
| full-load standard-cell power, TT | at most 40.0 mW (release 1.1) | 40.34 mW (open) | `scripts/power_ratio.tcl` |
| sign-off power | at most 119.3 mW (release 1.1) | 118.86 mW | sign-off goals, R5 |
| cell area | at most 16,900 um2 (release 1.1) | 16,786.7 um2 | sign-off goals, R5 |
| SLVT share | at most 25% of cells | 2.85% | `scripts/check_vt.py` |
| utilization at placement | 53% (outline fixed since RTL freeze) | 54.6% | `scripts/check_util.py` |
| static IR drop per rail | at most 3% | VDD 0.78%, VSS 0.80% | sign-off ir, R5 |
| layers | M1 to M7 | signals on M2 to M7, supply pins on M7 | sign-off routing, R5 |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc and lvs, R5 |
| global-route overflow before detailed routing | none | 1 track on 1 edge on F10 (open); the change's incremental route printed no overflow | route logs of F10 and E1 |
| hold cells | at most 5,400 (release 1.1), no more than F10's (release 1.3) | 5,407 (open) | final DEF of E1 |
| macros | 13, at least 18,400 um2 | 13, 18,428 um2 | floorplan |
| cells | about 96,000 placed (corrected from 48,000) | 83,909 synthesized, 95,542 placed, 102,756 final | synthesis, F10, E1 |
| outline | 1.6:1, die at most 65,900 um2 | die 323.136 x 203.850 um (65,871 um2), core 319.14 x 199.53 um | floorplan, sign-off goals |

## Using it

You need the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout and Python 3. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks on the patched copy of release 1.5 and on `rtl/`, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off check, the floorplan check, the own checks' bad-input cases and synthesis at queue depths 8 and 12 of the patched RTL |
| `make signoff` | rebuilds everything from a clean checkout to F10's GDS, makes the change of release 1.3 on it (E1) and that of release 1.5 on E1 (E2), runs the whole sign-off of `signoff/dcoh_e2.toml` and the project's own checks on E2 |
| `make signoff-e1` | the whole sign-off of release 1.4's configuration, `signoff/dcoh_eco.toml`, on E1 |
| `make depths` | the bench and its coverage under sign-off at queue depths 4, 8 and 12 of the patched RTL, the runs of the patched `tb/runs_more.txt` at each depth, synthesis at 8 and 12, and a table of the results (part of `make signoff`) |
| `make eco-scan-enable eco-gds` | the change of release 1.3 alone, on a built F10, in `build/dcoh/7_eco.*` |
| `make e2-copy e2-synth e2-diff eco-snoop-path e2-gds` | the change of release 1.5 step by step on a built E1: the patched copy, its synthesis, the edit list, the change's stages and E2's GDS, in `build/e2/` and `build/dcoh/8_*` |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC and clock latencies of the signed-off layout for the top, in `build/handoff/` |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |

The cross-domain path groups with their worst slack at SS and FF are in [doc/crossings.rst](doc/crossings.rst). What is not met stands in [signoff/pending](signoff/pending) with its figure.
