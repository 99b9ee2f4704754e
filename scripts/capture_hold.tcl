# Hold misses of the capture mode by class: where each failing path starts and ends, by clock tree
#
# A report for the run records, not a check: it lists every hold endpoint of constraints/dcoh_capture.sdc below
# the flow's hold margin, and sorts them by the tree of the launching and the capturing register (link, div2,
# div4, pclk), by SRAM or port, and by the pin they end on (D, SI, SE). It runs one session a mode and corner,
# and times the functional and shift modes as well, so that it can give apart the endpoints that only the
# capture mode puts under the margin: those are the misses that the capture scenes add.
#
#   CHECK_LAYOUT=build/dcoh/4_1_tree.odb CHECK_ESTIMATE=placement tools/run_pnr.sh scripts/capture_hold.tcl
#   CHECK_LAYOUT=build/dcoh/6_final.odb CHECK_SPEF_DIR=build/signoff/dcoh/parasitics tools/run_pnr.sh scripts/capture_hold.tcl
#
# CHECK_ESTIMATE=placement times a database without routing on the router's placement estimates, as the tree
# stage does; otherwise the extracted parasitics of CHECK_SPEF_DIR are read. CHECK_OUT names the output folder.

set script [file normalize [info script]]
if {![info exists ::env(CHECK_MODES)]} {
  set ::env(CHECK_MODES) "func=constraints/dcoh_func.sdc shift=constraints/dcoh_shift.sdc capture=constraints/dcoh_capture.sdc"
}
if {![info exists ::env(CHECK_CORNERS)]} { set ::env(CHECK_CORNERS) "SS FF" }
source [file join [file dirname $script] check_session.tcl]

# Hold margin of the flow's repair, in ps; a path below it is counted
set margin [expr {[info exists ::env(CHECK_HOLD_MARGIN)] ? $::env(CHECK_HOLD_MARGIN) : 15}]
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] ? $::env(CHECK_ESTIMATE) : ""}]

if {![info exists ::env(CHECK_SCENE)]} {
  if {$estimate eq ""} { check::extract_if_needed }
  set results [check::each_scene $script capture_hold]
  set failed 0
  # Endpoints under the margin in the other modes, by corner
  set others [dict create]
  foreach result $results {
    lassign $result mode corner code scene
    if {$code} { set failed 1 }
    if {$mode eq "capture"} continue
    foreach item [dict get $scene items] { dict set others $corner [lindex $item 0] 1 }
  }
  set captured 0
  set lines {}
  foreach result $results {
    lassign $result mode corner code scene
    if {$mode ne "capture"} continue
    incr captured
    foreach {title only} {"all capture endpoints" 0 "endpoints that only the capture mode puts under the margin" 1} {
      set classes [dict create]
      set under 0
      set below 0
      foreach item [dict get $scene items] {
        lassign $item endpoint slack class
        if {$only && [dict exists $others $corner $endpoint]} continue
        if {![dict exists $classes $class]} { dict set classes $class [list 0 0 1e9 ""] }
        lassign [dict get $classes $class] n m worst at
        incr n
        incr under
        if {$slack < 0} { incr m; incr below }
        if {$slack < $worst} { set worst $slack; set at $endpoint }
        dict set classes $class [list $n $m $worst $at]
      }
      lappend lines "" "Hold in mode capture, corner $corner, [dict get $scene parasitics], $title: $under under $margin ps, $below under 0 ps"
      lappend lines [format "  %-40s %7s %7s %9s  %s" class "<$margin" "<0" worst "worst endpoint"]
      set rows {}
      dict for {class entry} $classes { lappend rows [concat [list $class] $entry] }
      foreach row [lsort -integer -decreasing -index 1 $rows] {
        lassign $row class n m worst at
        lappend lines [format "  %-40s %7d %7d %9.1f  %s" $class $n $m $worst $at]
      }
    }
  }
  if {!$captured} { check::fail "no capture mode among the modes $check::modes" }
  set text [join $lines "\n"]
  puts $text
  check::write_file [file join $check::out capture_hold.txt] $text
  puts "check: wrote [file join $check::out capture_hold.txt]"
  exit $failed
}

# One corner
lassign [check::scene] mode corner
check::read_layout
check::read_libraries $corner
if {$estimate eq "placement"} {
  source [file join $check::platform setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimates"
} elseif {$estimate ne ""} {
  check::fail "CHECK_ESTIMATE must be placement or empty, not $estimate"
} else {
  check::read_parasitics $corner
  set parasitics "extracted parasitics"
}
check::read_constraints $mode $corner
if {$estimate eq ""} {
  check::read_parasitics $corner
  check::require_annotation
} else {
  estimate_parasitics -placement
}
set ps [expr {[sta::unit_scale time] / 1e-12}]

# The tree of each register and macro, from its clock pin up to the root multiplexer
proc flow_fail {message} { check::fail $message }
source [file join $check::root flow scan_legs.tcl]
set block [ord::get_db_block]
proc tree_of {cell_name} {
  global block
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} { return "?" }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || $clock eq ""} { set clock [$inst findITerm clk] }
  if {$clock eq "NULL" || $clock eq ""} { return "?" }
  set root [tree_root $clock]
  if {[regexp {u_(link|div2|div4|pclk)_mux} $root -> tree]} { return $tree }
  return "?"
}

proc port_group {name} {
  if {[regexp {^(lnk|agt[0-3]|apb|scan_in|scan_out|scan_en|div_sync)} $name -> group]} { return $group }
  return $name
}

proc end_class {pin} {
  if {[get_property $pin is_port]} { return "out [port_group [get_full_name $pin]]" }
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set tree [tree_of [get_full_name $cell]]
  if {$master ne "NULL" && [$master isBlock]} { return "sram $tree" }
  return "$tree [get_property $pin lib_pin_name]"
}

proc start_class {pin} {
  if {[get_property $pin is_port]} { return "in [port_group [get_full_name $pin]]" }
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set tree [tree_of [get_full_name $cell]]
  if {$master ne "NULL" && [$master isBlock]} { return "sram $tree" }
  return $tree
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$margin / $ps}]]
set items {}
foreach path $paths {
  set slack [expr {[get_property $path slack] * $ps}]
  set endpoint [get_full_name [get_property $path endpoint]]
  set class "[start_class [get_property $path startpoint]] -> [end_class [get_property $path endpoint]]"
  lappend items [list $endpoint $slack $class]
}
set scene [dict create mode $mode corner $corner parasitics $parasitics items $items]
check::write_file [file join $check::out capture_hold "${mode}_$corner.tcl"] $scene
