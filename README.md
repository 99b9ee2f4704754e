# Pukeko-DCOH

Pukeko-DCOH is the CXL.cache device block of an inference accelerator. It serves four device caches behind one x16 CXL 3 port: it steers host-to-device snoops, responses and data into per-agent queues, merges the agents' device-to-host traffic with one weighted round-robin arbiter per channel, and tracks every outstanding agent request. It is one flat level in ASAP7 with a 1.0 GHz link clock, on-block 500 and 250 MHz divided clocks for the agents, an APB register port and 13 SRAM macros.

![layout](doc/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the notes for the chip top in [doc/integration.rst](doc/integration.rst). The tools, their versions and which one runs each step are in [tools/README.rst](tools/README.rst).

## Status

The block is **signed off**. Layout F8, built from a clean checkout at commit bcfb449 (RTL last changed at f6748a7) with `make signoff SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS in the whole sign-off run W2 (28 checks passed in both modes at SS, TT and FF) and every own check passed. The release run R1 (`signoff run signoff/dcoh.toml --release`) on the same layout gave SIGNOFF PASS with 29 checks, `record` included. The records are in [runs/signoff_w2.rst](runs/signoff_w2.rst) and [runs/runs.rst](runs/runs.rst).

### Release 1.0

Release 1.0 is the layout of run F8 and the figures below, from commit bcfb449. Signed off: every sign-off check and every own check of `make signoff`. Open, in [signoff/pending](signoff/pending):

- `overflow_before_route`: one track of global-route overflow on one edge, under agent 2's first SRAM on the south edge, was left before detailed routing, which then finished with no violation.

Two mutants of sign-off's draw survive the bench within its bar; each only moves an owed poisoned line by one cycle, which the interface allows ([doc/verification.rst](doc/verification.rst)). The cell estimate of about 48,000 in the requirements was low: the design as planned is about 96,000 placed cells, the locked `cells` figure ([doc/spec.rst](doc/spec.rst), Size).

## Targets and results

Each row comes from run F8 (commit bcfb449) and names the check that made it.

| target | limit | result | from |
|---|---|---|---|
| setup, func, SS / TT / FF | at least 0 | +41.3 / +194.2 / +273.7 ps | sign-off slack, W2 |
| hold, func and shift, SS / TT / FF | at least 0 | +34.9 / +22.0 / +14.3 ps | sign-off slack, W2 |
| setup, shift, SS / FF | at least 0 | +734.8 / +866.2 ps | sign-off slack, W2 |
| insertion delay, clk_link, SS | at most 350 ps | 298.8 to 337.3 ps | `scripts/check_clocks.tcl` on W2's parasitics |
| insertion delay, clk_div2 / clk_div4, SS | at most 420 ps | 366.6 / 355.7 ps | `scripts/check_clocks.tcl` |
| skew within clk_link / clk_div2 / clk_div4, SS | at most 80 ps | 38.6 / 29.9 / 19.8 ps | `scripts/check_clocks.tcl` |
| skew clk_link to clk_div2 / clk_div4 at crossing flops, SS | at most 80 ps | 67.5 / 55.5 ps | `scripts/check_clocks.tcl` |
| snoop latency to agents 0-1 / 2-3 | at most 8 / 12 link cycles | 5 / 8 | bench `test=workload`, W2 |
| H2D and D2H link cycles per line, all agents / agent 0 stalled | at most 2.0 | 2.0 / 2.0 in each direction | bench `test=workload`, W2 |
| idle to full standard-cell power | at most 15% | 5.03% (2.06 mW idle, 40.83 mW full, TT) | `scripts/power_ratio.tcl` |
| SLVT share | at most 25% of cells | 2.47% | `scripts/check_vt.py` |
| utilization at placement | 53% (outline fixed since RTL freeze) | 54.6% | `scripts/check_util.py` |
| static IR drop per rail | at most 3% | VDD 0.83%, VSS 0.64% | sign-off ir, W2 |
| layers | M1 to M7 | signals on M2 to M7, supply pins on M7 | sign-off routing, W2 |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc and lvs, W2 |
| global-route overflow before detailed routing | none | 1 track on 1 edge (open) | route log of F8 |
| hold buffers | | 10,874 | final netlist of F8 |
| macros | 13, at least 18,400 um2 | 13, 18,428 um2 | floorplan |
| cells | about 96,000 placed (corrected from 48,000) | 83,909 synthesized, 95,542 placed, 108,515 final | synthesis, F8 |
| outline | 1.6:1, die at most 65,900 um2 | die 323.136 x 203.850 um (65,871 um2), core 319.14 x 199.53 um | floorplan, sign-off goals |

## Using it

You need the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout and Python 3. The build folder is `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off check and the floorplan check |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC and clock latencies for the top, in `build/handoff/` |
| `make model` | the Murphi protocol models (outside CI, needs the `rumur` package) |

The cross-domain path groups with their worst slack at SS and FF are in [doc/crossings.rst](doc/crossings.rst). What is not met stands in [signoff/pending](signoff/pending) with its figure.
