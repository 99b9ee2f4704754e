# Timing models of the hand-off against the block
#
# For each mode and corner, one session times the flat block on extracted parasitics with the mode's constraints
# as the models are written (without the boundary drivers), and another times the model of that mode and corner as
# one cell behind a wrapper with the block's ports, with propagated clocks at its pins, the block's loads and its
# derates, as a top reads it. Both sessions measure the same figures at every port of the groups:
#   input_setup   data delay from the pin to the register, less the capture clock's latency, plus the setup time
#   input_hold    capture clock latency plus the hold time, less the shortest data delay from the pin
#   output_late   latest arrival at the pin after the launching clock edge
#   output_early  earliest arrival at the pin after the launching clock edge
# The scan_in group is the only one with input figures in shift mode, whose constraints leave the
# scan flops' D pins untimed. The capture mode times every D pin and leaves scan_en free, so there every group
# has its figures, scan_en included.
# The check fails where the worst figure of a port group differs between the two by more than the tolerance, where
# a port has a figure in one and not in the other, and where anything cannot be read.
#
# Environment: CHECK_MODELS (folder of dcoh.lef and dcoh_MODE_CORNER.lib, default build/handoff), CHECK_LAYOUT,
# CHECK_SPEF_DIR (default: the check extracts its own parasitics), CHECK_MODES, CHECK_CORNERS, CHECK_OUT,
# CHECK_TOLERANCE_PS (default 2.0) and CHECK_TOLERANCE_PCT (default 0.5, of the block's figure): the larger holds.

set script [file normalize [info script]]
source [file join [file dirname $script] check_session.tcl]

set models [expr {[info exists ::env(CHECK_MODELS)] ? $::env(CHECK_MODELS) : "build/handoff"}]
set tolerance_ps [expr {[info exists ::env(CHECK_TOLERANCE_PS)] ? $::env(CHECK_TOLERANCE_PS) : 2.0}]
set tolerance_pct [expr {[info exists ::env(CHECK_TOLERANCE_PCT)] ? $::env(CHECK_TOLERANCE_PCT) : 0.5}]
if {![info exists ::env(CHECK_SPEF_DIR)]} { set check::spef_dir [file join $check::out timing_model none] }
set groups {lnk lnk_* agt0 agt0_* agt1 agt1_* agt2 agt2_* agt3 agt3_* apb apb_* scan_in scan_in* scan_out scan_out* scan_en scan_en}
set figures {input_setup max input_hold max output_late max output_early min}

# Figures that the block must give in the capture mode, by group
set both {input_setup input_hold output_late output_early}
set inputs {input_setup input_hold}
set outputs {output_late output_early}
set required [dict create capture [dict create lnk $both agt0 $both agt1 $both agt2 $both agt3 $both apb $both \
    scan_in $inputs scan_out $outputs scan_en $inputs]]

proc model_file {mode corner} {
  return [file join $::models dcoh_${mode}_$corner.lib]
}

proc record_file {mode corner role} {
  return [file join $check::out timing_model ${mode}_${corner}_$role.tcl]
}

proc read_text {path} {
  if {![file exists $path]} { check::fail "no $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Keep the worse of two figures at a port: the larger, or the smaller for output_early
proc keep {var port figure value where} {
  upvar $var ports
  set worse [dict get $::figures $figure]
  if {[dict exists $ports $port $figure]} {
    set old [lindex [dict get $ports $port $figure] 0]
    if {($worse eq "max" && $value <= $old) || ($worse eq "min" && $value >= $old)} return
  }
  dict set ports $port $figure [list $value $where]
}

# The four figures at every port of the groups in ps, from the loaded design, and the clocks that capture each input.
# Path ends give their times in seconds.
proc measure_ports {} {
  set ports [dict create]
  foreach {group pattern} $::groups {
    foreach port [get_ports -quiet $pattern -filter "direction == input"] {
      set name [get_full_name $port]
      foreach side {max min} figure {input_setup input_hold} {
        set ends [sta::find_timing_paths -path_delay $side -from $port -group_path_count 100000000 -endpoint_path_count 1]
        foreach end $ends {
          if {![$end is_check] && ![$end is_gated_clock]} continue
          set start [lindex [$end points] 0]
          set delay [expr {[$end data_arrival_time] - [$start arrival]}]
          set clock [expr {[$end target_clk_delay] + ($side eq "max" ? 1 : -1) * [$end check_crpr]}]
          if {$side eq "max"} {
            set value [expr {$delay - $clock + [$end margin]}]
          } else {
            set value [expr {$clock + [$end margin] - $delay}]
          }
          keep ports $name $figure [expr {$value * 1e12}] [get_full_name [$end pin]]
          dict set ports $name clocks [get_name [$end target_clk]] 1
        }
      }
    }
    foreach port [get_ports -quiet $pattern -filter "direction == output"] {
      set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
      foreach side {max min} figure {output_late output_early} {
        set path [sta::vertex_worst_arrival_path $vertex $side]
        if {$path in {NULL {}}} continue
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} continue
        set arrival [$path arrival]
        if {abs($arrival) > 1e-6} continue
        set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        keep ports [get_full_name $port] $figure [expr {($arrival - $edge) * 1e12}] $clock
      }
    }
  }
  return $ports
}

proc group_of {port} {
  foreach {group pattern} $::groups {
    if {[string match $pattern $port]} { return $group }
  }
  return ""
}

# The worst figure of a group in one view: {ps port where}, empty if none
proc worst_of {ports group figure} {
  set worse [dict get $::figures $figure]
  set best ""
  dict for {port entries} $ports {
    if {[group_of $port] ne $group || ![dict exists $entries $figure]} continue
    lassign [dict get $entries $figure] value where
    if {$best eq "" || ($worse eq "max" && $value > [lindex $best 0]) || ($worse eq "min" && $value < [lindex $best 0])} {
      set best [list $value $port $where]
    }
  }
  return $best
}

# Whole check: both sessions for each mode and corner, then the comparison
if {![info exists ::env(CHECK_SCENE)]} {
  check::extract_if_needed
  set failed 0
  set rows {}
  set scenes {}
  foreach mode [check::mode_names] {
    foreach corner $check::corners {
      set model [model_file $mode $corner]
      if {![file exists $model]} { check::fail "no timing model $model" }
      set records {}
      foreach role {block model} {
        set record [record_file $mode $corner $role]
        file delete $record
        puts "check: timing model, mode $mode, corner $corner, $role"
        set ::env(CHECK_SCENE) "$mode:$corner:$role"
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $check::threads -exit $script >@ stdout 2>@ stderr} message options]
        unset ::env(CHECK_SCENE)
        if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} { puts "check: $message" }
        if {$status || ![file exists $record]} { check::fail "mode $mode corner $corner: the $role session gave no result ($record)" }
        dict set records $role [read_text $record]
      }
      set block [dict get $records block]
      set model_ports [dict get $records model]

      # Every port with a figure in one view must have it in the other
      set missing {}
      foreach {one other label} [list $block $model_ports "the model lacks" $model_ports $block "the block lacks"] {
        dict for {port entries} $one {
          dict for {figure -} $entries {
            if {$figure eq "clocks"} continue
            if {![dict exists $other $port $figure]} { lappend missing "$label $figure at $port" }
          }
        }
      }
      if {[llength $missing]} {
        set failed 1
        puts "  FAIL: mode $mode corner $corner: [llength $missing] port figures are in one view only, first: [lindex $missing 0]"
      }

      # Every figure that the mode requires, in the block's view
      if {[dict exists $required $mode]} {
        dict for {group names} [dict get $required $mode] {
          foreach figure $names {
            if {[worst_of $block $group $figure] eq ""} {
              set failed 1
              puts "  FAIL: mode $mode corner $corner group $group: the block gives no $figure"
            }
          }
        }
      }

      # The worst figure of each group in both views, and the largest difference at any one port
      foreach {group pattern} $groups {
        dict for {figure worse} $figures {
          set block_best [worst_of $block $group $figure]
          set model_best [worst_of $model_ports $group $figure]
          if {$block_best eq "" && $model_best eq ""} continue
          if {$block_best eq "" || $model_best eq ""} {
            set failed 1
            puts "  FAIL: mode $mode corner $corner group $group: $figure only in the [expr {$block_best eq "" ? "model" : "block"}]"
            continue
          }
          set spread 0.0
          set spread_port ""
          dict for {port entries} $block {
            if {[group_of $port] ne $group || ![dict exists $entries $figure] || ![dict exists $model_ports $port $figure]} continue
            set gap [expr {abs([lindex [dict get $model_ports $port $figure] 0] - [lindex [dict get $entries $figure] 0])}]
            if {$gap > $spread} { set spread $gap; set spread_port $port }
          }
          set difference [expr {[lindex $model_best 0] - [lindex $block_best 0]}]
          set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs([lindex $block_best 0]))}]
          set pass [expr {abs($difference) <= $allowed}]
          if {!$pass} {
            set failed 1
            puts [format "  FAIL: mode %s corner %s group %s %s: model %.1f ps, block %.1f ps (%s), %+.1f ps against %.1f allowed" \
                $mode $corner $group $figure [lindex $model_best 0] [lindex $block_best 0] [lindex $block_best 1] $difference $allowed]
          }
          lappend rows [list $mode $corner $group $figure {*}$block_best [lindex $model_best 0] [lindex $model_best 1] \
              $difference $allowed $spread $spread_port $pass]
        }
      }
      lappend scenes [list $mode $corner [dict size $block] [dict size $model_ports] [llength $missing]]
    }
  }

  # The table, and the same as JSON
  puts ""
  puts [format "%-6s %-6s %-5s %-13s %9s %9s %8s %8s %9s  %-6s %s" mode corner group figure block model diff allowed "any port" result "block's worst port"]
  set items {}
  foreach row $rows {
    lassign $row mode corner group figure block_ps block_port block_where model_ps model_port difference allowed spread spread_port pass
    puts [format "%-6s %-6s %-5s %-13s %9.1f %9.1f %+8.1f %8.1f %9.1f  %-6s %s" $mode $corner $group $figure $block_ps $model_ps \
        $difference $allowed $spread [expr {$pass ? "pass" : "FAIL"}] $block_port]
    lappend items [check::jo [list mode [check::js $mode] corner [check::js $corner] group [check::js $group] figure [check::js $figure] \
        block_ps [check::jn $block_ps] block_port [check::js $block_port] block_at [check::js $block_where] \
        model_ps [check::jn $model_ps] model_port [check::js $model_port] difference_ps [check::jn $difference] \
        allowed_ps [check::jn $allowed] largest_port_difference_ps [check::jn $spread] largest_at [check::js $spread_port] \
        pass [check::jb $pass]]]
  }
  set counts {}
  foreach scene $scenes {
    lassign $scene mode corner block_count model_count missing
    puts "check: mode $mode corner $corner: figures at $block_count ports of the block and $model_count of the model, $missing in one only"
    lappend counts [check::jo [list mode [check::js $mode] corner [check::js $corner] block_ports $block_count model_ports $model_count one_only $missing]]
  }
  set json [file join $check::out timing_model.json]
  check::write_file $json [check::jo [list pass [check::jb [expr {!$failed}]] models [check::js $models] \
      tolerance_ps [check::jn $tolerance_ps] tolerance_pct [check::jn $tolerance_pct] scenes [check::ja $counts] groups [check::ja $items]]]
  puts "check: wrote $json"
  if {$failed} {
    puts "TIMING MODEL FAIL"
    exit 1
  }
  puts "TIMING MODEL PASS"
  exit 0
}

# One session: the block, or its model as one cell
lassign [split $::env(CHECK_SCENE) :] mode corner role
set ::dcoh_no_drivers 1
set sdc [file join $check::out timing_model ${mode}_${corner}_block.sdc]

if {$role eq "block"} {
  check::open_scene $mode $corner
  # The constraints as read, for the clocks, loads and derates of the model's session
  file mkdir [file dirname $sdc]
  write_sdc -digits 6 $sdc
  set ports [measure_ports]
} else {
  set lef [file join $models dcoh.lef]
  set model [model_file $mode $corner]
  set netlist [file rootname [check::layout_file]].v
  read_lef [file join $check::platform lef asap7_tech_1x_201209.lef]
  if {![file exists $lef]} { check::fail "no $lef" }
  read_lef $lef
  if {![file exists $model]} { check::fail "no $model" }
  read_liberty $model
  if {[llength [get_lib_cells -quiet */dcoh]] != 1} { check::fail "$model has no cell dcoh" }

  # A wrapper with the block's ports, from the port declarations of the block's netlist
  set declarations {}
  set names {}
  foreach line [split [read_text $netlist] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  if {![llength $names]} { check::fail "no port declarations in $netlist" }
  set wrapper [file join $check::out timing_model wrapper.v]
  set connections [join [lmap name $names { format "    .%s(%s)" $name $name }] ",\n"]
  check::write_file $wrapper "module dcoh_wrapper ([join $names {, }]);\n[join $declarations \n]\n  dcoh u_dcoh (\n$connections\n  );\nendmodule"
  read_verilog $wrapper
  link_design dcoh_wrapper

  # The block's clocks at their pins, its loads and its derates. A generated clock of the block stands for the clock
  # at its source pin, which is the clock pin that the model relates its arcs to.
  set text [read_text $sdc]
  set primary [dict create]
  set sources [dict create]
  foreach line [split $text \n] {
    if {[regexp {^create_clock\s.*-name (\S+).*\[get_ports \{?([^\]\}]+)\}?\]} $line -> clock port]} {
      eval $line
      dict set primary $clock $clock
      dict set sources [string trim $port] $clock
    } elseif {[regexp {^set_load\s} $line]} {
      eval $line
    } elseif {[regexp {^set_timing_derate\s} $line] && ![string match {*\[*} $line]} {
      eval $line
    }
  }
  foreach line [split $text \n] {
    if {[regexp {^create_generated_clock\s.*-name (\S+).*-source \[get_ports \{?([^\]\}]+)\}?\]} $line -> clock port]} {
      if {![dict exists $sources [string trim $port]]} { check::fail "generated clock $clock: no clock at its source $port" }
      dict set primary $clock [dict get $sources [string trim $port]]
    }
  }
  if {![dict size $sources]} { check::fail "no clock in $sdc" }

  # Propagated, as at a top after its tree: with ideal clocks the timer takes the model's own clock tree out of its arcs
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  # Each input against the clocks that capture it in the block
  set delays 0
  dict for {port entries} [read_text [record_file $mode $corner block]] {
    if {![dict exists $entries clocks]} continue
    set add {}
    foreach clock [lsort -unique [lmap name [dict keys [dict get $entries clocks]] { dict get $primary $name }]] {
      set_input_delay 0 -clock $clock {*}$add [get_ports $port]
      set add -add_delay
      incr delays
    }
  }
  if {!$delays} { check::fail "the block's record gives no input a capture clock" }
  set ports [measure_ports]
}

check::write_file [record_file $mode $corner $role] $ports
puts "check: $role, mode $mode, corner $corner: figures at [dict size $ports] ports"
exit 0
