# Macro placement

# Place one macro by its lower left corner in core coordinates. The placer moves a macro onto the tracks of
# its pins, so a macro meant to be flush with the core edge is stepped back one track at a time until it fits.
proc place_in_core {inst x y orientation} {
  global core_left core_bottom
  set core [[ord::get_db_block] getCoreArea]
  set step 0.048
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Find the macros by instance name
set banks [find_macros u_d2hbuf.u_bank*.u_macro]
set tracker [find_macros u_tracker.u_store.u_macro]
foreach agent {0 1 2 3} {
  set beats($agent) [find_macros u_h2dq${agent}.u_beat*.u_macro]
}
set found [expr {[llength $banks] + [llength $tracker] + [llength [concat $beats(0) $beats(1) $beats(2) $beats(3)]]}]
if {[llength $banks] != 4 || [llength $tracker] != 1 || $found != 13} {
  flow_fail "expected 13 macros by name, found $found"
}

# Line buffer: two back-to-back pairs in the west centre. Bank 0 faces the egress logic in the west strip,
# banks 1 and 2 face a shared channel, and bank 3 faces the write bus from the agents in the centre.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_y [expr {$row_height * round(($core_height - $bank_height) / 2 / $row_height)}]
set x $west_strip
foreach inst $banks orientation {R0 MY R0 MY} {
  place_in_core $inst $x $bank_y $orientation
  set x [expr {$x + $bank_width}]
  if {$orientation eq "MY" && $inst ne [lindex $banks end]} {
    set x [expr {$x + $buffer_channel}]
  }
}
set buffer_east $x

# Tracker: one halo below the north edge above the buffer channel, pins facing the centre. Macros on the agent
# edges stand a halo in, so that the halo between them and the edge is a strip with every layer for the wires.
lassign [macro_size $tracker] tracker_width tracker_height
set tracker_x [expr {$west_strip + 2 * $bank_width + $buffer_channel / 2 - $tracker_width / 2}]
set tracker_x [expr {$site_width * round($tracker_x / $site_width)}]
place_in_core $tracker $tracker_x [expr {$core_height - $tracker_height - $macro_halo}] MY

# Agent bands: each agent's two beat macros face a shared channel, a halo from the north edge for agents 0 and 1
# and from the south edge for agents 2 and 3, with agent 1 and agent 3 against the east edge.
lassign [macro_size [lindex $beats(0) 0]] beat_width beat_height
set pair_width [expr {2 * $beat_width + $agent_channel}]
set band_west [expr {$core_width - 2 * $pair_width}]
set band_gap [expr {$band_west - $buffer_east}]
puts [format "flow: buffer row ends at %.2f um, agent bands start at %.2f um, gap %.2f um" $buffer_east $band_west $band_gap]
if {$band_gap < 0} {
  flow_fail [format "the core is %.2f um too narrow for the buffer row beside the agent bands" [expr {-$band_gap}]]
}
foreach agent {0 1 2 3} {
  set pair_x [expr {$band_west + ($agent % 2) * $pair_width}]
  if {$agent < 2} {
    set y [expr {$core_height - $beat_height - $macro_halo}]
    set orientations {R180 MX}
  } else {
    set y $macro_halo
    set orientations {MY R0}
  }
  lassign $beats($agent) left right
  lassign $orientations left_orientation right_orientation
  place_in_core $left $pair_x $y $left_orientation
  place_in_core $right [expr {$pair_x + $beat_width + $agent_channel}] $y $right_orientation
}

# Keep cells out of each macro's halo, so that global placement already leaves the pin edges free
foreach inst [find_macros *] {
  set box [$inst getBBox]
  set halo_dbu [ord::microns_to_dbu $macro_halo]
  set core [$block getCoreArea]
  set left [ord::dbu_to_microns [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]]
  set bottom [ord::dbu_to_microns [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]]
  set right [ord::dbu_to_microns [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]]
  set top [ord::dbu_to_microns [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
  create_blockage -region [list $left $bottom $right $top]
}

# Stretches of the north (yMax) or south (yMin) edge above the macros that stand within two halos of it,
# merged where they abut, as {from to depth} in microns
proc macro_walls {side} {
  global macro_halo
  set core [[ord::get_db_block] getCoreArea]
  set walls {}
  foreach inst [find_macros *] {
    set box [$inst getBBox]
    if {abs([$box $side] - [$core $side]) <= [ord::microns_to_dbu [expr {2 * $macro_halo}]]} {
      lappend walls [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box dy]]]
    }
  }
  set merged {}
  foreach wall [lsort -real -index 0 $walls] {
    lassign $wall from to depth
    if {[llength $merged] && $from - [lindex $merged end 1] < $macro_halo} {
      lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
      lset merged end 2 [expr {min($depth, [lindex $merged end 2])}]
    } else {
      lappend merged $wall
    }
  }
  return $merged
}

# Whether the gap between two walls is a channel mouth: narrower than the walls are deep
proc is_mouth {west east} {
  expr {[lindex $east 0] - [lindex $west 1] < min([lindex $west 2], [lindex $east 2])}
}

# Channel mouths on the north and south edges, as {side from to}
proc channel_mouths {} {
  set mouths {}
  foreach side {yMax yMin} {
    set walls [macro_walls $side]
    foreach west [lrange $walls 0 end-1] east [lrange $walls 1 end] {
      if {[is_mouth $west $east]} {
        lappend mouths [list $side [lindex $west 1] [lindex $east 0]]
      }
    }
  }
  return $mouths
}

# Ends of the walls on one edge that face cells, neither at the core's side nor at a channel mouth, as
# {x direction depth} with direction -1 for a west end
proc open_wall_ends {side} {
  global macro_halo core_left core_right
  set walls [macro_walls $side]
  set ends {}
  for {set i 0} {$i < [llength $walls]} {incr i} {
    set wall [lindex $walls $i]
    lassign $wall from to
    set mouth_west [expr {$i > 0 && [is_mouth [lindex $walls [expr {$i - 1}]] $wall]}]
    set mouth_east [expr {$i < [llength $walls] - 1 && [is_mouth $wall [lindex $walls [expr {$i + 1}]]]}]
    if {!$mouth_west && $from - $macro_halo > $core_left + 0.001} {
      lappend ends [list $from -1 [lindex $wall 2]]
    }
    if {!$mouth_east && $to + $macro_halo < $core_right - 0.001} {
      lappend ends [list $to 1 [lindex $wall 2]]
    }
  }
  return $ends
}

# Keep global placement out of the mouth of each channel and out of a strip beside each open wall end, where
# the wires along the edge strip and over the macros turn into the cells. The channel's own logic fills the rest
# of it.
set soft_regions {}
foreach mouth [channel_mouths] {
  lassign $mouth side from to
  lappend soft_regions [list $side [expr {$from + $macro_halo}] [expr {$to - $macro_halo}] $soft_blockage_depth]
}
foreach side {yMax yMin} {
  foreach end [open_wall_ends $side] {
    lassign $end x direction depth
    set beside [expr {$x + $direction * $macro_halo}]
    set outer [expr {$beside + $direction * $soft_blockage_depth}]
    lappend soft_regions [list $side [expr {min($beside, $outer)}] [expr {max($beside, $outer)}] [expr {$depth + 2 * $macro_halo}]]
  }
}
foreach soft $soft_regions {
  lassign $soft side left right depth
  if {$side eq "yMax"} {
    set region [list $left [expr {$core_top - $depth}] $right $core_top]
  } else {
    set region [list $left $core_bottom $right [expr {$core_bottom + $depth}]]
  }
  create_blockage -region $region -soft
  puts [format "flow: soft blockage %.2f %.2f %.2f %.2f" {*}$region]
}

# Keep cells out of a gap between the buffer row and the bands that is too narrow for tapped rows
if {$band_gap > 0 && $band_gap < 14.0 + 2 * $macro_halo} {
  set gap_left [expr {$core_left + $buffer_east}]
  set gap_right [expr {$core_left + $band_west}]
  create_blockage -region [list $gap_left $core_bottom $gap_right [expr {$core_bottom + $beat_height + $macro_halo}]]
  create_blockage -region [list $gap_left [expr {$core_top - $beat_height - $macro_halo}] $gap_right $core_top]
}

# Check that every macro is legal: inside the core, on the grid, upright and apart from the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed [find_macros *]
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    flow_fail "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    flow_fail "$name is off the manufacturing grid"
  }
  foreach other $placed {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      flow_fail "$name overlaps [$other getName]"
    }
  }
  puts [format "flow: macro %-28s %-4s at %8.3f %8.3f" $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
