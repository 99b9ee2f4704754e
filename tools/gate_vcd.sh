#!/bin/sh
# Testbench run on the final netlist with a dump for power
# Usage: tools/gate_vcd.sh RUN   (RUN is idle or workload; writes build/dcoh/checks/power/RUN.vcd and RUN.log)
# NETLIST, DESIGN_JSON, POWER_DIR and PLATFORM_DIR may be set to point elsewhere.
set -e
run=$1
[ -n "$run" ] || { echo "usage: tools/gate_vcd.sh RUN"; exit 2; }
netlist=${NETLIST:-build/dcoh/6_final.v}
out=${POWER_DIR:-build/dcoh/checks/power}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
[ -f "$netlist" ] || { echo "FAIL: no final netlist at $netlist"; exit 1; }
design=${DESIGN_JSON:-design.json}
[ -f "$design" ] || { echo "FAIL: no $design, so the bench is unknown"; exit 1; }
mkdir -p "$out/models"

# Make the kit's RVT cell models serve the other flavors under their names
for flavor in L SL SRAM; do
  for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$out/models/$(basename "$model" .v)_$flavor.v"
  done
done

# List the bench, the netlist, the cell models and the macro models
python3 - "$run" "$netlist" "$platform" "$out" "$design" <<'EOF'
import glob, json, sys
run, netlist, platform, out, design_path = sys.argv[1:]
design = json.load(open(design_path))
bench = design["bench"]
plusargs = [entry for entry in bench["plusargs"] if f"+test={run}" in entry.split()]
if len(plusargs) != 1:
    sys.exit(f"FAIL: the bench has no single run with test={run}")
files = sorted(glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")) + sorted(glob.glob(f"{out}/models/*.v"))
files += sorted(glob.glob("rtl/models/*.sv")) + [netlist, "rtl/dcoh_pkg.sv"] + bench["files"]
with open(f"{out}/{run}.f", "w") as handle:
    handle.write("".join(f"+incdir+{folder}\n" for folder in bench.get("inc", [])))
    handle.write("".join(f"{name}\n" for name in files))
with open(f"{out}/{run}.args", "w") as handle:
    handle.write(f"{bench['top']}\n{plusargs[0]} +period_ns={design['clocks'][0]['period_ns']}\n")
EOF
top=$(sed -n 1p "$out/$run.args")
plusargs=$(sed -n 2p "$out/$run.args")

echo "gate_vcd: $run run of $top on $netlist"
# shellcheck disable=SC2086
poppy sim -f "$out/$run.f" --top "$top" -nospecify --threads 4 --seed 1 -vcd "$out/$run.vcd" $plusargs > "$out/$run.log" 2>&1 || {
  tail -20 "$out/$run.log"
  echo "FAIL: the $run run on the netlist failed"
  exit 1
}
grep -h "^FIGURE" "$out/$run.log" || true
echo "gate_vcd: wrote $out/$run.vcd"
