# Registers on clk_link that the agents' D2H response pins reach, which the change's multicycle paths
# (constraints/dcoh_snoop_count.sdc) relax: one line per register with its worst setup slack at SS from the pins,
# and a count by register group. Review row H6 of doc/design_review.rst asks for it.

source flow/common.tcl
read_db $build_dir/8_eco.odb
source flow/corners.tcl
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_layout_constraints
set_mode func
read_sdc constraints/dcoh_snoop_count.sdc

set pins [get_ports {agt*_d2h_rsp_valid agt*_d2h_rsp_uqid* agt*_d2h_rsp_opcode*}]
set channel [open $::env(MCP_REPORT) w]
puts $channel "# clk_link registers reached from the agents' D2H response pins on E2, worst setup slack at SS (ps)"
puts $channel "# written by eco/mcp_endpoints.tcl"
set groups [dict create]
set count 0
foreach path [find_timing_paths -from $pins -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
  set end [get_property $path endpoint]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  if {$clock ne "clk_link"} continue
  set name [get_full_name $end]
  puts $channel [format "%s %.3f" $name [get_property $path slack]]
  regsub {\[.*$|\$.*$} $name {} group
  dict incr groups $group
  incr count
}
puts $channel "# by register group"
dict for {group number} $groups {
  puts $channel "# $group $number"
}
close $channel
puts "mcp: $count clk_link register pins reached from the response pins, in [dict size $groups] groups"
if {$count == 0} {
  flow_fail "no clk_link register is reached from the response pins"
}
