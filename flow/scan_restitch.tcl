# Scan chain order behind the clock tree
#
# The chains are stitched by location after the first global placement, before any tree exists. A link from a
# flop's QN to the next flop's SI has about 19 ps of hold at the fast corner when both flops hang on one clock
# net (37 ps clock-to-QN against 7 to 8 ps of SI hold and 10 ps of uncertainty), and the 5% derate on the part of
# the clock path that the two flops do not share takes most of what is left over the 15 ps margin as soon as
# they hang on different leaves: on the first run with the kit's hold buffers, chain links took about 3,800 of
# 9,174. Behind the tree each chain keeps its flops, its head and its tail, and its flops are put in the order of
# a walk down the clock tree: all the flops of one clock net in a row, the nets under one buffer in a row, and so
# on up the tree, the nearest part first at each step. Only the SI pins move; no cell does.

namespace eval ::restitch {}

# Driver of a net as {kind object}: an output iterm, or an input port's bterm
proc ::restitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
  }
  return {}
}

# The flop, or the scan input port, that drives a scan flop's SI through buffers and inverters
proc ::restitch::source_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL" || $net eq ""} { return {} }
    set found [::restitch::driver $net]
    if {$found eq ""} { return {} }
    lassign $found kind object
    if {$kind eq "bterm"} { return [list port [$object getName] $net] }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^SDFH} $master] && [[$object getMTerm] getName] eq "QN"} { return [list flop $inst $net] }
    return [list other [$inst getName] $net]
  }
}

# Centre of an instance in database units
proc ::restitch::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove buffers and inverters whose outputs drive nothing, back toward their sources
proc ::restitch::drop_unloaded {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]] > 0} { return }
    set found [::restitch::driver $net]
    if {$found eq "" || [lindex $found 0] ne "iterm"} { return }
    set inst [[lindex $found 1] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return }
    set input_net [[$inst findITerm A] getNet]
    unset_dont_touch [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Clock nets from the tree's root down to a flop's clock pin, through buffers, inverters and clock gates
proc ::restitch::clock_path {inst} {
  variable path_of_net
  set net [[$inst findITerm CLK] getNet]
  set nets {}
  while {$net ne "NULL" && $net ne ""} {
    set key [$net getName]
    if {[info exists path_of_net($key)]} {
      set nets [concat $path_of_net($key) $nets]
      break
    }
    set nets [linsert $nets 0 $key]
    set found [::restitch::driver $net]
    if {$found eq "" || [lindex $found 0] ne "iterm"} break
    set driver [[lindex $found 1] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  # Remember the path of every net on the way
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set path_of_net([lindex $nets $i]) [lrange $nets 0 $i]
  }
  return $nets
}

# Walk one node of a chain's clock tree: the flops on it and the nets below it, the nearest first, from a place
proc ::restitch::walk {node x y} {
  variable children
  variable flops_on
  variable centre_of
  set order {}
  set items {}
  if {[info exists flops_on($node)]} {
    foreach flop $flops_on($node) { lappend items [list flop $flop] }
  }
  if {[info exists children($node)]} {
    foreach child $children($node) { lappend items [list net $child] }
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign $centre_of([lindex $item 1]) cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind name
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $name
      lassign $centre_of($name) x y
    } else {
      set below [::restitch::walk $name $x $y]
      lappend order {*}$below
      lassign $centre_of([lindex $below end]) x y
    }
  }
  return $order
}

proc ::restitch::run {} {
  variable children
  variable flops_on
  variable centre_of
  variable path_of_net
  set block [ord::get_db_block]
  array unset path_of_net
  # Every scan flop's source, and each chain from its scan input port
  set next [dict create]
  set heads [dict create]
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    incr flops
    lassign [::restitch::source_of [$inst findITerm SI]] kind source
    switch $kind {
      port { dict set heads $source $inst }
      flop {
        if {[dict exists $next [$source getName]]} { flow_fail "[$source getName] feeds two SI pins" }
        dict set next [$source getName] $inst
      }
      default { flow_fail "SI of [$inst getName] is fed by $kind $source" }
    }
  }
  set moved 0
  set across_before 0
  set across_after 0
  set length_before 0
  set length_after 0
  set chained 0
  foreach port [lsort -dictionary [dict keys $heads]] {
    set chain [list [dict get $heads $port]]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
      if {[llength $chain] > $flops} { flow_fail "the chain from $port loops" }
    }
    incr chained [llength $chain]
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    # The chain's part of the clock tree
    array unset children
    array unset flops_on
    array unset centre_of
    set inst_of [dict create]
    set net_of [dict create]
    set sums [dict create]
    foreach inst $chain {
      set name [$inst getName]
      dict set inst_of $name $inst
      set centre_of($name) [::restitch::centre $inst]
      set nets [::restitch::clock_path $inst]
      dict set net_of $name [lindex $nets end]
      if {$inst eq $head || $inst eq $tail} continue
      lappend flops_on([lindex $nets end]) $name
      for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        lassign $centre_of($name) x y
        dict lappend sums $net $x $y
        if {$i > 0} {
          set parent [lindex $nets [expr {$i - 1}]]
          if {![info exists children($parent)] || [lsearch -exact $children($parent) $net] < 0} {
            lappend children($parent) $net
          }
        }
      }
    }
    dict for {net values} $sums {
      set sx 0
      set sy 0
      foreach {x y} $values { incr sx $x; incr sy $y }
      set count [expr {[llength $values] / 2}]
      set centre_of($net) [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    # The old order's links across clock nets, and its length
    set names {}
    foreach inst $chain { lappend names [$inst getName] }
    foreach {count length} [::restitch::measure $names $net_of] break
    incr across_before $count
    incr length_before $length
    # Walk from the head; the roots are the nets with no parent
    set roots {}
    dict for {net values} $sums {
      set root 1
      foreach parent [array names children] {
        if {[lsearch -exact $children($parent) $net] >= 0} { set root 0; break }
      }
      if {$root} { lappend roots $net }
    }
    set top __chain_root
    set children($top) $roots
    lassign $centre_of([$head getName]) x y
    set order [concat [list [$head getName]] [::restitch::walk $top $x $y] [list [$tail getName]]]
    if {[llength $order] != [llength $chain]} { flow_fail "the new order of the chain from $port has [llength $order] of [llength $chain] flops" }
    foreach {count length} [::restitch::measure $order $net_of] break
    incr across_after $count
    incr length_after $length
    # Hang each SI pin from its new source's QN net
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [dict get $inst_of [lindex $order [expr {$i - 1}]]]
      set to [dict get $inst_of [lindex $order $i]]
      set si [$to findITerm SI]
      set qn_net [[$from findITerm QN] getNet]
      set old_net [$si getNet]
      if {$old_net eq $qn_net} continue
      $si disconnect
      $si connect $qn_net
      ::restitch::drop_unloaded $old_net
      incr moved
    }
  }
  if {$chained != $flops} { flow_fail "the chains hold $chained of $flops scan flops" }
  puts [format "flow: scan chains put in the order of the clock tree: %d SI pins moved, links between different clock nets %d before and %d after, link length %.0f um before and %.0f um after" \
    $moved $across_before $across_after [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
}

# Links of an order whose two flops hang on different clock nets, and the order's length in database units
proc ::restitch::measure {names net_of} {
  variable centre_of
  set across 0
  set length 0
  for {set i 1} {$i < [llength $names]} {incr i} {
    set from [lindex $names [expr {$i - 1}]]
    set to [lindex $names $i]
    if {[dict get $net_of $from] ne [dict get $net_of $to]} { incr across }
    lassign $centre_of($from) x0 y0
    lassign $centre_of($to) x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  list $across $length
}
