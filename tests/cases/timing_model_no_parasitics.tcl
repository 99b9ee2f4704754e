# Bad input for the timing model check: the functional model at SS written without the extracted parasitics,
# so every wire of the block is ideal in it, with its abstract beside it
# Usage: CASE_OUT=FOLDER tools/run_pnr.sh tests/cases/timing_model_no_parasitics.tcl

source scripts/check_session.tcl
set out $::env(CASE_OUT)
set check::out $out/work
file mkdir $out
check::read_layout
write_abstract_lef -bloat_occupied_layers $out/dcoh.lef
check::read_libraries SS
set ::dcoh_no_drivers 1
check::read_constraints func SS
write_timing_model -library_name dcoh_func_SS -cell_name dcoh $out/dcoh_func_SS.lib
puts "case: wrote $out/dcoh_func_SS.lib without parasitics"
