# Floorplan

source flow/common.tcl

read_verilog $::env(DCOH_NETLIST)
link_design dcoh
read_constraints
check_timed 2_1_floorplan

# Measure the cells and the macros of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline frozen with the RTL, which must be whole sites and rows
if {[llength $frozen_core] != 2} {
  flow_fail "frozen_core gives no core width and height"
}
lassign $frozen_core core_width core_height
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  flow_fail [format "the frozen core %.3f x %.3f um is not whole sites by whole rows" $core_width $core_height]
}

# Foretell the utilization at placement, with the cells grown by scan and repair and a tap in each tap distance
set tap_share [expr {$site_width / $tap_distance}]
set expected_utilization [expr {100.0 * (($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height) + $tap_share)}]
puts [format "flow: cells %.1f um2, macros %.1f um2, frozen core %.2f x %.2f um (%d sites by %d rows), utilization at placement about %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {round($sites)}] [expr {round($rows)}] $expected_utilization]

# Make the die and the rows
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros, then the pins
source flow/macros.tcl
source flow/pins.tcl

set channel [open $report_dir/floorplan.txt w]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_width_um %.3f" $core_width]
puts $channel [format "core_height_um %.3f" $core_height]
puts $channel [format "expected_utilization_pct %.1f" $expected_utilization]
close $channel

save_stage 2_1_floorplan
