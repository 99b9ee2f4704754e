# Clock trees and their scan legs: which tree a register hangs on, and the mean scan_clk arrival of each tree

# The ECO trims a scan leg on the extracted wires when its tree's mean arrival is off the link tree's by more than
# this at both corners, in ps: about half the delay of one delay cell
set scan_leg_step 5

# Root multiplexer of the tree that a register clock pin hangs on, through the tree's buffers and clock gates
proc tree_root {iterm} {
  global tree_of_net
  set seen {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[info exists tree_of_net($name)]} { set root $tree_of_net($name); break }
    lappend seen $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { set root ""; break }
    set inst [$driver getInst]
    if {[string match u_clkgen.u_*_mux.u_cell [$inst getName]]} { set root [$inst getName]; break }
    set iterm ""
    foreach input {A CLK} {
      set term [$inst findITerm $input]
      if {$term ne "NULL" && $term ne ""} { set iterm $term; break }
    }
    if {$iterm eq ""} { set root ""; break }
  }
  foreach name $seen { set tree_of_net($name) $root }
  return $root
}

# Register clock pins of each tree's root multiplexer
proc tree_clock_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} continue
    set root [tree_root $clock]
    if {$root ne ""} { dict lappend pins $root [$inst getName]/CLK }
  }
  return $pins
}

# Mean arrival of a clock at a list of register clock pins in a scene, midway between early and late, in ps
proc tree_arrival {pins scene clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} { flow_fail "no $clock arrival at [lindex $pins 0] in $scene" }
  return [expr {$sum / $count}]
}

# Mean scan_clk arrival in scan shift at a list of register clock pins, in ps
proc shift_arrival {pins scene} {
  return [tree_arrival $pins $scene scan_clk]
}

# Target of each tree's mean scan arrival at SS and FF, in ps: the link tree's. Holding each divided tree as far
# behind the link tree as in the functional mode was tried (trial C3, runs/release_1_2.rst): it cleared the
# capture misses from the divided trees into the link tree but made more from the link tree into them, since in
# capture the trees share only the scan clock's wire from its pin, and the derate on the rest weighs on both.
proc scan_leg_targets {tree_pins} {
  set link_pins [sample_of [dict get $tree_pins u_clkgen.u_link_mux.u_cell] 500]
  set link_scan [list [shift_arrival $link_pins SS_shift] [shift_arrival $link_pins FF_shift]]
  set targets [dict create]
  foreach name {u_pclk_mux u_div2_mux u_div4_mux} { dict set targets $name $link_scan }
  return $targets
}

# Every pin of a list, or an even sample of at most limit of them
proc sample_of {pins limit} {
  set step [expr {max(1, [llength $pins] / $limit)}]
  set picked {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} { lappend picked [lindex $pins $i] }
  return $picked
}

# How far a tree's mean shift arrival lies before the target at SS and FF, and the larger of the two in size
proc mismatch {pins target} {
  set ss [expr {[lindex $target 0] - [shift_arrival $pins SS_shift]}]
  set ff [expr {[lindex $target 1] - [shift_arrival $pins FF_shift]}]
  return [list [expr {max(abs($ss), abs($ff))}] $ss $ff]
}

# Name of the net on a scan multiplexer's scan input
proc scan_leg_net {mux} {
  return [[[[ord::get_db_block] findInst $mux] findITerm B1] getNet] getName]
}

# The delay cell that drives a scan multiplexer's scan input, or "" when scan_clk reaches it directly
proc scan_leg_last_cell {mux} {
  set net [[[ord::get_db_block] findInst $mux] findITerm B1]
  set net [$net getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![string match scan_delay_* [$inst getName]]} { return "" }
  return $inst
}

# Trim one tree's scan leg on the timing that is loaded, one delay cell at a time: take cells off while the tree's
# mean arrival is late at both corners, and add cells while it is early at both, stopping at the length that
# leaves the larger of the two corners' mismatches least. Returns the cells added (negative: removed), and adds
# the nets whose pins changed to the list named by nets_name.
proc trim_scan_leg {name pins target cell nets_name} {
  upvar $nets_name nets
  set mux u_clkgen.$name.u_cell
  lassign [mismatch $pins $target] worst ss ff
  set change 0
  # Too late at both corners: remove the cell next to the multiplexer
  while {$ss < 0 && $ff < 0} {
    set last [scan_leg_last_cell $mux]
    if {$last eq ""} break
    set last_name [$last getName]
    unset_dont_touch [get_cells $last_name]
    remove_buffers [list $last_name]
    lassign [mismatch $pins $target] now ss ff
    if {$now > $worst} {
      # Put the cell back when the other corner moved further off
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $mux/B1] \
        -buffer_name scan_delay_$name -net_name scan_delay_$name]
      set_dont_touch $buffer
      lassign [mismatch $pins $target] now ss ff
      lappend nets [scan_leg_net $mux] [[[$buffer findITerm A] getNet] getName]
      break
    }
    lappend nets [scan_leg_net $mux]
    incr change -1
    set worst $now
  }
  # Too early at both corners: add a cell next to the multiplexer
  while {$change >= 0 && $ss > 0 && $ff > 0} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $mux/B1] \
      -buffer_name scan_delay_$name -net_name scan_delay_$name]
    lassign [mismatch $pins $target] now ss ff
    if {$now > $worst} {
      remove_buffers [list [$buffer getName]]
      lassign [mismatch $pins $target] now ss ff
      break
    }
    set_dont_touch $buffer
    lappend nets [scan_leg_net $mux] [[[$buffer findITerm A] getNet] getName]
    incr change
    set worst $now
  }
  puts [format "flow: %s scan leg trimmed by %+d %s, now %.1f/%.1f ps early at SS/FF" $name $change $cell $ss $ff]
  return $change
}
