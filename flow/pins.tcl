# Pin placement

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set half [expr {$die_width / 2}]

# Ports of one name pattern, as names
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    flow_fail "no port matches $patterns"
  }
  return $names
}

# Link layer on the west edge, with its clock, reset and the divider phase
set_io_pin_constraint -pin_names [ports_matching {lnk_* clk_link rst_link_n div_sync}] -region left:*

# Agents 0 and 1 on the north edge and agents 2 and 3 on the south edge, the even agent on the west half
set_io_pin_constraint -pin_names [ports_matching {agt0_* rst_agt0_n}] -region top:0-$half
set_io_pin_constraint -pin_names [ports_matching {agt1_* rst_agt1_n}] -region top:$half-$die_width
set_io_pin_constraint -pin_names [ports_matching {agt2_* rst_agt2_n}] -region bottom:0-$half
set_io_pin_constraint -pin_names [ports_matching {agt3_* rst_agt3_n}] -region bottom:$half-$die_width

# APB, scan, their clocks and the APB reset on the east edge, between the agent bands
set east_low [expr {$core_bottom + $beat_height + $macro_halo}]
set east_high [expr {$core_top - $beat_height - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* pclk scan_clk presetn}] -region right:$east_low-$east_high

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout

# Check that every port has a placed pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  flow_fail "$unplaced ports have no pin"
}
puts "flow: [llength [$block getBTerms]] pins placed"
