# Constraints of one mode and corner as sign-off reads them, with the worst slack of every pair of clocks
#
# The session reads the layout, the corner's views and the extracted parasitics, and the mode's constraints with
# the boundary drivers, as sign-off does. It writes the constraints as the timer holds them, each exception with
# the file and line that set it, and for each pair of different clocks the worst setup and hold slack, apart for
# paths between registers and paths that start or end at a port.

source scripts/check_session.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set check::out $out/work
read_db $::env(HANDOFF_DB)
check::read_libraries $corner
read_spef $out/dcoh_$corner.spef

# Record every path exception with the clocks or ports that it names and the constraint file line that set it
namespace eval handoff {
  variable exceptions {}
}

proc handoff::site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {{} 0}
}

proc handoff::names {word} {
  set names {}
  foreach item $word {
    if {[regexp {^_[0-9a-f]+_p_} $item] && ![catch {sta::object_type $item} type]} {
      lappend names "[string tolower $type]:[get_name $item]"
    } else {
      lappend names $item
    }
  }
  return $names
}

proc handoff::record {command args} {
  variable exceptions
  lassign [site] file line
  set from {}
  set to {}
  set through {}
  set flags {}
  set value ""
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -from - -rise_from - -fall_from { lappend from {*}[names [lindex $args [incr at]]] }
      -to - -rise_to - -fall_to { lappend to {*}[names [lindex $args [incr at]]] }
      -through - -rise_through - -fall_through { lappend through {*}[names [lindex $args [incr at]]] }
      -group { lappend from {*}[names [lindex $args [incr at]]] }
      -name - -comment { incr at }
      default {
        if {[string match -* $word]} { lappend flags $word } else { set value $word }
      }
    }
  }
  lappend exceptions [list $command [string map [list [pwd]/ {}] $file] $line $flags $value $from $to $through]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    handoff::record %1$s {*}$args
    uplevel 1 [list ::handoff::real_%1$s {*}$args]
  } $command]
}

check::read_constraints $mode $corner
read_spef $out/dcoh_$corner.spef
check::require_annotation
foreach {command value} {set_recovery_removal_checks_enabled 1 set_gated_clk_checks_enabled 1} {
  if {[info commands ::sta::$command] ne ""} { ::sta::$command $value }
}

# The constraints as the timer holds them, port budgets resolved against this layout's clock arrivals
set sdc $out/dcoh_${mode}_$corner.sdc
write_sdc -digits 6 $sdc
puts "handoff: wrote $sdc"

set file $out/exceptions_${mode}_$corner.tsv
set channel [open $file w]
puts $channel [join {command file line flags value from to through} \t]
foreach entry $handoff::exceptions {
  lassign $entry command name line flags value from to through
  puts $channel [join [list $command $name $line [join $flags " "] $value [join $from " "] [join $to " "] [join $through " "]] \t]
}
close $channel
puts "handoff: wrote $file"

# Worst slack of each pair of different clocks, for setup and hold. Path ends give their slack in seconds.
set names [lmap clock [all_clocks] { get_name $clock }]
set file $out/crossings_${mode}_$corner.tsv
set channel [open $file w]
puts $channel [join {mode corner launch capture check paths endpoints slack_ps startpoint endpoint} \t]
foreach launch $names {
  foreach capture $names {
    if {$launch eq $capture} continue
    foreach side {max min} check {setup hold} {
      set ends [sta::find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
          -group_path_count 10000000 -endpoint_path_count 1]
      set worst [dict create]
      set counts [dict create]
      foreach end $ends {
        if {![$end is_check] && ![$end is_output_delay] && ![$end is_path_delay]} continue
        set start [get_property $end startpoint]
        set kind [expr {[$start is_top_level_port] || [[$end pin] is_top_level_port] ? "ports" : "registers"}]
        dict incr counts $kind
        set slack [$end slack]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slack [get_full_name $start] [get_full_name [$end pin]]]
        }
      }
      foreach kind {registers ports} {
        if {![dict exists $worst $kind]} continue
        lassign [dict get $worst $kind] slack start finish
        puts $channel [join [list $mode $corner $launch $capture $check $kind [dict get $counts $kind] \
            [format %.1f [expr {$slack * 1e12}]] $start $finish] \t]
      }
    }
  }
}
close $channel
puts "handoff: wrote $file"
