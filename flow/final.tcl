# Final database

source flow/common.tcl
read_db $build_dir/5_4_fill.odb
set block [ord::get_db_block]
source flow/corners.tcl
source $platform/setRC.tcl

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v
puts "flow: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Write the constraints as the tree sees them
estimate_parasitics -placement
set ::clock_tree_built 1
read_layout_constraints
write_sdc -mode func $build_dir/6_final.sdc
write_sdc -mode shift $build_dir/6_final_shift.sdc
write_sdc -mode capture $build_dir/6_final_capture.sdc
puts "flow: wrote $build_dir/6_final.sdc, 6_final_shift.sdc and 6_final_capture.sdc"

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
report_stage_timing 6_final
report_corners 6_final
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $report_dir/6_final_electrical.txt

# Count cells and area for the run table
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER_* [$inst getName]] || [$master getName] eq $tap_cell} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set channel [open $report_dir/6_final_area.txt w]
puts $channel [format "cells %d\ncell_area_um2 %.1f\ncore_area_um2 %.1f" $cells $area $core_area]
close $channel
puts [format "flow: 6_final cells %d, cell area %.1f um2 in a core of %.1f um2" $cells $area $core_area]
