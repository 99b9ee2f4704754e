# Timing repair on the routed layout

source flow/common.tcl
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_layout_constraints
report_corners 5_3_eco_before

# Keep the routed layout as it is when both corners meet the margins
proc worst_slack {side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
# Pins over the libraries' slew or capacitance limits, at SS in the functional mode, where they are highest
proc electrical_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}
set setup [worst_slack max]
set hold [worst_slack min]
set electrical [electrical_violations]
puts [format "flow: extracted worst setup %.1f ps, worst hold %.1f ps, %d pins over slew or capacitance limits" \
  $setup $hold $electrical]

# Mean scan_clk arrival of each tree on the extracted wires (flow/scan_legs.tcl). In capture scan_clk carries data
# between all four trees, and the tree stage sized the scan legs of the pclk and divided trees on placement
# estimates, which left them about 20 ps long once routed. A leg whose tree is late or early at both corners
# by more than the trim step is trimmed below.
source flow/scan_legs.tcl
set tree_pins [tree_clock_pins]
set targets [scan_leg_targets $tree_pins]
set legs_off 0
foreach name {u_pclk_mux u_div2_mux u_div4_mux} {
  set leg_pins($name) [sample_of [dict get $tree_pins u_clkgen.$name.u_cell] 500]
  lassign [mismatch $leg_pins($name) [dict get $targets $name]] worst ss ff
  puts [format "flow: extracted %s scan leg %.1f/%.1f ps early at SS/FF against its target of %.1f/%.1f ps" \
    $name $ss $ff {*}[dict get $targets $name]]
  if {($ss > $scan_leg_step && $ff > $scan_leg_step) || ($ss < -$scan_leg_step && $ff < -$scan_leg_step)} {
    set legs_off 1
  }
}
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0 && !$legs_off} {
  puts "flow: no ECO needed"
  save_stage 5_3_eco
  exit
}

# Note every cell's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold, then setup, inside an incremental routing session
global_route -start_incremental

# Trim the scan legs to the link tree's mean arrival first, since the capture mode's hold between the trees
# follows from them (flow/scan_legs.tcl)
set trim_nets {}
foreach name {u_pclk_mux u_div2_mux u_div4_mux} {
  trim_scan_leg $name $leg_pins($name) [dict get $targets $name] $scan_delay_cell trim_nets
}
set shift_means {}
foreach root [lsort [dict keys $tree_pins]] {
  set pins [sample_of [dict get $tree_pins $root] 500]
  lappend shift_means [format "%s %.1f/%.1f" [lindex [split $root .] 1] [shift_arrival $pins SS_shift] [shift_arrival $pins FF_shift]]
}
puts "flow: extracted shift arrival at SS/FF after the trim (ps): [join $shift_means {, }]"
# The kit's hold buffers are weak: where one drives a long routed wire its edge can pass the library's slew limit,
# which placement estimates did not show. Slew and capacitance are repaired with a margin for sign-off's
# extraction, before hold repair and again after it, and hold is repaired once more for the cells that the second
# pass made faster.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_hold $eco_hold_margin

# Legalize the new and resized cells alone, with every other cell held where it is
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
connect_supplies

# Take the wires off every net of a changed cell, so that the router connects them afresh
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $trim_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: ECO changed [llength $changed] cells and [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# Route the changed nets in detail
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_end_iteration -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
set violations 0
if {[file exists $report_dir/5_3_eco_drc.rpt]} {
  set channel [open $report_dir/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "flow: $violations routing violations after the ECO"
save_stage 5_3_eco

# Time the new wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
report_stage_timing 5_3_eco
report_corners 5_3_eco
puts "flow: [electrical_violations] pins over slew or capacitance limits after the ECO"
