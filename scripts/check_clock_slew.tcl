# Clock-path slew against the constraints' limit

set script [file normalize [info script]]

# Check the layout of the build that make names (BUILD, exported as DCOH_BUILD), unless CHECK_LAYOUT names another.
# Sign-off's parasitics belong to build/dcoh, so another build's layout gets its own extraction unless
# CHECK_SPEF_DIR names that build's sign-off parasitics.
if {[info exists ::env(DCOH_BUILD)] && [file normalize $::env(DCOH_BUILD)] ne [file normalize build/dcoh]} {
  foreach {name value} [list CHECK_LAYOUT $::env(DCOH_BUILD)/6_final.odb CHECK_OUT $::env(DCOH_BUILD)/checks \
      CHECK_SPEF_DIR $::env(DCOH_BUILD)/checks/parasitics] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
  }
}
source [file join [file dirname $script] check_session.tcl]

proc print_scene {scene} {
  puts ""
  puts "Clock-path slew in mode [dict get $scene mode], corner [dict get $scene corner] (ps)"
  if {![llength [dict get $scene clocks]]} {
    puts "  no clock-path transition limit in this mode"
    return
  }
  puts [format "%-10s %-16s %6s %8s %6s %5s  %s" clock kind pins worst limit over "worst pin"]
  foreach entry [dict get $scene clocks] {
    dict with entry {
      puts [format "%-10s %-16s %6d %8.1f %6.1f %5d  %s" $clock $kind $pins $worst_ps $limit_ps $over $worst_pin]
    }
  }
  foreach failure [lrange [dict get $scene failures] 0 19] { puts "  FAIL: $failure" }
  set more [expr {[llength [dict get $scene failures]] - 20}]
  if {$more > 0} { puts "  ... and $more more" }
}

# Whole check: one session for each mode and corner, then the summary
if {![info exists ::env(CHECK_SCENE)]} {
  check::extract_if_needed
  set results [check::each_scene $script clock_slew]
  set failed 0
  set limited 0
  set scenes {}
  set worst [dict create]
  foreach result $results {
    lassign $result mode corner code scene
    if {$code} { set failed 1 }
    if {[llength [dict get $scene failures]]} { set failed 1 }
    if {[llength [dict get $scene clocks]]} { set limited 1 }
    print_scene $scene
    set rows {}
    foreach entry [dict get $scene clocks] {
      dict with entry {
        lappend rows [check::jo [list clock [check::js $clock] kind [check::js $kind] pins $pins \
            worst_ps [check::jn $worst_ps] worst_pin [check::js $worst_pin] limit_ps [check::jn $limit_ps] over $over]]
        set key "clock_slew_${clock}_ps"
        if {![dict exists $worst $key] || $worst_ps > [dict get $worst $key]} { dict set worst $key $worst_ps }
      }
    }
    set failures {}
    foreach failure [dict get $scene failures] { lappend failures [check::js $failure] }
    lappend scenes [check::jo [list mode [check::js $mode] corner [check::js $corner] rows [check::ja $rows] \
        failures [check::ja $failures]]]
  }
  set json [file join $check::out clock_slew.json]
  puts ""
  if {!$limited && !$failed} {
    set statement "The constraints set no clock-path transition limit (set_max_transition -clock_path) in any mode, so there is no clock slew to check."
    puts $statement
    check::write_file $json [check::jo [list pass true limited false statement [check::js $statement]]]
    puts "check: wrote $json"
    puts "CLOCK SLEW NOT LIMITED"
    exit 0
  }
  set pairs {}
  dict for {key value} $worst { lappend pairs $key [check::jn $value] }
  check::write_file $json [check::jo [list pass [check::jb [expr {!$failed}]] limited true figures [check::jo $pairs] \
      scenes [check::ja $scenes]]]
  puts "check: wrote $json"
  if {$failed} {
    puts "CLOCK SLEW FAIL"
    exit 1
  }
  puts "CLOCK SLEW PASS"
  exit 0
}

# One mode and corner
lassign [check::scene] mode corner
check::open_scene $mode $corner

set divider_pins [dict create]

proc kind_of {pin} {
  if {[get_property $pin is_port]} { return port }
  if {[dict exists $::divider_pins [get_full_name $pin]]} { return divider }
  if {[get_property $pin is_register_clock]} {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} { return "macro clock pin" }
    return "clock pin"
  }
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $lib_cell is_clock_gate]} { return "clock gate" }
  set inputs [llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
  if {$inputs > 1} { return "mux or logic" }
  return "buffer"
}

proc slew_of {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    check::fail "no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall) * $check::ps}]
}

# Walk the clock network from the sources down to the register and macro clock pins
proc clock_tree_pins {clock} {
  set found [dict create]
  set queue {}
  foreach source [get_property $clock sources] {
    dict set found [get_full_name $source] $source
    lappend queue $source
  }

  # Take in the divider's output pins ahead of a generated clock's source
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -flat] {
      if {[get_property $pin is_register_clock]} continue
      if {[get_property $pin is_port]} continue
      dict set found [get_full_name $pin] $pin
      dict set ::divider_pins [get_full_name $pin] 1
    }
  }

  set name [get_name $clock]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $found $load_name]} continue
        set reached 0
        foreach arriving [get_property $load clocks] {
          if {[get_name $arriving] eq $name} { set reached 1 }
        }
        if {!$reached} continue
        dict set found $load_name $load
        if {[get_property $load is_register_clock]} continue
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          set output_name [get_full_name $output]
          if {[dict exists $found $output_name]} continue
          foreach arriving [get_property $output clocks] {
            if {[get_name $arriving] eq $name} {
              dict set found $output_name $output
              lappend queue $output
              break
            }
          }
        }
      }
    }
  }
  return $found
}

set rows {}
set failures {}
dict for {name limit} $check::clock_slew_limits {
  set clock [get_clocks $name]
  set limit_ps [expr {$limit * $check::ps}]
  check::note "clock $name: walking the tree, limit $limit_ps ps"
  set kinds [dict create]
  dict for {pin_name pin} [clock_tree_pins $clock] {
    set slew [slew_of $pin]
    set kind [kind_of $pin]
    if {![dict exists $kinds $kind]} { dict set kinds $kind [list 0 -1 "" 0] }
    lassign [dict get $kinds $kind] pins worst worst_pin over
    incr pins
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit_ps} {
      incr over
      lappend failures [format "%s %.1f ps over %.1f ps at %s (%s)" $name $slew $limit_ps $pin_name $kind]
    }
    dict set kinds $kind [list $pins $worst $worst_pin $over]
  }
  if {![dict exists $kinds "clock pin"] && ![dict exists $kinds "macro clock pin"]} {
    lappend failures "clock $name: the walk reached no register clock pin"
  }
  dict for {kind entry} $kinds {
    lassign $entry pins worst worst_pin over
    lappend rows [dict create clock $name kind $kind pins $pins worst_ps $worst worst_pin $worst_pin limit_ps $limit_ps over $over]
  }
}

set scene [dict create mode $mode corner $corner clocks $rows failures $failures]
print_scene $scene
check::write_file [file join $check::out clock_slew "${mode}_$corner.tcl"] $scene
exit 0
