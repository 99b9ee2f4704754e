# Release 1.5: the snoop path change on layout E1, layout E2 (eco/snoop_path.patch, eco/snoop_path.tcl)
include = "signoff/dcoh.limits.toml"
# The patched copy of the RTL, bench and model that make writes from eco/ (scripts/depth_rtl.py)
design = "build/e2/design.json"
# The timing audit of 3,672 port bits takes about two hours at this size, past the default time-out
patience = 3

[vars]
layout = "build/dcoh"

# Functional equivalence is with the patched RTL's synthesized netlist
[files]
synth = "build/e2/1_synth.v"
def = "$layout/8_eco.def"
gds = "$layout/8_eco.gds"

# The change starts from E1's final layout
[frozen]
start = "$layout/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the change adds, removes and reconnects cells of the snoop path and routes their nets again, with no cell of E1 moved"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/dcoh_func.sdc", "constraints/dcoh_snoop_count.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dcoh_capture.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped and stitched in the layout; functional mode holds scan_en and scan_mode low"

[power]
workload = "+test=workload +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Capture mode: the ports' figures follow the test procedure (doc/scan.rst, "Test procedure", "Each pattern"):
# primary inputs and scan_en change only from 4.0 to 5.0 ns after a scan_clk edge (steps 2 and 5), and primary
# outputs are strobed 8.0 ns after an edge (step 3). The locked port entries hold in func alone.
[[timing.port]]
name = "lnk_*"
modes = ["capture"]
input_ns = [4.0, 5.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "agt*_*"
modes = ["capture"]
input_ns = [4.0, 5.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [4.0, 5.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "div_sync"
modes = ["capture"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [4.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports that the locked limits do not name: scan, div_sync, clocks and resets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports that the specification fixes: CQID bits 11 to 5 of a D2H request are zero, and no register holds
# APB write data above bit 22
[[allow]]
what = "constant_output"
names = ["lnk_d2h_req_cqid[5]", "lnk_d2h_req_cqid[6]", "lnk_d2h_req_cqid[7]", "lnk_d2h_req_cqid[8]",
         "lnk_d2h_req_cqid[9]", "lnk_d2h_req_cqid[10]", "lnk_d2h_req_cqid[11]"]
reason = "an agent has 32 CQIDs, so the link CQID carries the agent's in bits 4 to 0 and zero above"

[[allow]]
what = "unread_input"
names = ["apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
         "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the widest register field ends at bit 22 (CREDIT_N data credits), and unlisted bits ignore writes"

# Reset pins, each asserted and released through a synchroniser in every domain that it reaches.
# The entry is for functional mode alone: shift mode holds the resets released and only shifts, and the
# crossing check does not search it, so a shift entry would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_agt*_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins; each feeds only the first stage of a two-stage synchroniser in each domain"

# The same pins in capture mode, where every register runs on scan_clk, the synchronisers' outputs are gated off
# by scan_mode and the scan multiplexers are live, since scan_en is left free. The test procedure holds every
# reset pin high for the whole test (doc/scan.rst, "Test procedure", "Set-up, once for the whole test", step 2),
# so the first stages capture a constant.
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_agt*_n", "presetn"]
modes = ["capture"]
reason = "asynchronous reset pins, held released through the whole test; each feeds only the first stage of a synchroniser, whose output scan_mode gates off"

# APB handshake between pclk and clk_link: a level request and its acknowledge, each through two stages
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q", "u_regs.ack_q"]
reason = "four-phase request into clk_link and acknowledge back into pclk"

# Link-side reset state into pclk, so that an access during rst_link_n ends at once with apb_slverr
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.link_rst_q"]
reason = "a level that changes only at rst_link_n"

# Access words held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_wdata_q"]
reason = "loaded in pclk before the request rises and held until the acknowledge; captured in clk_link on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_data_q", "u_regs.resp_err_q"]
reason = "loaded in clk_link before the acknowledge rises and held until the request falls; captured in pclk on the synchronised acknowledge"

# Release 1.1: cell area and power recovered on the signed-off layout of release 1.0 (17,403.3 um2, 119.357 mW)
[[goal]]
figure = "cell_area_um2"
max = 16900

[[goal]]
figure = "power_mw"
max = 119.3

# Release 1.5, set from the synthesis of the three patches before the change was made (doc/change_1_5.rst, "Ceilings")
[[goal]]
figure = "cells_added"
max = 2514

[[goal]]
figure = "cells_removed"
max = 1152

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7798
