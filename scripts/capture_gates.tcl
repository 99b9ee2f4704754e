# Capture paths into the leaf clock gates

# Time a layout's leaf gates' SE and ENA pins in capture at SS and FF, and scan_en's tree, on its extracted wires.
# Usage: GATES_LAYOUT=build/dcoh/6_final.odb DCOH_BUILD=build/dcoh tools/run_pnr.sh scripts/capture_gates.tcl
source flow/common.tcl
read_db $::env(GATES_LAYOUT)
set block [ord::get_db_block]
source flow/corners.tcl
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_layout_constraints

# List the leaf gates' pins
set pins {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && ![string match u_clkgen.* [$inst getName]]} {
    lappend pins [$inst getName]/SE [$inst getName]/ENA
  }
}
puts "gates: [expr {[llength $pins] / 2}] leaf gates on [file tail $::env(GATES_LAYOUT)]"

# Report the worst slack by pin kind
foreach scene {SS_capture FF_capture} {
  foreach {side name} {max setup min hold} {
    set count [dict create SE 0 ENA 0]
    set worst [dict create]
    foreach end [find_timing_paths -to [get_pins $pins] -path_delay $side -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set kind [lindex [split [get_full_name [get_property $end endpoint]] /] end]
      set slack [get_property $end slack]
      dict incr count $kind
      if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
    foreach kind {SE ENA} {
      set text [expr {[dict exists $worst $kind] ? [format %.1f [dict get $worst $kind]] : "none"}]
      puts [format "gates: %-10s %-5s %-3s %4d timed pins, worst %s ps" $scene $name $kind [dict get $count $kind] $text]
    }
  }
}

# Report scan_en's insertion delay to every SE pin and its worst slew there
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set gate_se {}
foreach pin $pins {
  if {[string match */SE $pin]} { lappend gate_se $pin }
}
foreach {group group_pins} [list flops $flop_pins gates [get_pins $gate_se]] {
  foreach scene {SS_capture FF_capture} {
    set low 1e9
    set high -1e9
    set count 0
    foreach end [find_timing_paths -from [get_ports scan_en] -to $group_pins -path_delay max -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set points [get_property $end points]
      set delay [expr {[get_property $end arrival] - [get_property [lindex $points 0] arrival]}]
      set low [expr {min($low, $delay)}]
      set high [expr {max($high, $delay)}]
      incr count
    }
    puts [format "gates: scan_en to %4d %-5s SE pins, %-10s insertion %.1f to %.1f ps" $count $group $scene $low $high]
  }
  set slew 0
  foreach pin $group_pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "gates: scan_en slew at the %s SE pins, worst of every scene %.1f ps" $group $slew]
}
