# Clock tree

source flow/common.tcl
read_db $build_dir/3_2_detail_place.odb
set block [ord::get_db_block]
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Price the clock wires on the trunk layer, which has a third of the platform's clock resistance
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees with LVT buffers and a bound on skew, so that the builder does not spend skew on timing
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
estimate_parasitics -placement

# Read the constraints again behind the tree, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
check_timed 4_cts [expr {![file exists flow/scan_stitch.tcl]}]

# Repair setup, then hold, and legalize what the repairs added
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies

estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.txt
report_clock_latency > $report_dir/4_cts_latency.txt
report_stage_timing 4_cts

save_stage 4_cts
