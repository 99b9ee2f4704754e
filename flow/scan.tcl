# Scan flop swap

source flow/common.tcl
read_db $build_dir/2_2_power.odb
set block [ord::get_db_block]

# Swap every flop for its scan twin, once that script exists
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
  connect_supplies
} else {
  puts "flow: SKIP scan swap, flow/scan_swap.tcl does not exist yet, the flops stay plain"
}

save_stage 2_3_scan
