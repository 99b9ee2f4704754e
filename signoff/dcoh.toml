include = "signoff/dcoh.limits.toml"
design = "design.json"

[files]
synth = "build/dcoh/1_synth.v"
def = "build/dcoh/6_final.def"
gds = "build/dcoh/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/dcoh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcoh_shift.sdc"]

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
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Ports that the locked limits do not name: scan, div_sync, clocks and resets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
