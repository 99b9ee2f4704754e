#!/bin/sh
# Bad inputs for the layout checks
# Usage: tests/cases/run_cases.sh [quick|layout|all]
# quick needs nothing built; layout needs the final layout, and its power case the two dumps of tools/gate_vcd.sh.
set -u
group=${1:-all}
out=${CASES_OUT:-build/dcoh/checks/cases}
mkdir -p "$out"
passed=0
failed=0

# Run one case and compare its exit status with the expected one
expect() {
  name=$1
  wanted=$2
  shift 2
  echo "case $name: running"
  "$@" > "$out/$name.log" 2>&1
  status=$?
  verdict=$(grep -E "(PASS|FAIL|NOT LIMITED)$" "$out/$name.log" | tail -1)
  if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -qE "^ *FAIL:" "$out/$name.log"; }; then
    echo "case $name: $verdict, as expected"
    grep -hE "^ *FAIL:" "$out/$name.log" | sort -u | head -3
    passed=$((passed + 1))
  else
    echo "case $name: exit $status ($verdict), expected to $wanted; see $out/$name.log"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

if [ "$group" = quick ] || [ "$group" = all ]; then
  expect eco_diff_self_test pass python3 scripts/eco_diff.py --self-test --out "$out/eco_diff"
  expect eco_diff_unknown_cell fail python3 scripts/eco_diff.py --base tests/cases/eco_diff/base.v \
    --patched tests/cases/eco_diff/unknown_cell.v --final tests/cases/eco_diff/final.v --json "$out/eco_diff_unknown_cell.json"
  expect util_target pass python3 scripts/check_util.py --def tests/cases/util_target.def --json "$out/util_target.json"
  expect util_shrunk_core fail python3 scripts/check_util.py --def tests/cases/util_shrunk_core.def --json "$out/util_shrunk_core.json"
  expect vt_mix pass python3 scripts/check_vt.py --netlist tests/cases/vt_mix.v --json "$out/vt_mix.json"
  expect vt_extra_slvt fail python3 scripts/check_vt.py --netlist tests/cases/vt_extra_slvt.v --json "$out/vt_extra_slvt.json"

  # Scan enables: clean through buffers and inverters, through an AND gate, and inverted
  expect scan_enable_clean pass python3 scripts/check_scan_enable.py --netlist tests/cases/scan_enable_good.v --json "$out/scan_enable_clean.json"
  expect scan_enable_gated fail python3 scripts/check_scan_enable.py --netlist tests/cases/scan_enable_gated.v --json "$out/scan_enable_gated.json"
  expect scan_enable_inverted fail python3 scripts/check_scan_enable.py --netlist tests/cases/scan_enable_inverted.v --json "$out/scan_enable_inverted.json"

  # Clock gates: a leaf gate left on scan_mode, and a gate cell whose test pin does not open it
  expect scan_enable_leaf_on_mode fail python3 scripts/check_scan_enable.py --netlist tests/cases/scan_enable_leaf_on_mode.v --json "$out/scan_enable_leaf_on_mode.json"
  kit_liberty="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*"
  expect scan_enable_gate_ignores_test fail python3 scripts/check_scan_enable.py --netlist tests/cases/scan_enable_good.v \
    --liberty tests/cases/scan_enable_gate_ignores_test.lib --liberty "$kit_liberty" --json "$out/scan_enable_gate_ignores_test.json"

  # Chain list with a root gate on scan_mode and a leaf gate on scan_en, and with the leaf gate left on scan_mode
  expect scan_chains_gates pass python3 scripts/scan_chains.py --def tests/cases/scan_chains_gates.def --chains 1 --out "$out/scan_chains_gates.txt"
  expect scan_chains_leaf_on_mode fail python3 scripts/scan_chains.py --def tests/cases/scan_chains_leaf_on_mode.def --chains 1 --out "$out/scan_chains_leaf_on_mode.txt"

  # The leaf gate change: the gate's SE moved alone, and with a flop's D moved too
  expect eco_netlist_moved pass python3 scripts/check_eco_netlist.py --start tests/cases/scan_enable_leaf_on_mode.v \
    --changed tests/cases/scan_enable_good.v --json "$out/eco_netlist_moved.json"
  expect eco_netlist_extra_change fail python3 scripts/check_eco_netlist.py --start tests/cases/scan_enable_leaf_on_mode.v \
    --changed tests/cases/eco_netlist_extra_change.v --json "$out/eco_netlist_extra_change.json"

  # The frozen outline, and the outline that solving for a netlist 740 um2 larger would give
  expect floorplan_frozen pass python3 scripts/check_floorplan.py --only outline tests/cases/floorplan_frozen.def
  expect floorplan_outline fail python3 scripts/check_floorplan.py --only outline tests/cases/floorplan_outline.def
fi

if [ "$group" = layout ] || [ "$group" = all ]; then
  # Eight buffers ahead of one link register, routed, with parasitics extracted afresh
  CASE_LAYOUT="$out/clock_extra_buffer.odb" CHECK_OUT="$out/clock_extra_buffer" \
    tools/run_pnr.sh tests/cases/clock_extra_buffer.tcl > "$out/clock_extra_buffer_build.log" 2>&1 ||
    echo "case clock_extra_buffer: the layout was not built; see $out/clock_extra_buffer_build.log"
  expect clock_extra_buffer fail env CHECK_LAYOUT="$out/clock_extra_buffer.odb" CHECK_SPEF_DIR="$out/none" \
    CHECK_OUT="$out/clock_extra_buffer" tools/run_pnr.sh scripts/check_clocks.tcl

  # The functional constraints with a 10 ps clock-path slew limit
  expect clock_slew_tight fail env CHECK_MODES="func=tests/cases/clock_slew_tight.sdc" \
    CHECK_OUT="$out/clock_slew_tight" tools/run_pnr.sh scripts/check_clock_slew.tcl

  # A timing model written without the parasitics, held against the block on its extracted ones
  if CASE_OUT="$out/timing_model_no_parasitics" tools/run_pnr.sh tests/cases/timing_model_no_parasitics.tcl \
      > "$out/timing_model_no_parasitics_build.log" 2>&1; then
    expect timing_model_no_parasitics fail env CHECK_MODELS="$out/timing_model_no_parasitics" \
      CHECK_MODES="func=constraints/dcoh_func.sdc" CHECK_CORNERS=SS CHECK_OUT="$out/timing_model_no_parasitics/check" \
      tools/run_pnr.sh scripts/check_timing_model.tcl
  else
    echo "case timing_model_no_parasitics: the model was not written; see $out/timing_model_no_parasitics_build.log"
    failed=$((failed + 1))
  fi

  # The final layout before the change of release 1.3, with every leaf gate still on scan_mode
  pre_eco=${PRE_ECO:-build/dcoh/6_final}
  if [ -f "$pre_eco.v" ] && [ -f "$pre_eco.def" ]; then
    expect scan_enable_pre_eco fail python3 scripts/check_scan_enable.py --netlist "$pre_eco.v" --json "$out/scan_enable_pre_eco.json"
    expect scan_chains_pre_eco fail python3 scripts/scan_chains.py --def "$pre_eco.def" --out "$out/scan_chains_pre_eco.txt"
  else
    echo "case scan_enable_pre_eco and scan_chains_pre_eco: $pre_eco.v or $pre_eco.def is missing"
    failed=$((failed + 2))
  fi

  # One leaf gate's enable stuck at 1 on the changed netlist, and on F10's, whose open gates hide it
  eco=${ECO_LAYOUT:-build/dcoh/7_eco}
  chains=${SCAN_CHAINS:-build/dcoh/checks/scan_chains.txt}
  expect capture_stuck_enable fail python3 tests/capture/run_capture.py --netlist "$eco.v" --chains "$chains" \
    --case tests/cases/capture_stuck_enable.txt --work "$out/capture_stuck_enable"
  expect capture_pre_eco_stuck_enable fail python3 tests/capture/run_capture.py --netlist "$pre_eco.v" --chains "$chains" \
    --case tests/cases/capture_stuck_enable.txt --compare-plain --work "$out/capture_pre_eco_stuck_enable"

  # The workload's dump read in place of the idle one
  power_dir=${POWER_DIR:-build/dcoh/checks/power}
  sed 's/FIGURE workload_/FIGURE idle_/' "$power_dir/workload.log" > "$out/power_busy_idle_run.log"
  expect power_busy_idle fail env POWER_DIR="$power_dir" POWER_IDLE_VCD="$power_dir/workload.vcd" \
    POWER_IDLE_LOG="$out/power_busy_idle_run.log" \
    CHECK_OUT="$out/power_busy_idle" tools/run_pnr.sh scripts/power_ratio.tcl
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
