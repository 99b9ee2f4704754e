# Capture paths into the leaf clock gates

# Time a layout's leaf gates' SE and ENA pins in capture at SS and FF, on its extracted wires.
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
