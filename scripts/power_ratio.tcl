# Idle-to-full standard-cell power

set script [file normalize [info script]]
source [file join [file dirname $script] check_session.tcl]

set ratio_limit_pct 15.0
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
set mode [lindex [check::mode_names] 0]
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : [file join $check::out power]}]

# Bench runs and the FIGURE lines that bound their windows
set runs {idle {idle_start_ns idle_end_ns} workload {workload_start_ns workload_end_ns}}

proc run_file {run suffix} {
  set variable "POWER_[string toupper $run]_[string toupper [string range $suffix 1 end]]"
  if {[info exists ::env($variable)]} { return $::env($variable) }
  return [file join $::power_dir $run$suffix]
}

proc figure {log name} {
  if {![file exists $log]} { check::fail "no simulation log $log" }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*FIGURE\\s+$name\\s+(\[0-9.eE+-\]+)\\s*$" $text -> value]} {
    check::fail "$log prints no FIGURE $name"
  }
  return $value
}

# Read the dump's time unit and the scope of the design under test from its header
proc dump_header {vcd} {
  if {![file exists $vcd]} { check::fail "no dump $vcd" }
  set channel [open $vcd]
  set header ""
  while {[gets $channel line] >= 0} {
    append header $line "\n"
    if {[string match {*$enddefinitions*} $line]} break
  }
  close $channel
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> number unit]} {
    check::fail "$vcd has no timescale"
  }
  set ticks_per_ns [expr {1.0 / ($number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]
  set stack {}
  set scope ""
  foreach token [regexp -all -inline {\$scope\s+\w+\s+\S+|\$upscope} $header] {
    if {$token eq {$upscope}} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set name [lindex $token 2]
    lappend stack $name
    if {$name eq "dut" && $scope eq ""} { set scope [join $stack /] }
  }
  if {[info exists ::env(POWER_SCOPE)]} { set scope $::env(POWER_SCOPE) }
  if {$scope eq ""} { check::fail "$vcd holds no scope named dut" }
  return [list $ticks_per_ns $scope]
}

# Whole check: one session for each run, then the ratio
if {![info exists ::env(CHECK_SCENE)]} {
  check::extract_if_needed
  set results [dict create]
  foreach {run -} $runs {
    puts "check: power of the $run run, mode $mode, corner $corner"
    set record [file join $check::out power "$run.tcl"]
    file delete $record
    set ::env(CHECK_SCENE) "$mode:$corner:$run"
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $check::threads -exit $script >@ stdout 2>@ stderr} message options]
    unset ::env(CHECK_SCENE)
    if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} { puts "check: $message" }
    if {$status || ![file exists $record]} { check::fail "the $run run gave no power" }
    set channel [open $record]
    dict set results $run [read $channel]
    close $channel
  }

  set idle [dict get $results idle]
  set workload [dict get $results workload]
  set ratio [expr {100.0 * [dict get $idle standard_mw] / [dict get $workload standard_mw]}]
  set pass [expr {$ratio <= $ratio_limit_pct}]
  puts ""
  puts "Standard-cell power, mode $mode, corner $corner (mW)"
  puts [format "%-10s %10s %10s %10s %10s %10s %10s %9s" run window_ns sequential combinational clock standard macro annotated]
  foreach {run -} $runs {
    set entry [dict get $results $run]
    dict with entry {
      puts [format "%-10s %10.1f %10.4f %10.4f %10.4f %10.4f %10.4f %8.1f%%" $run [expr {$end_ns - $start_ns}] \
          $sequential_mw $combinational_mw $clock_mw $standard_mw $macro_mw $annotated_pct]
    }
  }
  puts [format "idle to full %.2f%%, limit %.0f%%" $ratio $ratio_limit_pct]

  set parts {}
  foreach {run -} $runs {
    set entry [dict get $results $run]
    set pairs {}
    foreach key {start_ns end_ns sequential_mw combinational_mw clock_mw standard_mw macro_mw annotated_pct} {
      lappend pairs $key [check::jn [dict get $entry $key] 5]
    }
    lappend parts $run [check::jo [concat [list dump [check::js [dict get $entry dump]]] $pairs]]
  }
  set json [file join $check::out power.json]
  check::write_file $json [check::jo [concat [list mode [check::js $mode] corner [check::js $corner] \
      ratio_pct [check::jn $ratio 3] limit_pct [check::jn $ratio_limit_pct 1] pass [check::jb $pass]] $parts]]
  puts "check: wrote $json"
  if {!$pass} {
    puts [format "FAIL: idle power is %.2f%% of full load, over %.0f%%" $ratio $ratio_limit_pct]
    puts "POWER FAIL"
    exit 1
  }
  puts "POWER PASS"
  exit 0
}

# One run
lassign [split $::env(CHECK_SCENE) :] mode corner run
set vcd [run_file $run .vcd]
set log [run_file $run .log]
lassign [dict get $runs $run] start_name end_name
set start_ns [figure $log $start_name]
set end_ns [figure $log $end_name]
if {$end_ns <= $start_ns} { check::fail "the $run window ends at $end_ns ns, before it starts at $start_ns ns" }
lassign [dump_header $vcd] ticks_per_ns scope
check::open_scene $mode $corner

# Read the window's activity, taking every pin from the dump
check::note "reading $vcd from $start_ns to $end_ns ns under $scope"
read_vcd -scope $scope -begin_time [expr {wide(round($start_ns * $ticks_per_ns))}] -end_time [expr {wide(round($end_ns * $ticks_per_ns))}] $vcd

# Count the pins whose activity came from the dump
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set total 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S.*?)\s+(\d+)\s*$} $line -> source count]} {
    incr total $count
    if {[string match -nocase *unannotated* $source]} { incr unannotated $count }
  }
}
if {$total == 0} { check::fail "the activity report could not be read: $annotation" }
set annotated_pct [expr {100.0 * ($total - $unannotated) / $total}]
check::note [format "%.1f%% of %d pins have activity from the dump" $annotated_pct $total]
if {$annotated_pct < 95.0} { check::fail [format "only %.1f%% of the pins have activity from the dump" $annotated_pct] }

# Split the power into its groups: total, sequential, combinational, clock, macro and pad, each with four figures
set groups [sta::design_power [sta::cmd_corner]]
if {[llength $groups] != 24} { check::fail "the power report has [llength $groups] figures, not 24" }
foreach {name index} {total 0 sequential 1 combinational 2 clock 3 macro 4 pad 5} {
  set watts($name) [lindex $groups [expr {$index * 4 + 3}]]
}
set standard [expr {$watts(sequential) + $watts(combinational) + $watts(clock)}]
if {$standard <= 0} { check::fail "the $run run has no standard-cell power" }
set record [dict create dump $vcd start_ns $start_ns end_ns $end_ns \
    sequential_mw [expr {$watts(sequential) * 1e3}] combinational_mw [expr {$watts(combinational) * 1e3}] \
    clock_mw [expr {$watts(clock) * 1e3}] standard_mw [expr {$standard * 1e3}] macro_mw [expr {$watts(macro) * 1e3}] \
    annotated_pct $annotated_pct]
check::note [format "%s run: %.4f mW of standard cells, %.4f mW of macros" $run [expr {$standard * 1e3}] [expr {$watts(macro) * 1e3}]]
check::write_file [file join $check::out power "$run.tcl"] $record
exit 0
