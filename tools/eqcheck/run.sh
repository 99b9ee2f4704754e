#!/bin/sh
# Equivalence of a layout netlist with the RTL
# Usage: tools/eqcheck/run.sh NETLIST HINTS_DIR OUT_DIR   (from the repository root)
# RTL_FILE_LIST names another file list, such as that of a patched copy of rtl/.
set -eu
netlist=$1
hints=$2
out=$3
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
file_list=${RTL_FILE_LIST:-rtl/files.f}
for file in "$netlist" "$hints/hints.lec" "$file_list"; do
  [ -e "$file" ] || { echo "equiv: FAIL, $file is missing"; exit 1; }
done

# Work in the real folder, since the checker refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in" "$work"/eqcheck.work.* "$work"/*.json "$work"/*.log "$work"/*.out
mkdir -p "$work/in"

# List the slow corner of every threshold, macros last, as synthesis reads them
libraries=""
for vt in RVT LVT SLVT; do
  libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  for group in AO OA SIMPLE; do
    libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
  done
done
for macro in fakeram7_64x256 fakeram_256x128 fakeram7_128x64; do
  libraries="$libraries $platform/lib/NLDM/$macro.lib"
done

# Write the reference from the RTL without the scan outputs, which the RTL ties low and the layout stitches
sources=$(grep -v -e '^\s*#' -e '^\s*//' -e '^\s*$' "$file_list" | grep -v '/models/')
lib_flags=$(for library in $libraries; do printf -- '--lib %s ' "$library"; done)
echo "equiv: writing the reference from $file_list"
# shellcheck disable=SC2086
gatesyn ref --top dcoh $lib_flags --remove-port scan_out --findings "$work/findings.txt" \
  -o "$work/reference.v" $sources > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; echo "equiv: FAIL, no reference"; exit 1; }
cp "$work/reference.v.boxes" "$work/in/ref.v.boxes"

# Copy both designs with the scan clock multiplexers as buffers, after checking that the RTL selects them by
# scan_mode, and the netlist without its scan outputs as well
python3 tools/eqcheck/clock_mux.py --reference "$work/reference.v" "$work/in/ref.v"
python3 tools/eqcheck/remove_port.py "$netlist" dcoh scan_out "$work/in/placed.v"
python3 tools/eqcheck/clock_mux.py "$work/in/placed.v" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

# Fill in the jobs
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
for job in dcoh muxes; do
  sed "s#@LIBERTY@#${quoted%, }#" tools/eqcheck/$job.job > "$work/$job.yaml"
done

# Run one job, passing only on exit 0; exit 2 means no answer, which can hide a real fault
prove() {
  job=$1
  what=$2
  echo "equiv: proving $what"
  status=0
  (cd "$work" && eqcheck --config "$job.yaml") > "$work/$job.out" 2>&1 &
  checker=$!
  tail -n +1 -f "$work/$job.out" --pid=$checker | grep --line-buffered -E "search is at work|Verdict|diagnosis" || true
  wait $checker || status=$?
  if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, the checker exited $status on $what (log in $work/$job.out)"
    exit 1
  fi
}
prove muxes "the netlist against its copy with buffers for the clock multiplexers"
prove dcoh "$netlist against the RTL"
echo "equiv: PASS"
