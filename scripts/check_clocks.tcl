# Clock insertion delay and skew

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

# Limits in ps
set insertion_limits {clk_link 350 clk_div2 420 clk_div4 420}
set insertion_corner SS
set skew_limits {clk_link 80 clk_div2 80 clk_div4 80 pclk 80 scan_clk 80}
set crossing_limit 80
set crossing_pairs {{clk_link clk_div2} {clk_link clk_div4}}
set expected_clocks {func {clk_link clk_div2 clk_div4 pclk} shift {scan_clk} capture {scan_clk}}

# In the scan modes scan_clk reaches all four trees through the clock multiplexers, so its skew is taken over
# every register of the block
set whole_block_clocks {shift scan_clk capture scan_clk}

# Scan pins of the kit's flops carry no functional crossing
set scan_pins {SI SE}

proc limit_of {table name} {
  if {[dict exists $table $name]} { return [dict get $table $name] }
  return ""
}

proc print_scene {scene} {
  puts ""
  puts "Clocks in mode [dict get $scene mode], corner [dict get $scene corner] (ps)"
  puts [format "%-10s %6s %6s %9s %9s %6s %7s %6s  %s" clock sinks macros earliest latest limit skew limit result]
  foreach clock [dict get $scene clocks] {
    dict with clock {
      puts [format "%-10s %6d %6d %9.1f %9.1f %6s %7.1f %6s  %s" $name $sinks $macros $earliest_ps $latest_ps \
          [expr {$insertion_limit_ps eq "" ? "-" : $insertion_limit_ps}] $skew_ps \
          [expr {$skew_limit_ps eq "" ? "-" : $skew_limit_ps}] [expr {$pass ? "pass" : "FAIL"}]]
    }
  }
  foreach clock [dict get $scene clocks] {
    dict with clock { puts "  $name latest at $latest_pin, earliest at $earliest_pin" }
  }
  if {[llength [dict get $scene crossings]]} {
    puts [format "%-20s %6s %6s %9s %9s %9s %9s %7s %6s  %s" crossing flops flops earliest latest earliest latest skew limit result]
    foreach crossing [dict get $scene crossings] {
      dict with crossing {
        puts [format "%-20s %6d %6d %9.1f %9.1f %9.1f %9.1f %7.1f %6d  %s" "$reference/$other" $reference_flops $other_flops \
            $reference_earliest_ps $reference_latest_ps $other_earliest_ps $other_latest_ps $skew_ps $limit_ps \
            [expr {$pass ? "pass" : "FAIL"}]]
      }
    }
  }
  foreach failure [dict get $scene failures] { puts "  FAIL: $failure" }
}

# Whole check: one session for each mode and corner, then the summary
if {![info exists ::env(CHECK_SCENE)]} {
  check::extract_if_needed
  set results [check::each_scene $script clocks]
  set scenes {}
  set failed 0
  set figures [dict create]
  foreach result $results {
    lassign $result mode corner code scene
    if {$code} { set failed 1 }
    if {[llength [dict get $scene failures]]} { set failed 1 }
    print_scene $scene
    set clocks {}
    foreach clock [dict get $scene clocks] {
      dict with clock {
        lappend clocks [check::jo [list name [check::js $name] sinks $sinks macros $macros \
            earliest_ps [check::jn $earliest_ps] latest_ps [check::jn $latest_ps] skew_ps [check::jn $skew_ps] \
            earliest_pin [check::js $earliest_pin] latest_pin [check::js $latest_pin] \
            insertion_limit_ps [check::jn $insertion_limit_ps 0] skew_limit_ps [check::jn $skew_limit_ps 0] pass [check::jb $pass]]]
        if {$corner eq $insertion_corner} {
          set key "insertion_${name}_ps"
          if {![dict exists $figures $key] || $latest_ps > [dict get $figures $key]} { dict set figures $key $latest_ps }
        }
        foreach key [list "skew_${name}_ps" "skew_${name}_${corner}_ps"] {
          if {![dict exists $figures $key] || $skew_ps > [dict get $figures $key]} { dict set figures $key $skew_ps }
        }
      }
    }
    set crossings {}
    foreach crossing [dict get $scene crossings] {
      dict with crossing {
        lappend crossings [check::jo [list reference [check::js $reference] other [check::js $other] \
            reference_flops $reference_flops other_flops $other_flops \
            reference_earliest_ps [check::jn $reference_earliest_ps] reference_latest_ps [check::jn $reference_latest_ps] \
            other_earliest_ps [check::jn $other_earliest_ps] other_latest_ps [check::jn $other_latest_ps] \
            skew_ps [check::jn $skew_ps] limit_ps [check::jn $limit_ps 0] pass [check::jb $pass]]]
        set key "skew_${reference}_${other}_ps"
        if {![dict exists $figures $key] || $skew_ps > [dict get $figures $key]} { dict set figures $key $skew_ps }
      }
    }
    set failures {}
    foreach failure [dict get $scene failures] { lappend failures [check::js $failure] }
    lappend scenes [check::jo [list mode [check::js $mode] corner [check::js $corner] clocks [check::ja $clocks] \
        crossings [check::ja $crossings] failures [check::ja $failures]]]
  }
  set pairs {}
  dict for {key value} $figures { lappend pairs $key [check::jn $value] }
  set json [file join $check::out clocks.json]
  check::write_file $json [check::jo [list pass [check::jb [expr {!$failed}]] figures [check::jo $pairs] scenes [check::ja $scenes]]]
  puts ""
  puts "check: wrote $json"
  if {$failed} {
    puts "CLOCKS FAIL"
    exit 1
  }
  puts "CLOCKS PASS"
  exit 0
}

# One mode and corner
lassign [check::scene] mode corner
check::open_scene $mode $corner
set failures {}

# Find the macros by their masters
set macro_masters {}
dict for {name master} [check::masters] {
  if {[$master isBlock]} { lappend macro_masters $name }
}

# Take the latest rising arrival at every register and macro clock pin
proc arrival_of {pin edge clock} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    check::fail "no clock arrival at [get_full_name $pin]"
  }
  set value [expr {$value * $check::ps}]
  if {$edge eq "fall"} { set value [expr {$value - [get_property $clock period] * $check::ps / 2.0}] }
  return $value
}

# Leave out the divider registers, whose clock pins sit on the divided clocks' own source path and are early by design
set generators [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { dict set generators [check::cell_name $pin] 1 }
  }
}
foreach cell [dict keys $generators] { check::note "divider register $cell is left out of the sinks" }

set defined {}
set sinks [dict create]
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_name $clock]
  lappend defined $name
  check::note "clock $name: reading arrivals"
  set arrivals [dict create]
  set macros 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [check::cell_name $pin]
      if {[dict exists $generators $cell]} continue
      # Count a register only for the clock that clocks it: a master clock also reaches its divided registers
      set pin_clocks [get_property $pin clocks]
      if {$name ni [lmap c $pin_clocks {get_name $c}]} continue
      if {![get_property $clock is_generated] && [llength [lmap c $pin_clocks {expr {[get_property $c is_generated] ? 1 : [continue]}}]]} continue
      dict set arrivals $cell [list [check::pin_name $pin] [arrival_of $pin $edge $clock]]
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} { incr macros }
    }
  }
  dict set sinks $name $arrivals
  if {[dict size $arrivals] == 0} {
    lappend failures "clock $name reaches no register"
    continue
  }
  set earliest ""
  set latest ""
  dict for {cell entry} $arrivals {
    lassign $entry pin value
    if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
    if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list $pin $value] }
  }
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  set insertion_limit [expr {$corner eq $insertion_corner ? [limit_of $insertion_limits $name] : ""}]
  set skew_limit [limit_of $skew_limits $name]
  set pass 1
  if {$insertion_limit ne "" && [lindex $latest 1] > $insertion_limit} {
    set pass 0
    lappend failures [format "%s insertion %.1f ps over %s ps at %s" $name [lindex $latest 1] $insertion_limit [lindex $latest 0]]
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    set pass 0
    lappend failures [format "%s skew %.1f ps over %s ps (%s to %s)" $name $skew $skew_limit [lindex $earliest 0] [lindex $latest 0]]
  }
  lappend clocks [dict create name $name sinks [dict size $arrivals] macros $macros \
      earliest_ps [lindex $earliest 1] latest_ps [lindex $latest 1] skew_ps $skew \
      earliest_pin [lindex $earliest 0] latest_pin [lindex $latest 0] \
      insertion_limit_ps $insertion_limit skew_limit_ps $skew_limit pass $pass]
}

foreach name [dict get $expected_clocks $mode] {
  if {$name ni $defined} { lappend failures "clock $name is not defined in mode $mode" }
}

# Require the whole-block clock at every register and macro of the block
if {[dict exists $whole_block_clocks $mode] && [dict get $whole_block_clocks $mode] in $defined} {
  set name [dict get $whole_block_clocks $mode]
  set all_cells [lsort -unique [lmap pin [all_registers -edge_triggered -clock_pins] { check::cell_name $pin }]]
  set missed [lmap cell $all_cells { expr {[dict exists $sinks $name $cell] ? [continue] : $cell} }]
  check::note "clock $name: [dict size [dict get $sinks $name]] of [llength $all_cells] edge-triggered cells are its sinks"
  if {[llength $missed]} {
    lappend failures "clock $name misses [llength $missed] of [llength $all_cells] registers in mode $mode, first [lindex $missed 0]"
  }
}

# Registers of one clock whose data pins are reached from registers of the other
proc capturing_cells {from to} {
  set reached [dict create]
  foreach pin [get_fanout -from [all_registers -clock [get_clocks $from] -output_pins] -endpoints_only -flat] {
    dict set reached [check::pin_name $pin] 1
  }
  set cells [dict create]
  foreach pin [all_registers -clock [get_clocks $to] -data_pins] {
    if {[get_property $pin lib_pin_name] in $::scan_pins} continue
    if {[dict exists $reached [check::pin_name $pin]]} { dict set cells [check::cell_name $pin] 1 }
  }
  return $cells
}

# Registers of one clock that launch into data pins of registers of the other
proc launching_cells {from to} {
  set data {}
  foreach pin [all_registers -clock [get_clocks $to] -data_pins] {
    if {[get_property $pin lib_pin_name] ni $::scan_pins} { lappend data $pin }
  }
  set cells [dict create]
  if {![llength $data]} { return $cells }
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks $from] -clock_pins] { dict set clock_pins [check::pin_name $pin] 1 }
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    if {[dict exists $clock_pins [check::pin_name $pin]]} { dict set cells [check::cell_name $pin] 1 }
  }
  return $cells
}

proc spread {arrivals cells} {
  set low ""
  set high ""
  dict for {cell -} $cells {
    # Skip a register that belongs to a divided clock, which its master's register query also returns
    if {![dict exists $arrivals $cell]} continue
    set value [lindex [dict get $arrivals $cell] 1]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  return [list $low $high]
}

# Skew between two clocks at their crossing flops: the widest gap between any flop of one and any flop of the other
set crossings {}
foreach pair $crossing_pairs {
  lassign $pair reference other
  if {$reference ni $defined || $other ni $defined} continue
  check::note "crossing flops of $reference and $other"
  set reference_cells [dict merge [capturing_cells $other $reference] [launching_cells $reference $other]]
  set other_cells [dict merge [capturing_cells $reference $other] [launching_cells $other $reference]]
  if {![dict size $reference_cells] || ![dict size $other_cells]} {
    lappend failures "no crossing flops found between $reference and $other"
    continue
  }
  lassign [spread [dict get $sinks $reference] $reference_cells] reference_low reference_high
  lassign [spread [dict get $sinks $other] $other_cells] other_low other_high
  set skew [expr {max($reference_high - $other_low, $other_high - $reference_low)}]
  set pass [expr {$skew <= $crossing_limit}]
  if {!$pass} { lappend failures [format "%s to %s skew %.1f ps over %s ps at crossing flops" $reference $other $skew $crossing_limit] }
  lappend crossings [dict create reference $reference other $other \
      reference_flops [dict size $reference_cells] other_flops [dict size $other_cells] \
      reference_earliest_ps $reference_low reference_latest_ps $reference_high \
      other_earliest_ps $other_low other_latest_ps $other_high skew_ps $skew limit_ps $crossing_limit pass $pass]
}

set scene [dict create mode $mode corner $corner clocks $clocks crossings $crossings failures $failures]
print_scene $scene
check::write_file [file join $check::out clocks "${mode}_$corner.tcl"] $scene
exit 0
