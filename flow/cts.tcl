# Clock tree

source flow/common.tcl
read_db $build_dir/3_2_detail_place.odb
set block [ord::get_db_block]
source flow/corners.tcl
read_layout_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Price the clock wires on the trunk layer, which has a third of the platform's clock resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Sinks of a clock net, through the leaf clock gates behind it
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Centre of a list of instances, in database units
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# Register that drives a gate's enable, through buffers that repair may have put on the way
proc enable_register {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc move_to {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put a buffer between every port and the logic behind it, where synthesis and repair left none, so that a port
# drives or is driven by one cell whatever repair does later. The clock pins are left to the tree builder, which
# drives the wire from each with a clock buffer of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      continue
    }
  }
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_$name -net_name port_$name]
  set_dont_touch $buffer
  incr buffered
}
puts "flow: $buffered port buffers added"

# Put the link clock multiplexer at the centre of the link clock's registers, where the tree's root will stand.
# The builder buffers the wire from the pin, which the multiplexer would drive slowly.
set link_root [[[$block findInst u_clkgen.u_link_mux.u_cell] findITerm Y] getNet]
move_to [$block findInst u_clkgen.u_link_mux.u_cell] [centre_of [clock_sinks $link_root]]

# Take every clock gate's SLVT twin, so that the two gates on the way to a register cost less of the budget
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_[RL]$} $name -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr gates
  }
}
puts "flow: $gates clock gates on SLVT"

# Put each root gate at the centre of the registers of its branch, and its enable register beside it.
# The enable then runs one short wire, and the register stays an ordinary leaf of the ungated trunk.
foreach gate [$block getInsts] {
  if {![string match u_clkgen.u_gate_*.u_cell [$gate getName]]} continue
  set location [centre_of [clock_sinks [[$gate findITerm GCLK] getNet]]]
  move_to $gate $location
  move_to [enable_register $gate] $location
  puts [format "flow: %s and %s at %.1f %.1f" [$gate getName] [[enable_register $gate] getName] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

# Put the divider, its gates, buffers and multiplexers at the centre of the divided clocks' registers
set divided {}
foreach name {u_clkgen.u_div2_mux.u_cell u_clkgen.u_div4_mux.u_cell} {
  lappend divided {*}[clock_sinks [[[$block findInst $name] findITerm Y] getNet]]
}
set divider_location [centre_of $divided]
foreach name {u_div2_gate u_div4_gate u_div2_buf u_div4_buf u_div2_mux u_div4_mux} {
  move_to [$block findInst u_clkgen.$name.u_cell] $divider_location
}
foreach name {u_div2_gate u_div4_gate} {
  move_to [enable_register [$block findInst u_clkgen.$name.u_cell]] $divider_location
}
puts [format "flow: divider at %.1f %.1f" [ord::dbu_to_microns [lindex $divider_location 0]] [ord::dbu_to_microns [lindex $divider_location 1]]]
detailed_placement

# Take the SRAM clock pins off their gated branches, so that the builder does not give them a macro tree of
# their own. Each is hung on a leaf of its branch once the tree stands.
set macro_clocks {}
foreach inst [find_macros *] {
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  lappend macro_clocks [list $inst [$driver getInst] [[$driver getMTerm] getName]]
  $pin disconnect
  puts "flow: [$inst getName] clock taken off [[$driver getInst] getName]"
}

# Build the trees with a bound on skew, so that the builder does not spend skew on timing
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none -no_gate_clones

# Leaf nets below a driver of the tree: nets that reach register clock pins through tree buffers alone.
# A net behind a leaf clock gate would stop the macro's clock whenever that gate's registers hold.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of its own branch, with the registers that its data meets
foreach entry $macro_clocks {
  lassign $entry inst gate output
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net [leaf_nets [[$gate findITerm $output] getNet]] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf of [$gate getName] for [$inst getName]"
  }

  # Drive the macro from the net that feeds that leaf, through a strong buffer of its own beside the macro.
  # The macro's clock pin is ten times a register's, and on a leaf it would slow the registers there.
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  $pin connect $parent
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  set best $parent
  puts [format "flow: %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Route the trunks, the clock nets that reach no register, on the upper layers at double spacing
# The router keeps wide wires on M5 and M6 only as tapers, since their cuts would have to be as wide, so the
# rule doubles the spacing alone.
create_ndr -name clock_trunk -spacing [list $clock_trunk_rule_layers *2]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "flow: $trunks clock trunk nets on $clock_trunk_layers at double spacing"
estimate_parasitics -placement

# Read the constraints again behind the tree, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_layout_constraints
check_timed 4_cts [expr {![file exists flow/scan_stitch.tcl]}]
report_corners 4_1_tree
save_stage 4_1_tree

# Repair setup, then hold at both corners, and legalize what the repairs added
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_cts_check.txt
connect_supplies

estimate_parasitics -placement
report_stage_timing 4_cts
report_corners 4_cts

save_stage 4_cts
