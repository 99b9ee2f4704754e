# Fill

source flow/common.tcl
read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]

# Fill every gap in the rows, decaps first, so that the wells and rails run unbroken
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/5_4_fill_check.txt
connect_supplies

# Count what fill took and what stays empty
set filled 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr filled
  }
}
puts "flow: $filled fill cells"

save_stage 5_4_fill
