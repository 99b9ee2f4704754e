# Global placement

source flow/common.tcl
read_db $build_dir/2_3_scan.odb
set block [ord::get_db_block]
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Place for timing, with room for the routes. Cells swell where the routes would fill more than 90% of the
# tracks, since repair later adds hold buffers in the crowded places.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density \
  -random_seed $place_seed

# Stitch the chains by location, then place again around what the stitching added
set chains_open 1
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
  set chains_open 0
  global_placement -incremental -timing_driven -routability_driven -density $place_density
} else {
  puts "flow: SKIP scan stitching, flow/scan_stitch.tcl does not exist yet, the chains stay open"
}

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design
connect_supplies
check_timed 3_1_global_place $chains_open

# Judge the placement: timing by clock, the worst paths and the area
report_stage_timing 3_1_global_place
report_failing_paths -format tsv -max_count 200 -file $report_dir/3_1_global_place_failing.tsv
with_output_to_variable area { report_design_area }
puts -nonewline $area
set channel [open $report_dir/3_1_global_place_area.txt w]
puts -nonewline $channel $area
close $channel

save_stage 3_1_global_place
