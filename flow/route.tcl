# Routing

source flow/common.tcl
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Read the constraints behind the tree first, so that the router knows the clock nets and keeps the trunks
# on their layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_layout_constraints

# Route globally and stop on overflow, since the detailed router cannot recover what the guides lack
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/5_1_global_route_congestion.rpt -verbose

# Time the global routes at both corners, with the constraints read behind the tree
estimate_parasitics -global_routing
read_layout_constraints
check_timed 5_1_global_route
report_corners 5_1_global_route_before

# Repair what the routes' wires cost, and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/5_1_global_route_check.txt
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_after.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
report_corners 5_1_global_route
save_stage 5_1_global_route

# Check the antenna rules on the guides
set antennas [check_antennas -report_file $report_dir/5_1_global_route_antennas.txt]
puts "flow: $antennas antenna violations on the global routes"

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_end_iteration -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/5_2_route_antennas.txt]
puts "flow: $antennas antenna violations on the detailed routes"

# Count the router's violations
set violations 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set channel [open $report_dir/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "flow: $violations routing violations"

# Write the routed layout before extraction, which drops the router's patches
save_stage 5_2_route

# Time the extracted wires at both corners, with the constraints read again for the new loads
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
report_stage_timing 5_2_route
report_corners 5_2_route
