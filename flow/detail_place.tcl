# Detailed placement

source flow/common.tcl
read_db $build_dir/3_1_global_place.odb
set block [ord::get_db_block]
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Legalize, then improve wire length and timing in place
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/3_2_detail_place_check.txt
connect_supplies
check_timed 3_2_detail_place [expr {![file exists flow/scan_stitch.tcl]}]

estimate_parasitics -placement
report_stage_timing 3_2_detail_place

# Route a copy to find the crowded places before the clock tree
with_output_to_variable messages {
  set clean [check_routability -report_file $report_dir/3_2_detail_place_crowded.rpt]
}
puts -nonewline $messages
set channel [open $report_dir/3_2_detail_place_congestion.txt w]
puts -nonewline $channel $messages
close $channel
if {$clean} {
  puts "flow: the placement routes without overflow"
} else {
  puts "flow: WARNING the placement does not route clean, see $report_dir/3_2_detail_place_congestion.txt"
}

save_stage 3_2_detail_place
