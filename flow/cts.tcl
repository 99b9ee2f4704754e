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

# Take every clock gate's SLVT twin, so that the two gates on the way to a register cost less of the budget.
# The leaf gates that synthesis made take the leaf_clock_gate size as well: the builder leaves a gate of a dozen
# registers to drive them itself, and the ICGx2 took 32 to 37 ps there, the latest link registers of the tree.
# The stronger gate has the same clock pin load and 10% more area.
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_[RL]$} $name -> size]} {
    if {![string match u_clkgen.* [$inst getName]]} {
      set size $leaf_clock_gate
    }
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr gates
  }
}
puts "flow: $gates clock gates on SLVT, the leaf gates as $leaf_clock_gate"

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

set macro_leads {}
# Give each SRAM clock pin a strong buffer of its own beside the pin before the tree is built, so that the builder
# balances the macro behind its buffer with the registers of the same root-gated branch and sizes the net that
# feeds it for its load. The pin stays on its root gate's net, ahead of every leaf clock gate.
foreach inst [find_macros *] {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] - pin_x pin_y
  set name [string map {. _} [$inst getName]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name]
  set lead_wanted 0
  foreach pattern $macro_clock_lead_macros {
    if {[string match $pattern [$inst getName]]} { set lead_wanted 1 }
  }
  if {$macro_clock_lead_cell eq "" || !$lead_wanted} {
    set_dont_touch $buffer
    puts "flow: [$inst getName] clock on its own $macro_clock_buffer"
    continue
  }
  set lead [insert_buffer -buffer_cell $macro_clock_lead_cell -load_pins [list [$buffer getName]/A] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clklead_macro_$name -net_name clknet_lead_$name]
  set_dont_touch $buffer
  set_dont_touch $lead
  lappend macro_leads [$lead getName]
  puts "flow: [$inst getName] clock on its own $macro_clock_buffer, behind $macro_clock_lead_cell while the tree is built"
}
detailed_placement

# Build the trees with a bound on skew, so that the builder does not spend skew on timing
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none -no_gate_clones

# Take out the lead cells, so that each SRAM's clock comes their delay before the registers balanced with it
foreach name $macro_leads {
  unset_dont_touch $name
}
# The tree's nets are clock nets, on which remove_buffers leaves buffers alone, so each lead is unhooked by hand.
foreach name $macro_leads {
  set lead [$block findInst $name]
  set feed [[$lead findITerm A] getNet]
  set lead_net [[$lead findITerm Y] getNet]
  set loads {}
  foreach iterm [$lead_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { flow_fail "$name drives [llength $loads] loads" }
  set load [lindex $loads 0]
  set load_name [[$load getInst] getName]
  unset_dont_touch $load_name
  $load disconnect
  $load connect $feed
  set_dont_touch $load_name
  odb::dbInst_destroy $lead
  odb::dbNet_destroy $lead_net
}
foreach inst [find_macros *] {
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set feed [[[$driver findITerm A] getNet] getFirstOutput]
  if {[string match clklead_* [[$feed getInst] getName]]} { flow_fail "[$inst getName] still has its lead cell" }
}
puts "flow: [llength $macro_leads] SRAM clock lead cells taken out behind the tree"

# Rebuild the clk_link pin's wire to the link multiplexer once the tree stands. Every sink of clk_link and of the
# divided clocks is behind it, so its delay adds to every insertion delay and to no skew, and the builder, which
# balances sinks rather than shortens what they share, buffered the same 190 um with one cell on one run and two
# on another, 22 ps apart. The wire gets one strong buffer at the pin, and one more for each further
# clock_pin_reach of length, evenly spaced: on 190 um a second buffer costs 25 ps and saves 11 ps of wire.
set link_mux [$block findInst u_clkgen.u_link_mux.u_cell]
set mux_input [$link_mux findITerm A1]
set net [[$block findBTerm clk_link] getNet]
set builder_buffers {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { flow_fail "clk_link reaches [llength $loads] loads on [$net getName] before its multiplexer" }
  set load [lindex $loads 0]
  if {[$load getInst] eq $link_mux} break
  set inst [$load getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { flow_fail "clk_link passes [$inst getName] before its multiplexer" }
  lappend builder_buffers [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
if {[llength $builder_buffers]} { remove_buffers $builder_buffers }
lassign [[$block findBTerm clk_link] getFirstPinLocation] - pin_x pin_y
lassign [$mux_input getAvgXY] - mux_x mux_y
set length [ord::dbu_to_microns [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]]
set cells [expr {int(ceil($length / $clock_pin_reach))}]
if {$cells < 1} { set cells 1 }
for {set i 0} {$i < $cells} {incr i} {
  set x [expr {round($pin_x + ($mux_x - $pin_x) * $i / double($cells))}]
  set y [expr {round($pin_y + ($mux_y - $pin_y) * $i / double($cells))}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [$link_mux getName]/A1] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_link_pin -net_name clknet_link_pin]
  set_dont_touch $buffer
}
detailed_placement
puts [format "flow: clk_link pin wire of %.0f um to its multiplexer on %d %s in place of the builder's %d buffers" \
  $length $cells $clock_root_buffer [llength $builder_buffers]]

# Rebuild scan_clk's wire from its pin to the multiplexers. In capture scan_clk carries data between the trees,
# which share only the part of its path ahead of the point where the legs to the multiplexers part, and the 5%
# derate weighs on all the rest, early on the launching side and late on the capturing one. Placement's repair
# buffered the wire with one weak cell that fed three multiplexers up to 130 um away (92 ps at FF to the link
# multiplexer on trial C2). The wire now runs on strong buffers, one for each clock_pin_reach of length, to one
# strong buffer at the centre of the link and divided multiplexers' scan inputs, which drives those three; the
# pclk multiplexer, 68 um from the pin, stays on the pin's buffer.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_port_buffer ""
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} { set scan_port_buffer [$iterm getInst] }
}
if {$scan_port_buffer eq "" || [llength [$scan_net getITerms]] != 1} { flow_fail "scan_clk does not reach one port buffer" }
set scan_muxes {}
foreach name {u_link_mux u_div2_mux u_div4_mux u_pclk_mux} { lappend scan_muxes [$block findInst u_clkgen.$name.u_cell] }
# Take out the buffers between the port buffer and the multiplexers' scan inputs
set scan_buffers {}
set queue [list [[$scan_port_buffer findITerm Y] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $scan_muxes} {
      if {[[$iterm getMTerm] getName] ne "B1"} { flow_fail "scan_clk reaches [$inst getName] on [[$iterm getMTerm] getName]" }
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} { flow_fail "scan_clk passes [$inst getName] before the multiplexers" }
    lappend scan_buffers [$inst getName]
    lappend queue [[$inst findITerm Y] getNet]
  }
}
if {[llength $scan_buffers]} {
  foreach name $scan_buffers { unset_dont_touch [get_cells $name] }
  remove_buffers $scan_buffers
}
set scan_mux_net [[$scan_port_buffer findITerm Y] getNet]
foreach mux $scan_muxes {
  if {[[$mux findITerm B1] getNet] ne $scan_mux_net} { flow_fail "[$mux getName] B1 is not on the scan port buffer's net" }
}
# The centre of the link and divided multiplexers' scan inputs, and the wire to it from the port buffer
set sum_x 0
set sum_y 0
set loads {}
foreach mux [lrange $scan_muxes 0 2] {
  lassign [[$mux findITerm B1] getAvgXY] - x y
  incr sum_x $x
  incr sum_y $y
  lappend loads [$mux getName]/B1
}
set centre_x [expr {round($sum_x / 3.0)}]
set centre_y [expr {round($sum_y / 3.0)}]
lassign [$scan_port_buffer getLocation] start_x start_y
set length [ord::dbu_to_microns [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]]
set cells [expr {max(1, int(ceil($length / $clock_pin_reach)))}]
# The last cell first, at the centre, then each earlier one ahead of it towards the pin
for {set i $cells} {$i >= 1} {incr i -1} {
  set x [expr {round($start_x + ($centre_x - $start_x) * $i / double($cells))}]
  set y [expr {round($start_y + ($centre_y - $start_y) * $i / double($cells))}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_scan_pin -net_name clknet_scan_pin]
  set_dont_touch $buffer
  set loads [list [$buffer getName]/A]
}
detailed_placement
puts [format "flow: scan_clk wire of %.0f um to its multiplexers on %d %s in place of %d buffers" \
  $length $cells $clock_root_buffer [llength $scan_buffers]]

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

# Put each scan chain in the order of the clock tree (flow/scan_restitch.tcl)
source flow/scan_restitch.tcl
::restitch::run
estimate_parasitics -placement

# Trees, their register clock pins and their mean scan arrivals (flow/scan_legs.tcl)
source flow/scan_legs.tcl

# Delay the scan legs of the trees that scan_clk reaches early. In shift every register runs on scan_clk, which
# enters each tree through its own multiplexer: the APB side's tree of 79 registers, fed from the scan_clk pin,
# would deliver the edge about 200 ps before the link tree, and the divided trees, which skip the divider and its
# buffer in shift, 50 to 120 ps before it. Same-clock shift paths between the trees, and the ports, which are
# timed against the mean arrival of all registers, would then take thousands of hold buffers. A chain of delay
# cells on each early multiplexer's scan input, which only scan mode selects, brings that tree's mean arrival to
# the link tree's (flow/scan_legs.tcl). The chain stops at the length that leaves the larger of the two corners'
# mismatches least.
# The link tree's own scan leg needs none: scan_clk reaches its multiplexer on the long wire from the pin.

set tree_pins [tree_clock_pins]
set targets [scan_leg_targets $tree_pins]
foreach name {u_pclk_mux u_div2_mux u_div4_mux} {
  set mux u_clkgen.$name.u_cell
  set pins [sample_of [dict get $tree_pins $mux] 500]
  set target [dict get $targets $name]
  lassign [mismatch $pins $target] worst ss ff
  set early_ss $ss
  set early_ff $ff
  set cells 0
  while {$ss > 0 && $ff > 0 && $cells < $scan_delay_max_cells} {
    set buffer [insert_buffer -buffer_cell $scan_delay_cell -load_pins [list $mux/B1] \
      -buffer_name scan_delay_$name -net_name scan_delay_$name]
    estimate_parasitics -placement
    lassign [mismatch $pins $target] now ss ff
    incr cells
    # Take the last cell back if it left the worse corner further off than before
    if {$now > $worst} {
      remove_buffers [list [$buffer getName]]
      estimate_parasitics -placement
      lassign [mismatch $pins $target] now ss ff
      incr cells -1
      break
    }
    set_dont_touch $buffer
    set worst $now
  }
  puts [format "flow: %s scan leg %.1f/%.1f ps early at SS/FF, %d %s added, now %.1f/%.1f" \
    $name $early_ss $early_ff $cells $scan_delay_cell $ss $ff]
}
detailed_placement
estimate_parasitics -placement
set shift_means {}
foreach root [lsort [dict keys $tree_pins]] {
  set pins [sample_of [dict get $tree_pins $root] 500]
  lappend shift_means [format "%s %.1f/%.1f" [lindex [split $root .] 1] [shift_arrival $pins SS_shift] [shift_arrival $pins FF_shift]]
}
puts "flow: shift arrival at SS/FF (ps): [join $shift_means {, }]"
read_layout_constraints
check_timed 4_cts [expr {![file exists flow/scan_stitch.tcl]}]
report_corners 4_1_tree
save_stage 4_1_tree

# Repair setup, then hold at both corners, and legalize what the repairs added
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Give the setup slack beyond the margin back as smaller and slower cells, ahead of hold repair: the buffers and
# inverters that repair put on placement's wires took 6.6 of 40.7 mW at full load on run H3, more than
# synthesis's logic
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_cts_check.txt
connect_supplies

estimate_parasitics -placement
report_stage_timing 4_cts
report_corners 4_cts

save_stage 4_cts
