# Leaf clock gates onto scan_en

source flow/common.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Port behind a net through buffers and inverters, with the number of inversions on the way
proc net_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list "" $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Scan flops behind a gate, through the clock buffers and inverters below its GCLK
proc gated_flops {gate} {
  set flops {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^SDFH} $master]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Note every cell's master, place and orientation, to show afterwards that none changed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pick each leaf gate's scan_en net
# A leaf gate is every clock gate outside u_clkgen. It takes the scan_en net that drives the SE pins of the most
# of its own flops, and of equal ones the net with an SE pin nearest the gate.
set moves {}
set root_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq "NULL"} {
    flow_fail "clock gate $name has no net on SE"
  }
  lassign [net_source $old_net] port inversions
  if {[string match u_clkgen.* $name]} {
    if {$port ne "scan_mode" || $inversions % 2} {
      flow_fail "root gate $name does not take scan_mode on SE"
    }
    incr root_gates
    continue
  }
  if {$port ne "scan_mode" || $inversions % 2} {
    flow_fail "leaf gate $name takes [expr {$port eq {} ? {no port} : $port}] on SE, not scan_mode"
  }
  set flops [gated_flops $inst]
  if {[llength $flops] == 0} {
    flow_fail "leaf gate $name clocks no scan flop"
  }
  lassign [$test_enable getAvgXY] found gate_x gate_y
  set counts [dict create]
  set nearest [dict create]
  foreach flop $flops {
    set pin [$flop findITerm SE]
    set net_name [[$pin getNet] getName]
    lassign [$pin getAvgXY] found x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    dict incr counts $net_name
    if {![dict exists $nearest $net_name] || $distance < [dict get $nearest $net_name]} {
      dict set nearest $net_name $distance
    }
  }
  set best ""
  dict for {net_name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best] ||
        ($count == [dict get $counts $best] && [dict get $nearest $net_name] < [dict get $nearest $best])} {
      set best $net_name
    }
  }
  set new_net [$block findNet $best]
  lassign [net_source $new_net] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    flow_fail "the SE net $best of the flops behind $name does not carry scan_en"
  }
  lappend moves [list $inst $old_net $new_net [expr {[dict get $nearest $best] / double([$block getDbUnitsPerMicron])}]]
}
puts "eco: [llength $moves] leaf gates to move, $root_gates root gates stay on scan_mode"

# Move each leaf gate's SE
set gained [dict create]
set lost [dict create]
set stubs {}
foreach move $moves {
  lassign $move inst old_net new_net distance
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $new_net
  dict incr gained [$new_net getName]
  dict incr lost [$old_net getName]
  lappend stubs $distance
}
set stubs [lsort -real $stubs]
set most 0
dict for {net_name count} $gained {
  set most [expr {max($most, [load_count [$block findNet $net_name]])}]
}
set unloaded {}
dict for {net_name count} $lost {
  if {[load_count [$block findNet $net_name]] == 0} {
    lappend unloaded $net_name
  }
}
puts [format "eco: %d scan_en nets gain 1 to %d gates and drive at most %d loads" [dict size $gained] \
  [tcl::mathfunc::max {*}[dict values $gained]] $most]
puts [format "eco: gate to the nearest SE pin of its new net: median %.1f um, largest %.1f um" \
  [lindex $stubs [expr {[llength $stubs] / 2}]] [lindex $stubs end]]
puts "eco: [dict size $lost] scan_mode nets lose gates, [llength $unloaded] of them are left without a load: [join $unloaded { }]"

# Stop here for the netlist alone
if {[info exists ::env(ECO_NETLIST_ONLY)]} {
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(ECO_NETLIST_ONLY).v
  write_def $::env(ECO_NETLIST_ONLY).def
  puts "eco: wrote $::env(ECO_NETLIST_ONLY).v and .def before routing"
  exit
}

# Route the changed nets again
set changed [dict create]
foreach net_name [concat [dict keys $gained] [dict keys $lost]] {
  dict set changed $net_name [$block findNet $net_name]
}

# Hold every other net as special wiring
# The detailed router moves routed neighbours to make way for new wires, which a metal-only change must not do.
# Each other net's wire is detached and its shapes stand in as special wiring, which the router leaves alone, and
# the wire goes back once the route is done.
set held {}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE [expr {$dx >= $dy ? 1 : 2}]
    }
    incr boxes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "eco: [llength $held] nets held as special wiring, $boxes shapes"

global_route -start_incremental
dict for {net_name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires taken off [dict size $changed] nets"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_end_iteration -output_drc $report_dir/7_eco_drc.rpt -verbose 1
set violations 0
if {[file exists $report_dir/7_eco_drc.rpt]} {
  set channel [open $report_dir/7_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations routing violations"

# Give the held nets their own wires back
foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
puts "eco: wires given back to [llength $held] nets"
set antennas [check_antennas -report_file $report_dir/7_eco_antennas.txt]
puts "eco: $antennas antenna violations"

# Check the whole layout's wiring once more, every net as it is
detailed_route -check_only -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/7_eco_drc_check.rpt -verbose 0
set violations 0
if {[file exists $report_dir/7_eco_drc_check.rpt]} {
  set channel [open $report_dir/7_eco_drc_check.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations routing violations on the whole layout"
if {$violations > 0} {
  flow_fail "the changed layout has $violations routing violations"
}

# Show that no cell changed
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
  }
}
set cells_after [llength [$block getInsts]]
puts "eco: $changed_cells cells added, resized or moved; [expr {[dict size $cells_before] - $cells_after + $changed_cells}] removed"
if {$changed_cells > 0 || $cells_after != [dict size $cells_before]} {
  flow_fail "the change was meant to be metal-only"
}

# Write the changed layout before extraction, which drops the router's patches
save_stage 7_eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/7_eco.v
puts "eco: wrote $build_dir/7_eco.v"
estimate_parasitics -placement
set ::clock_tree_built 1
read_layout_constraints
write_sdc -mode func $build_dir/7_eco.sdc
write_sdc -mode shift $build_dir/7_eco_shift.sdc
write_sdc -mode capture $build_dir/7_eco_capture.sdc

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
report_stage_timing 7_eco
report_corners 7_eco
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $report_dir/7_eco_electrical.txt
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts "eco: [regexp -all {\(VIOLATED\)} $text] pins over slew, capacitance or fanout limits"

# Report the capture paths into the moved gates by pin kind
# Only the SE checks are new: the kit's ICG times ENA whatever SE holds, so F10 timed those already.
set gate_pins {}
foreach move $moves {
  set name [[lindex $move 0] getName]
  lappend gate_pins $name/SE $name/ENA
}
set channel [open $report_dir/7_eco_capture_gates.txt w]
puts $channel [format "%-11s %-4s %-6s %8s %8s %8s" scene pin check paths worst violated]
foreach scene {SS_capture FF_capture} {
  foreach {side name} {max setup min hold} {
    set worst [dict create]
    set count [dict create]
    set violated [dict create]
    foreach end [find_timing_paths -to [get_pins $gate_pins] -path_delay $side -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set kind [lindex [split $pin /] end]
      set slack [get_property $end slack]
      dict incr count $kind
      if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
      if {$slack < 0} { dict incr violated $kind }
    }
    foreach kind {SE ENA} {
      if {![dict exists $count $kind]} {
        flow_fail "$scene times $name on no moved gate's $kind pin"
      }
      if {$kind eq "SE" && [dict get $count $kind] < [llength $moves]} {
        flow_fail "$scene times $name on [dict get $count $kind] of [llength $moves] moved gates' SE pins"
      }
      set misses [expr {[dict exists $violated $kind] ? [dict get $violated $kind] : 0}]
      puts $channel [format "%-11s %-4s %-6s %8d %8.1f %8d" $scene $kind $name [dict get $count $kind] [dict get $worst $kind] $misses]
      puts [format "eco: %s %s to %s: %d paths, worst %.1f ps, %d violated" $scene $name $kind [dict get $count $kind] \
        [dict get $worst $kind] $misses]
    }
  }
}
close $channel
