# Pin placement

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set half [expr {$die_width / 2}]
set core [$block getCoreArea]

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

# APB, scan, their clocks and the APB reset on the east edge, between the macros of the agent bands that stand
# against it, since those block M4 there
set east_low $core_bottom
set east_high $core_top
foreach inst [find_macros *] {
  set box [$inst getBBox]
  if {[$box xMax] < [$core xMax] - [ord::microns_to_dbu $macro_halo]} {
    continue
  }
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$high < $die_height / 2} {
    set east_low [expr {max($east_low, $high + $macro_halo)}]
  } elseif {$low > $die_height / 2} {
    set east_high [expr {min($east_high, $low - $macro_halo)}]
  }
}
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* pclk scan_clk presetn}] -region right:$east_low-$east_high

# Close the agent edges to pins above each macro corner, across each channel mouth and above a macro that the
# boundary between two agents' halves crosses. Wires from pins there have to turn round the corner, crowd a
# channel that its own logic fills, or run along the macro to the other agent's side.
set closed {}
foreach {edge side} {top yMax bottom yMin} {
  foreach wall [macro_walls $side] {
    lassign $wall from to
    lappend closed [list $edge [expr {$from - $pin_macro_keepout}] [expr {$from + $pin_macro_keepout}]]
    lappend closed [list $edge [expr {$to - $pin_macro_keepout}] [expr {$to + $pin_macro_keepout}]]
    if {$from < $half && $half < $to} {
      lappend closed [list $edge $from $to]
    }
  }
}
foreach mouth [channel_mouths] {
  lassign $mouth side from to
  lappend closed [list [expr {$side eq "yMax" ? "top" : "bottom"}] $from $to]
}

# Merge the closed stretches of each edge
set exclude_options {}
set open {}
foreach stretch [lsort -index 0 [lsort -real -index 1 $closed]] {
  lassign $stretch edge from to
  set from [expr {max(0.0, $from)}]
  set to [expr {min($die_width, $to)}]
  if {[llength $open] && [lindex $open 0] eq $edge && $from <= [lindex $open 2]} {
    lset open 2 [expr {max($to, [lindex $open 2])}]
    continue
  }
  if {[llength $open]} {
    lappend exclude_options -exclude [format "%s:%.3f-%.3f" {*}$open]
  }
  set open [list $edge $from $to]
}
if {[llength $open]} {
  lappend exclude_options -exclude [format "%s:%.3f-%.3f" {*}$open]
}
foreach {option stretch} $exclude_options {
  puts "flow: no pins on $stretch"
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout \
  {*}$exclude_options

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
