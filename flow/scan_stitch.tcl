# Scan chain stitch

namespace eval ::scan {
  variable chain_count 16
  variable tree_roots {
    *u_link_mux* clk_link
    *u_div2_mux* clk_div2
    *u_div4_mux* clk_div4
    *u_pclk_mux* pclk
  }
  variable root_cache [dict create]
}

# Find the driving iterm or bterm of a net
proc ::scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

# Name the tree root that clocks a net
proc ::scan::clock_root {net} {
  variable root_cache
  set key [$net getName]
  if {[dict exists $root_cache $key]} {
    return [dict get $root_cache $key]
  }
  set found [::scan::driver $net]
  set root "undriven:$key"
  if {[lindex $found 0] eq "bterm"} {
    set root "port:[[lindex $found 1] getName]"
  } elseif {[lindex $found 0] eq "iterm"} {
    set inst [[lindex $found 1] getInst]
    set master_name [[$inst getMaster] getName]
    set through ""
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set through A
    } elseif {[regexp {^ICG} $master_name]} {
      set through CLK
    }
    set input_net ""
    if {$through ne ""} {
      set input_net [[$inst findITerm $through] getNet]
    }
    if {$input_net ne "" && $input_net ne "NULL"} {
      set root [::scan::clock_root $input_net]
    } else {
      set root [$inst getName]
    }
  }
  dict set root_cache $key $root
  return $root
}

# Name the clock tree of a root
proc ::scan::tree_of {root} {
  variable tree_roots
  foreach {pattern tree} $tree_roots {
    if {[string match $pattern $root]} {
      return $tree
    }
  }
  return ""
}

# Tell whether a flop may end a chain
# A flop whose output reaches one flop's D and nothing else may be a
# synchroniser stage that must feed only the next stage, so the scan
# output never hangs on it.
proc ::scan::may_end_chain {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "" && $net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [[$iterm getMTerm] getName]
        set load_master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^SDF} $load_master] && ($pin eq "SI" || $pin eq "SE")} {
          continue
        }
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    set load_master [[$load_inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $load_master]} {
      set net [[$load_inst findITerm Y] getNet]
      continue
    }
    if {[regexp {^(SDF|DFF)} $load_master] && [[$load getMTerm] getName] eq "D"} {
      return 0
    }
    return 1
  }
  return 1
}

# Split flops into regions of equal count by recursive bisection
proc ::scan::split {flops count} {
  if {$count <= 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {([llength $flops] * $first_count + $count / 2) / $count}]
  return [concat \
    [::scan::split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [::scan::split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Find the location of a port's first pin
proc ::scan::pin_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Order a region's flops from head to tail by nearest neighbour
proc ::scan::order {flops start_x start_y tail} {
  set left [lsearch -all -inline -not -exact -index 0 $flops [lindex $tail 0]]
  set x $start_x
  set y $start_y
  set ordered {}
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set flop [lindex $left $best_index]
    lappend ordered $flop
    set left [lreplace $left $best_index $best_index]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  lappend ordered $tail
  return $ordered
}

# Connect an iterm to a net, leaving any earlier net
proc ::scan::attach {iterm net} {
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Remove a tie cell whose net has no load left
proc ::scan::drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set found [::scan::driver $net]
  if {[lindex $found 0] eq "iterm"} {
    set inst [[lindex $found 1] getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(TIE|BUF|HB)} $master_name]} {
      set input_net ""
      if {[regexp {^(BUF|HB)} $master_name]} {
        set input_net [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input_net ne "" && $input_net ne "NULL"} {
        ::scan::drop_unloaded $input_net
      }
    }
  }
}

# Drive a scan output port from a chain's last flop
# The port's own buffer is kept where it hangs on a tie cell, so only
# the buffer's input moves to the chain.
proc ::scan::drive_output {block bterm chain_net} {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    $bterm connect $chain_net
    return
  }
  set found [::scan::driver $net]
  if {[lindex $found 0] eq "iterm"} {
    set inst [[lindex $found 1] getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name] && [llength [$net getBTerms]] == 1} {
      set input [$inst findITerm A]
      set input_net [$input getNet]
      set input_driver [::scan::driver $input_net]
      if {[lindex $input_driver 0] eq "iterm" && \
          [regexp {^TIE} [[[[lindex $input_driver 1] getInst] getMaster] getName]]} {
        ::scan::attach $input $chain_net
        ::scan::drop_unloaded $input_net
        return
      }
    }
    if {![regexp {^(TIE|BUF|HB)} $master_name]} {
      error "scan stitch: [$bterm getName] is driven by [$inst getName] ($master_name), not by a tie"
    }
  }
  $bterm disconnect
  $bterm connect $chain_net
  ::scan::drop_unloaded $net
}

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# Collect scan flops by clock tree
set scan_trees [dict create]
set scan_unknown {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || $clock_net eq ""} {
    lappend scan_unknown "[$inst getName] (no clock)"
    continue
  }
  set root [::scan::clock_root $clock_net]
  set tree [::scan::tree_of $root]
  if {$tree eq ""} {
    lappend scan_unknown "[$inst getName] (clocked from $root)"
    continue
  }
  set box [$inst getBBox]
  set flop [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend scan_trees $tree $flop
}
if {[llength $scan_unknown] > 0} {
  foreach line [lrange $scan_unknown 0 49] {
    puts "scan stitch: no known clock tree: $line"
  }
  error "scan stitch: [llength $scan_unknown] scan flops are outside the known clock trees"
}
if {[dict size $scan_trees] > $::scan::chain_count} {
  error "scan stitch: [dict size $scan_trees] clock trees for $::scan::chain_count chains"
}

# Share the chains among the trees to shorten the longest
set scan_shares [dict create]
dict for {tree flops} $scan_trees {
  dict set scan_shares $tree 1
}
for {set spare [expr {$::scan::chain_count - [dict size $scan_trees]}]} {$spare > 0} {incr spare -1} {
  set worst ""
  set worst_length -1
  dict for {tree flops} $scan_trees {
    set share [dict get $scan_shares $tree]
    set length [expr {([llength $flops] + $share - 1) / $share}]
    if {$length > $worst_length} {
      set worst $tree
      set worst_length $length
    }
  }
  dict incr scan_shares $worst
}

# Split each tree into regions, one a chain
set scan_regions {}
dict for {tree flops} $scan_trees {
  foreach region [::scan::split $flops [dict get $scan_shares $tree]] {
    set sum_y 0
    foreach flop $region {
      incr sum_y [lindex $flop 2]
    }
    lappend scan_regions [list $tree [expr {$sum_y / [llength $region]}] $region]
  }
}

# Pair regions with scan ports in order of height
set scan_ports {}
for {set index 0} {$index < $::scan::chain_count} {incr index} {
  set in_port [$scan_block findBTerm "scan_in\[$index\]"]
  set out_port [$scan_block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: port scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set location [::scan::pin_location $in_port]
  if {$location eq ""} {
    set location [list 0 $index]
  }
  lappend scan_ports [list $index [lindex $location 1]]
}
set scan_ports [lsort -integer -index 1 $scan_ports]
set scan_regions [lsort -integer -index 1 $scan_regions]

# Find the scan enable
set scan_en_port [$scan_block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan stitch: port scan_en is missing"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL" || $scan_en_net eq ""} {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}

# Stitch each chain
set scan_summary {}
foreach region $scan_regions port $scan_ports {
  lassign $region tree center_y flops
  set index [lindex $port 0]
  set in_port [$scan_block findBTerm "scan_in\[$index\]"]
  set out_port [$scan_block findBTerm "scan_out\[$index\]"]
  set in_location [::scan::pin_location $in_port]
  set out_location [::scan::pin_location $out_port]
  if {$in_location eq ""} {
    set in_location [list [lindex $flops 0 1] [lindex $flops 0 2]]
  }
  if {$out_location eq ""} {
    set out_location $in_location
  }

  # Choose the tail nearest the scan output
  set tail ""
  set tail_distance -1
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - [lindex $out_location 0]) + abs([lindex $flop 2] - [lindex $out_location 1])}]
    if {$tail_distance >= 0 && $distance >= $tail_distance} {
      continue
    }
    if {[::scan::may_end_chain [$scan_block findInst [lindex $flop 0]]]} {
      set tail $flop
      set tail_distance $distance
    }
  }
  if {$tail eq ""} {
    error "scan stitch: chain $index ($tree) has no flop that may end it"
  }
  set ordered [::scan::order $flops [lindex $in_location 0] [lindex $in_location 1] $tail]

  # Connect scan input, links, enable and scan output
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL" || $previous_net eq ""} {
    set previous_net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
    $in_port connect $previous_net
  }
  set wire 0
  set x [lindex $in_location 0]
  set y [lindex $in_location 1]
  foreach flop $ordered {
    set inst [$scan_block findInst [lindex $flop 0]]
    ::scan::attach [$inst findITerm SI] $previous_net
    ::scan::attach [$inst findITerm SE] $scan_en_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL" || $previous_net eq ""} {
      set previous_net [odb::dbNet_create $scan_block "[$inst getName]_scan_qn"]
      $output connect $previous_net
    }
    set wire [expr {$wire + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  ::scan::drive_output $scan_block $out_port $previous_net
  set wire [expr {$wire + abs([lindex $out_location 0] - $x) + abs([lindex $out_location 1] - $y)}]
  lappend scan_summary [list $index $tree [llength $ordered] [expr {double($wire) / $scan_dbu}]]
}

# Report the chains
foreach line [lsort -integer -index 0 $scan_summary] {
  lassign $line index tree length wire
  puts [format "scan stitch: chain %2d  %-8s  %5d flops  %8.1f um of chain wire" $index $tree $length $wire]
}
dict for {tree flops} $scan_trees {
  puts [format "scan stitch: %-8s  %5d flops on %2d chains" $tree [llength $flops] [dict get $scan_shares $tree]]
}
