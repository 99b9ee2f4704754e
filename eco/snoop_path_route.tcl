# Snoop path change on E1: scan chains, repair and routing

source flow/common.tcl
source eco/snoop_path_settings.tcl
read_db $build_dir/8_2_place.odb
set block [ord::get_db_block]
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source $build_dir/8_2_fill.tcl
source $::env(E2_SCAN_MOVES)

# Cells at the start of this stage, so that the repair's cells can be told apart
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set channel [open $build_dir/8_1_changed_nets.txt]
set changed_names [split [string trim [read $channel]] "\n"]
close $channel
set changed [dict create]
foreach name $changed_names {
  dict set changed $name 1
}

# Functional constraints with the multicycle paths of the change, and the test modes
proc read_change_constraints {} {
  read_layout_constraints
  set_mode func
  with_output_to_variable messages { read_sdc constraints/dcoh_snoop_count.sdc }
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]} {
    flow_fail "names in constraints/dcoh_snoop_count.sdc match nothing"
  }
  puts "eco: multicycle paths of the change read"
}

# Close the chains' gaps and move flops between chains (scripts/scan_rebalance.py)
foreach entry $scan_moves {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    flow_fail "scan move $entry names a missing cell or net"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set changed [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect $net
  dict set changed $net_name 1
}
puts "eco: [llength $scan_moves] scan inputs moved"

# Remove the buffers and inverters on changed nets that the chains no longer use
set swept 0
while {1} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![dict exists $changed [$net getName]]} continue
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
    if {[$inst isDoNotTouch]} {
      puts "eco: [$inst getName] ($master) was held against repair in E1 and drives nothing now"
      $inst setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    incr found
  }
  if {$found == 0} break
  incr swept $found
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: $swept scan link buffers taken out"
save_stage 8_3_scan

# Hold every net that the change leaves alone as special wiring, so that the router only adds wires
# The detailed router moves routed neighbours to make way for new wires, which would reroute nets outside the
# change. Each other net's wire is detached and its shapes stand in as special wiring until the route is done.
# Wires that pass over a new or resized cell stay free, since held metal there can leave a pin of the cell no
# access point, or short a resized cell's new pins, and the router moves them only where a new wire needs the room.
proc new_cell_grid {} {
  set block [ord::get_db_block]
  set grid [dict create]
  set step 5000
  set margin 500
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco15_* $name] && [dict exists $::start_names $name]
        && [lindex [dict get $::start_names $name] 2] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
      for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
        dict lappend grid $gx,$gy [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $grid
}

proc over_new_cell {grid x0 y0 x1 y1} {
  set step 5000
  for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
    for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
      if {![dict exists $grid $gx,$gy]} continue
      foreach box [dict get $grid $gx,$gy] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc hold_wires {changed} {
  set block [ord::get_db_block]
  set grid [new_cell_grid]
  set held {}
  set free 0
  set shape [odb::dbShape]
  set shape_iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[over_new_cell $grid [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
    if {$near} {
      incr free
      continue
    }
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
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "eco: $free nets over new cells left free for the router"
  return $held
}

proc give_back_wires {held} {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Route the changed nets alone, with every other wire held
proc route_changed {changed stage} {
  global report_dir route_bottom_layer route_top_layer route_end_iteration
  set block [ord::get_db_block]
  set held [hold_wires $changed]
  puts "eco: [llength $held] nets held as special wiring"
  global_route -start_incremental
  set nets 0
  dict for {name value} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_end_iteration -output_drc $report_dir/${stage}_drc.rpt -verbose 1
  puts "eco: routed $nets nets, [count_violations $report_dir/${stage}_drc.rpt] routing violations"
  give_back_wires $held
}

route_changed $changed 8_4_route
save_stage 8_4_route

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_change_constraints
report_stage_timing 8_4_route
report_corners 8_4_route

# Nets of the clock trees, traced back from every register, gate and macro clock pin to the clock ports
proc clock_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK clk} || ([$master isBlock] && [string match -nocase *clk* $pin])} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $found [$net getName]]} {
          dict set found [$net getName] 1
          lappend pending $net
        }
      }
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV|ICG|AO22)} $master_name]} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal]} continue
        if {[string match ICG* $master_name] && [[$input getMTerm] getName] ne "CLK"} continue
        set source [$input getNet]
        if {$source ne "NULL" && [$source getSigType] ni {POWER GROUND} && ![dict exists $found [$source getName]]} {
          dict set found [$source getName] 1
          lappend pending $source
        }
      }
    }
  }
  return $found
}

# Repair the changed paths alone: every other cell and net is left as it is. Cells of E1 on a changed net may
# change threshold in their own footprint, so that none of them grows or moves. The clock trees stay as they are.
proc repair_changed {changed stage} {
  global eco_slew_margin eco_hold_margin eco_setup_margin start_names eco_size_area_per_period eco_area_per_period eco_close_reachable
  set block [ord::get_db_block]
  set clocks [clock_nets]
  set new_cells {}
  set e1_on_changed {}
  set frozen_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[string match eco15_* $name] || ![dict exists $start_names $name]} {
      lappend new_cells $name
      continue
    }
    set on_changed 0
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[dict exists $clocks [$net getName]]} {
        set on_clock 1
      }
      if {[dict exists $changed [$net getName]]} {
        set on_changed 1
      }
    }
    if {$on_clock} {
      lappend frozen_cells $name
      continue
    }
    if {$on_changed && ![regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} [$master getName]]} {
      lappend e1_on_changed $name
    } else {
      lappend frozen_cells $name
    }
  }
  set frozen_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]] && ![dict exists $clocks [$net getName]]} continue
    lappend frozen_nets [$net getName]
  }
  set_dont_touch [get_cells $frozen_cells]
  set_dont_touch [get_nets $frozen_nets]
  puts "eco: $stage repair may change [llength $new_cells] new cells, the threshold of [llength $e1_on_changed] cells of E1 and the changed nets outside the [dict size $clocks] clock nets"

  # Size the new cells and E1's cells on the changed paths first, which adds no cell: a cell of E1 that grows
  # keeps its place where the sites beside it are free (grow_in_place), and its old size elsewhere, before the
  # buffering sees it. The repair
  # prices a miss of over a tenth of the period low and stops sizing early, so this pass gives area a lower
  # price (eco_size_area_per_period). Then buffer what sizing left, with E1's cells held, at the usual price.
  set_opt_config -close_reachable $eco_close_reachable
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set_opt_config -area_per_period $eco_size_area_per_period
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "size,vt_swap"
  set_opt_config -area_per_period $eco_area_per_period
  grow_in_place $::before
  set_dont_touch [get_cells $e1_on_changed]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves

  # Repair slew and hold, then give the new cells' spare slack back as area, since E2 keeps E1's area goal
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_hold $eco_hold_margin
  repair_timing -recover_power 100 -setup_margin $eco_setup_margin -skip_cell_moves
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_hold $eco_hold_margin
  unset_dont_touch [get_cells $e1_on_changed]
  unset_dont_touch [get_cells $frozen_cells]
  unset_dont_touch [get_nets $frozen_nets]
}

# Put each cell of E1 that the repair resized, or sized and sized back, on its own origin and orientation, where the sites that its new
# size takes lie in a row and are free of every cell that stays; elsewhere give it its old size at the threshold that the repair
# chose. The resizer centres a resized cell on its old middle, which would move it.
proc grow_in_place {before} {
  global start_names
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spans [dict create]
  set blocks {}
  set grown {}
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set e1 [expr {[dict exists $start_names $name] && ![string match eco15_* $name]}]
    if {$e1 && $old ne {} && ([lindex $old 0] ne [$master getName]
                              || [list [$inst getLocation] [$inst getOrient]] ne [lrange [dict get $start_names $name] 0 1])} {
      # Its old footprint stays taken until it is decided, so that no other grown cell reaches into it
      lappend grown $inst
      lassign [lindex [dict get $start_names $name] 0] x y
      dict lappend spans $y [list $x [expr {$x + [[$db findMaster [lindex $old 0]] getWidth]}] $name]
      continue
    }
    if {!$e1 && ($old eq {} || $old ne [list [$master getName] [$inst getLocation]])} continue
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend spans $y [list $x [expr {$x + [$master getWidth]}] $name]
  }
  set kept 0
  set shrunk 0
  foreach inst $grown {
    set name [$inst getName]
    set old_master [lindex [dict get $before $name] 0]
    lassign [dict get $start_names $name] old_place orient
    lassign $old_place x y
    set master [$inst getMaster]
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set free 0
    if {[dict exists $rows $y]} {
      foreach row [dict get $rows $y] {
        lassign $row row_left row_right
        if {$row_left <= $x && $right <= $row_right} {
          set free 1
        }
      }
    }
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $right && $y < $by1 && $by0 < $top} {
        set free 0
      }
    }
    if {$free && [dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        lassign $span left end owner
        if {$owner ne $name && $left < $right && $x < $end} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      # The old size at the new threshold, which has the old width
      regexp {^(.*_ASAP7_75t_)} $old_master -> stem
      regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
      set fitting [$db findMaster ${stem}$vt]
      if {$fitting eq "NULL" || [$fitting getWidth] != [[$db findMaster $old_master] getWidth]} {
        set fitting [$db findMaster $old_master]
      }
      $inst swapMaster $fitting
      set right [expr {$x + [$fitting getWidth]}]
      incr shrunk
    } else {
      incr kept
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend spans $y [list $x $right $name]
  }
  puts "eco: [llength $grown] cells of E1 resized, $kept of them grown in place, $shrunk kept at their old size"
}

# Legalize the cells that the repair added or resized, every other cell held, and note their nets as changed.
# A cell of E1 stays where it is even when the repair changed its size or threshold (grow_in_place put it back).
proc legalize_repair {before changed_name} {
  global start_names
  upvar $changed_name changed
  # Later passes of the repair can still shift a cell of E1 by a site at its own size (run X12): put them back
  grow_in_place $before
  set block [ord::get_db_block]
  set held {}
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {!$same} {
      lappend repaired $inst
    }
    if {($same || ([dict exists $start_names $name] && ![string match eco15_* $name])) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [llength $repaired]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Repair, legalize and route again, eco_repair_rounds times at most, while setup or hold misses on the extracted wires
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set stage 8_5_repair_$round
  set before [cell_places]
  global_route -start_incremental
  repair_changed $changed $stage
  set count [legalize_repair $before changed]
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
  puts "eco: $stage changed $count cells"
  route_changed $changed $stage
  save_stage $stage
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_change_constraints
  report_stage_timing $stage
  report_corners $stage
  set setup 1e9
  set hold 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  puts [format "eco: %s worst setup %.1f ps, worst hold %.1f ps" $stage $setup $hold]
  if {$setup >= 0 && $hold >= 0} break
}

# Put E1's fill back wherever no new cell sits, and fill the rest of the gaps
set db [ord::get_db]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [expr {$x + [$master getWidth]}]]
}
set restored 0
set left_out 0
foreach entry $e1_fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span left end
      if {$left < $right && $x < $end} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr left_out
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix FILLER_E2_ $fill_cells
check_placement -verbose -report_file_name $report_dir/8_eco_check.txt
connect_supplies
puts "eco: $restored fill cells of E1 back in place, $left_out left out where new cells sit"

# Check the whole layout's wiring once more, every net as it is
set antennas [check_antennas -report_file $report_dir/8_eco_antennas.txt]
puts "eco: $antennas antenna violations"
detailed_route -check_only -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/8_eco_drc_check.rpt -verbose 0
set violations [count_violations $report_dir/8_eco_drc_check.rpt]
puts "eco: $violations routing violations on the whole layout"
if {$violations > 0} {
  flow_fail "the changed layout has $violations routing violations"
}

# No cell of E1 may have moved, whatever the repair did to its size or threshold
set moved {}
dict for {name place} $start_names {
  if {[string match eco15_* $name]} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  flow_fail "[llength $moved] cells of E1 moved, such as [lrange $moved 0 4]"
}
puts "eco: no cell of E1 moved"

# Write the changed layout before extraction, which drops the router's patches
save_stage 8_eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/8_eco.v
puts "eco: wrote $build_dir/8_eco.v and [dict size $changed] changed nets"
set channel [open $build_dir/8_eco_changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
estimate_parasitics -placement
set ::clock_tree_built 1
read_change_constraints
write_sdc -mode func $build_dir/8_eco.sdc
write_sdc -mode shift $build_dir/8_eco_shift.sdc
write_sdc -mode capture $build_dir/8_eco_capture.sdc

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_change_constraints
report_stage_timing 8_eco
report_corners 8_eco
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $report_dir/8_eco_electrical.txt
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts "eco: [regexp -all {\(VIOLATED\)} $text] pins over slew, capacitance or fanout limits"

# Count cells and area for the run table
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER_* [$inst getName]] || [$master getName] eq $tap_cell} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "eco: 8_eco cells %d, cell area %.1f um2" $cells $area]
