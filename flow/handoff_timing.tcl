# Timing model of one mode and corner

source scripts/check_session.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set check::out $out/work
read_db $::env(HANDOFF_DB)
check::read_libraries $corner
read_spef $out/dcoh_$corner.spef

# Read the mode's constraints without the boundary drivers, which the top replaces by its own
set ::dcoh_no_drivers 1
check::read_constraints $mode $corner

# Read the parasitics again, since the constraints asked for arrivals before their loads were set
read_spef $out/dcoh_$corner.spef
check::require_annotation

# Write the model, and the constraints once for each mode
write_timing_model -library_name dcoh_${mode}_$corner -cell_name dcoh $out/dcoh_${mode}_$corner.lib
puts "handoff: wrote $out/dcoh_${mode}_$corner.lib"
if {$corner eq "SS"} {
  write_sdc $out/dcoh_$mode.sdc
  puts "handoff: wrote $out/dcoh_$mode.sdc"
}

# Record each clock's latency at the register clock pins, for the top's tree
report_clock_latency -digits 1 > $out/latency_${mode}_$corner.txt
puts "handoff: wrote $out/latency_${mode}_$corner.txt"
