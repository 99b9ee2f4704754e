# Snoop path change on E1: netlist edits and placement

source flow/common.tcl
read_db $build_dir/7_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(E2_CHANGES)
puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets to add, [llength $eco_pins] pins of them to connect"
puts "eco: [llength $eco_moves] pins of E1 to move, [llength $eco_removed] cells to remove, of them [llength $eco_registers_removed] registers"

# The change list gives netlist names, and the database keeps the brackets of flattened names escaped, while a
# port's bus bit keeps them plain: try the escaped form first.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL" || $inst eq ""} {
    flow_fail "no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL" || $net eq ""} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    flow_fail "no net $name"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    flow_fail "no pin $inst_name/$pin"
  }
  return $iterm
}

# Cells whose outputs drive nothing, fill, taps and macros aside
proc unloaded_cells {} {
  global fill_cells tap_cell
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $fill_cells $tap_cell]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        incr loaded
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Note every cell of E1 and the cells that already drive nothing
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set unloaded_before [unloaded_cells]
puts "eco: E1 has [dict size $cells_before] cells, [llength $unloaded_before] of them driving nothing"

# Add the new nets and cells
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    flow_fail "net $name is in E1 already"
  }
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    flow_fail "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    flow_fail "cell $name is in E1 already"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
set changed_nets [dict create]
foreach entry $eco_pins {
  lassign $entry inst pin net
  set net [find_net $net]
  [find_pin $inst $pin] connect $net
  dict set changed_nets [$net getName] 1
}

# Move the pins of E1
foreach entry $eco_moves {
  lassign $entry inst pin net
  set iterm [find_pin $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set changed_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  if {$net ne ""} {
    set net [find_net $net]
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }
}

# Take the new cells' connections to a port's own net onto the other side of the port's buffer, since sign-off
# wants a buffer between a port and any logic: an input port's loads go to its input buffer's output, and an
# output port's readers to its output buffer's input
set behind 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set new_pins {}
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match eco15_* [$inst getName]]} {
      lappend new_pins $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $iterm
    }
  }
  if {[llength $new_pins] == 0} continue
  set other ""
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $buffers {
      if {[$iterm isInputSignal]} {
        set other [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  } else {
    foreach iterm $buffers {
      if {[$iterm isOutputSignal]} {
        set other [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  # Give a port that E1 buffers through an inverter or drives from logic a buffer of its own for the new loads
  if {$other eq "" || $other eq "NULL"} {
    set index [llength $new_cells]
    set other [odb::dbNet_create $block eco15_port_net_$index]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco15_port_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $other
    lappend new_cells $buffer
    dict set changed_nets [$net getName] 1
    puts "eco: port [$bterm getName] gets a buffer of its own for the change's [llength $new_pins] loads"
  }
  if {$other eq "" || $other eq "NULL"} {
    flow_fail "port [$bterm getName] has no buffer of E1 to take the change's [llength $new_pins] loads behind"
  }
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $other
    incr behind
  }
  dict set changed_nets [$other getName] 1
}
puts "eco: $behind pins of new cells taken behind the port buffers"

# Remove the cells that the change leaves without a load
foreach name $eco_removed {
  set inst [find_inst $name]
  if {![dict exists $cells_before [$inst getName]]} {
    flow_fail "removed cell $name is not a cell of E1"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: removed [llength $eco_removed] cells and $emptied nets left without a pin"

# Check that every loaded signal net has one driver and that the change leaves nothing driving nothing
set floating 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0 && $drivers != 1} {
    incr floating
    if {$floating <= 10} {
      puts "eco: net [$net getName] has $drivers drivers for $loads loads"
    }
  }
}
if {$floating > 0} {
  flow_fail "$floating loaded nets without exactly one driver after the edits"
}
set unloaded_after {}
foreach name [unloaded_cells] {
  if {$name ni $unloaded_before} {
    lappend unloaded_after $name
  }
}
if {[llength $unloaded_after] > 0} {
  flow_fail "[llength $unloaded_after] cells drive nothing after the edits, such as [lrange $unloaded_after 0 4]"
}
puts "eco: every loaded net has one driver, and no cell was left driving nothing"

# List the nets whose pins changed, for the router
set channel [open $build_dir/8_1_changed_nets.txt w]
set kept 0
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
    incr kept
  }
}
close $channel
puts "eco: $kept nets changed their pins"
save_stage 8_1_edit

# Take the fill out and keep a list of it, so that it goes back wherever the new cells leave it room
set fill_list {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set channel [open $build_dir/8_2_fill.tcl w]
puts $channel "# Fill of E1, written by eco/snoop_path.tcl"
puts $channel "set e1_fill {"
foreach entry $fill_list {
  puts $channel "  {$entry}"
}
puts $channel "}"
close $channel
puts "eco: took out [llength $fill_list] fill cells"

# Hold every cell of E1 where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Start each new cell at the middle of the cells that it connects to, working outwards from E1's cells
set pending $new_cells
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
  set waiting {}
  set spots {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend spots [list $inst $x $y]
  }
  foreach spot $spots {
    lassign $spot inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending] > 0} {
  flow_fail "[llength $pending] new cells connect to nothing placed"
}

# Pull each new cell to the middle of its neighbours again, new ones included, until the places settle
# Nets of more than 16 pins are left out, since they pull every cell towards the middle of the block.
set largest_net 16
for {set pass 0} {$pass < 30} {incr pass} {
  set travel 0
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pins [$net getITerms]
      if {[llength $pins] > $largest_net} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    lassign [$inst getLocation] old_x old_y
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    incr travel [expr {abs($x - $old_x) + abs($y - $old_y)}]
  }
  if {$travel < 1000 * [llength $new_cells]} break
}
puts "eco: new cells settled after [expr {$pass + 1}] passes"

# From there the placer finds the new cells' least wire length by its bound-to-bound net model, with E1's cells
# fixed and the same nets of 16 pins or fewer; on the edits of run X9 this took the new cells' wire length (half
# perimeters) from 62.2 to 38.5 mm and the worst estimated setup at SS from -744 to -541 ps. Then the new cells
# are legalized alone and annealed for wire length and timing, which took 38.5 mm to 38.0 mm.
source flow/corners.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_layout_constraints
set_mode func
read_sdc constraints/dcoh_snoop_count.sdc
global_placement -skip_nesterov_place -initial_place_max_fanout [expr {$largest_net + 1}]
detailed_placement
estimate_parasitics -placement
improve_placement -effort 2 -skip_placing_again
check_placement -verbose -report_file_name $report_dir/8_2_place_check.txt
set moved 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  flow_fail "$moved cells of E1 moved in the placement of the new cells"
}
connect_supplies
puts "eco: placed [llength $new_cells] new cells with no cell of E1 moved"
save_stage 8_2_place
