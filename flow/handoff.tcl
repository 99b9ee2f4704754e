# Hand-off views of the final layout: the abstract and the parasitics

source flow/settings.tcl
source scripts/check_session.tcl
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc handoff_fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

# Write the abstract with every layer in use blocked over the block, since the top routes around it
set lef $out/dcoh.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "handoff: wrote $lef"

# Read the abstract back and hold it to the layout: the outline, each pin on its layer and edge, the supply pins on
# the top supply layer and the blockages on every routing layer in use and on none above
set channel [open $lef]
set text [read $channel]
close $channel
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]} { handoff_fail "$lef has no SIZE" }
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  handoff_fail "$lef is $lef_width by $lef_height um, the die $width by $height um"
}

# Pin shapes of the abstract, by pin: {layer x0 y0 x1 y1} in microns
set lef_pins [dict create]
set obstructed {}
set section ""
set layer ""
set pin ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set section pin; set pin [lindex $words 1]; dict set lef_pins $pin {} }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1]; if {$section eq "obs"} { lappend obstructed $layer } }
    RECT { if {$section eq "pin"} { dict lappend lef_pins $pin [list $layer {*}[lrange $words 1 4]] } }
    END { if {[lindex $words 1] eq $pin && $section eq "pin"} { set section "" } }
  }
}

# The routing layers in order, by their number in the technology
set routing {}
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "ROUTING"} { lappend routing [$tech_layer getName] }
}
lassign [split $signal_layers -] lowest_signal highest_signal
set top_index [lsearch $routing $route_top_layer]
foreach name [lrange $routing 0 $top_index] {
  if {$name ni $obstructed} { handoff_fail "$lef leaves $name open over the block, where the layout has wires" }
}
foreach name [lrange $routing [expr {$top_index + 1}] end] {
  if {$name in $obstructed} { handoff_fail "$lef blocks $name, above the block's top layer $route_top_layer" }
}

# Each port of the layout against its abstract pin: the same shapes, and a signal pin on the die edge
proc side_of {box} {
  upvar die die dbu dbu
  lassign $box x0 y0 x1 y1
  set sides {}
  if {$x0 <= [$die xMin]} { lappend sides west }
  if {$x1 >= [$die xMax]} { lappend sides east }
  if {$y0 <= [$die yMin]} { lappend sides south }
  if {$y1 >= [$die yMax]} { lappend sides north }
  return $sides
}

set report [dict create]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} { handoff_fail "$lef has no pin $name" }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef_shapes [lmap shape [dict get $lef_pins $name] {
    lassign $shape layer x0 y0 x1 y1
    list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  }]
  if {[lsort $shapes] ne [lsort $lef_shapes]} { handoff_fail "pin $name: $lef gives [lsort $lef_shapes], the layout [lsort $shapes]" }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes { lappend supply_layers [lindex $shape 0] }
    dict set report $name [list [$bterm getSigType] supply [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] [llength $shapes]]
    continue
  }
  set sides {}
  foreach shape $shapes { lappend sides {*}[side_of [lrange $shape 1 4]] }
  if {![llength $sides]} { handoff_fail "pin $name is not on the die edge" }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  foreach layer $layers {
    set index [lsearch $routing $layer]
    if {$index < [lsearch $routing $lowest_signal] || $index > [lsearch $routing $highest_signal]} {
      handoff_fail "pin $name is on $layer, outside the signal layers $signal_layers"
    }
  }
  dict set report $name [list [$bterm getIoType] [lsort -unique $sides] $layers [llength $shapes]]
}
if {[dict size $lef_pins] != [llength [$block getBTerms]]} {
  handoff_fail "$lef has [dict size $lef_pins] pins, the layout [llength [$block getBTerms]] ports"
}
if {[lsort -unique $supply_layers] ne [list $route_top_layer]} {
  handoff_fail "the supply pins are on [lsort -unique $supply_layers], not on $route_top_layer alone"
}

# Pins by group of ports, for the integration notes
proc group_of {name} {
  regsub {\[\d+\]$} $name {} base
  foreach {pattern group} {lnk_* lnk_* agt0_* agt0_* agt1_* agt1_* agt2_* agt2_* agt3_* agt3_* apb_* apb_* scan_in scan_in scan_out scan_out} {
    if {[string match $pattern $base]} { return $group }
  }
  return $base
}
set groups [dict create]
dict for {name entry} $report {
  lassign $entry direction sides layers count
  set group [group_of $name]
  dict set groups $group sides [lsort -unique [concat [expr {[dict exists $groups $group sides] ? [dict get $groups $group sides] : {}}] $sides]]
  dict set groups $group layers [lsort -unique [concat [expr {[dict exists $groups $group layers] ? [dict get $groups $group layers] : {}}] $layers]]
  dict set groups $group pins [expr {[dict exists $groups $group pins] ? [dict get $groups $group pins] + 1 : 1}]
  dict set groups $group shapes [expr {[dict exists $groups $group shapes] ? [dict get $groups $group shapes] + $count : $count}]
}
set channel [open $out/pins.txt w]
puts $channel [format "%-14s %5s %6s  %-12s %s" group pins shapes side layers]
foreach group [lsort [dict keys $groups]] {
  puts $channel [format "%-14s %5d %6d  %-12s %s" $group [dict get $groups $group pins] [dict get $groups $group shapes] \
      [join [dict get $groups $group sides] ,] [join [dict get $groups $group layers] ,]]
}
puts $channel ""
puts $channel "blocked layers: [join [lsort -unique $obstructed] ,]"
close $channel
puts "handoff: $lef matches the layout: $width by $height um, [llength [$block getBTerms]] pins on their edges and layers, supply pins on $route_top_layer, blockages on [lindex $routing 0] to $route_top_layer"
puts "handoff: wrote $out/pins.txt"

# The netlist for the top is the final one, with every flop on a scan chain and the scan ports declared
set scan_flops 0
set other_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL)} $master]} {
    incr other_flops
  }
}
set netlist $out/dcoh.v
if {![file exists $netlist]} { handoff_fail "no netlist $netlist" }
set channel [open $netlist]
set text [read $channel]
close $channel
set listed [regexp -all {\mSDFH\w*_ASAP7_75t_\w+\s} $text]
if {$other_flops || !$scan_flops || $listed != $scan_flops} {
  handoff_fail "$netlist lists $listed scan flops, the layout has $scan_flops and $other_flops flops without scan"
}
foreach port {scan_in scan_out scan_en scan_mode scan_clk} {
  if {![regexp "\\m(input|output)\\s+(\\\[\\d+:\\d+\\\]\\s+)?$port;" $text]} { handoff_fail "$netlist does not declare $port" }
}
puts "handoff: $netlist has the layout's $scan_flops scan flops and the scan ports"

# Extract the routed wires once. The kit has one set of RC rules, which every corner shares,
# and the rules hold no via resistance, so the platform's figures are set first.
check::set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/dcoh_$corner.spef
  puts "handoff: wrote $out/dcoh_$corner.spef"
}
