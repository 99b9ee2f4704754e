# Pukeko-DCOH

Pukeko-DCOH is the CXL.cache device block of an inference accelerator. It serves four device caches behind one x16 CXL 3 port: it steers host-to-device snoops, responses and data into per-agent queues, merges the agents' device-to-host traffic with one weighted round-robin arbiter per channel, and tracks every outstanding agent request. It is one flat level in ASAP7 with a 1.0 GHz link clock, on-block 500 and 250 MHz divided clocks for the agents, an APB register port and 13 SRAM macros.

![layout](doc/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the notes for the chip top in [doc/integration.rst](doc/integration.rst). The tools, their versions and which one runs each step are in [tools/README.rst](tools/README.rst).

## Status

The block is **not signed off**. The whole sign-off run of the final layout (run W1, 79 minutes) passed 28 checks in both modes at SS, TT and FF: lock, design, bench, coverage, mutants, gate simulation, size, structure, equivalence with the synthesized netlist and with the RTL, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. It failed only `record`, because `runs/signoff.csv` has not been written yet (that needs a whole run with `--record`). The layout that W1 read (run F4) also misses the project's own clk_link insertion target at one SRAM clock pin by 4.9 ps; the committed flow's layout (run F5) meets it, but only sign-off's slack and electrical checks and the own checks have run on F5.

Open items, each with its figure, are in [signoff/pending](signoff/pending):

- `record`, and the clk_link insertion of F4 (above);
- the second review's cases S2 (a snoop held by an agent at its reset) and S3 (a write pull absorbed by an orphan), which are not built and stay as counterexamples of the protocol model ([doc/design_review.rst](doc/design_review.rst));
- the cell count: the design as planned is about 86,000 cells, not the planned 48,000, and the locked limit of 96,000 cells differs from the requirements' figure.

Four mutants of sign-off's draw survive the bench (within its bar): a divider gate's test enable, a port's idle counter, one shared-line candidate compare and a staging age reset. They have no better test yet.

## Targets and results

The figures come from two layouts of the RTL at commit f5a71a3: run F5, built by the flow as committed at 7c758a5, and run F4, built 20 minutes earlier by a flow that differed only in the clock tree's buffer list and was not committed. The whole sign-off run W1 read F4; sign-off's slack and electrical checks and the own clock check read both. Each row names the run that made it; the runs are in [runs/runs.rst](runs/runs.rst).

| target | limit | result | from |
|---|---|---|---|
| setup, func, SS / TT / FF | at least 0 | +57.0 / +220.4 / +304.8 ps | sign-off slack check, run F5 (W1 passes on F4) |
| hold, func, SS / TT / FF | at least 0 | +34.8 / +21.8 / +13.0 ps | sign-off slack check, run F5 (W1 passes on F4) |
| setup and hold, shift, SS / FF | at least 0 | setup +735.7 / +874.5 ps, hold +34.8 / +13.0 ps | sign-off slack check, run F5 (W1 passes on F4) |
| insertion delay, clk_link, SS | at most 350 ps | 348.2 ps (F5); 354.9 ps at an SRAM clock pin (F4) | `scripts/check_clocks.tcl` |
| insertion delay, clk_div2 / clk_div4, SS | at most 420 ps | 374.0 / 371.1 ps | `scripts/check_clocks.tcl`, run F5 |
| skew within clk_link / clk_div2 / clk_div4, SS | at most 80 ps | 36.6 / 27.9 / 22.6 ps | `scripts/check_clocks.tcl`, run F5 |
| skew clk_link to clk_div2 / clk_div4 at crossing flops, SS | at most 80 ps | 62.4 / 59.5 ps (F5); 72.5 / 58.4 ps (F4) | `scripts/check_clocks.tcl` |
| snoop latency to agents 0-1 / 2-3 | at most 8 / 12 link cycles | 5 / 8 | bench `test=workload`, run W1 |
| H2D and D2H link cycles per line, all agents / agent 0 stalled | at most 2.0 | 2.0 / 2.0 in each direction | bench `test=workload`, run W1 |
| idle to full standard-cell power | at most 15% | 4.33% (1.98 mW idle, 45.6 mW full, TT) | `scripts/power_ratio.tcl` on the F4 netlist |
| SLVT share | at most 25% of cells | 1.60% | `scripts/check_vt.py`, run F4 |
| utilization at placement | 53% | 53.0% (55.5% final) | `scripts/check_util.py` |
| static IR drop per rail | at most 3% | VDD 0.67%, VSS 0.88% | sign-off ir check, run W1 |
| layers | M1 to M7 | signals on M2 to M7, supply pins on M7 | sign-off routing check, run W1 |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc and lvs checks, run W1 |
| macros | 13, at least 18,400 um2 | 13, 18,428 um2 | floorplan |
| cells | about 48,000 (estimate) | 85,506 synthesized, 95,816 placed, 113,918 final | synthesis and runs P1, F5 |
| outline | 1.6:1 | die 323.1 x 203.9 um, core 319.1 x 199.5 um (1.60:1) | floorplan |

## Using it

You need the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout and Python 3. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC and clock latencies for the top, in `build/handoff/` |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |

The cross-domain path groups with their worst slack at SS and FF are in [doc/crossings.rst](doc/crossings.rst). What is not met stands in [signoff/pending](signoff/pending) with its figure.
