# Timing model and clock latencies of one mode and corner, in a session of its own
#
# One corner a session: with several corners loaded, a view gets the slow corner's clock-to-output, which hides hold
# misses at the top. The constraints are read without the boundary drivers (::dcoh_no_drivers), because
# write_timing_model would count the driver of the clock port into every arc, and the top puts its own drivers there.

source scripts/check_session.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set check::out $out/work
read_db $::env(HANDOFF_DB)
check::read_libraries $corner
read_spef $out/dcoh_$corner.spef
set ::dcoh_no_drivers 1
check::read_constraints $mode $corner

# Read the parasitics again, since the constraints asked for arrivals before their loads were set
read_spef $out/dcoh_$corner.spef
check::require_annotation

# write_timing_model leaves out exceptions with -to, so the shift mode's false path into the scan flops' D pins
# (constraints/dcoh_shift.sdc) would come back in the model as arcs that the block does not time. The same paths are
# taken out here as the flops' setup and hold arcs from CLK to D, which the model honours.
if {$mode eq "shift"} {
  set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
  if {![llength $scan_flops]} { check::fail "no scan flop in the layout" }
  set_disable_timing -from CLK -to D $scan_flops
  puts "handoff: CLK to D arcs of [llength $scan_flops] scan flops left out of the shift model, as the constraints do"
}

# The model
write_timing_model -library_name dcoh_${mode}_$corner -cell_name dcoh $out/dcoh_${mode}_$corner.lib
puts "handoff: wrote $out/dcoh_${mode}_$corner.lib"

# Clock latency at the sinks of each clock, from the clock pin of the block: the register and SRAM clock pins that the
# port budgets count from, each midway between its early and late arrival, as the budgets count it (clock gates are
# left out). The early and late figures are the earliest early and the latest late arrival at the same pins, derates
# included.
set ps [expr {[sta::unit_scale time] / 1e-12}]
set rows {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_name $clock]
  set found [::clock_arrival::sinks $name]
  if {[dict size $found] != 1} { check::fail "clock $name: expected the sinks of one corner, got [dict size $found]" }
  set pins [lindex $found 1]
  if {![dict size $pins]} { check::fail "clock $name reaches no sink" }
  set values [lsort -real [dict values $pins]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set early ""
  set late ""
  dict for {pin value} $pins {
    set low [expr {[get_property $pin arrival_min_rise] - $rise}]
    set high [expr {[get_property $pin arrival_max_rise] - $rise}]
    if {$early eq "" || $low < [lindex $early 0]} { set early [list $low [get_full_name $pin]] }
    if {$late eq "" || $high > [lindex $late 0]} { set late [list $high [get_full_name $pin]] }
  }
  lappend rows [list $name [dict size $pins] [lindex $values 0] $mean [lindex $values end] {*}$early {*}$late]
}

set file $out/latency_${mode}_$corner.tsv
set channel [open $file w]
puts $channel [join {mode corner clock sinks min_ps mean_ps max_ps early_ps early_pin late_ps late_pin} \t]
foreach row $rows {
  lassign $row name count low mean high early early_pin late late_pin
  puts $channel [join [list $mode $corner $name $count {*}[lmap value [list $low $mean $high $early] { format %.1f [expr {$value * $ps}] }] \
      $early_pin [format %.1f [expr {$late * $ps}]] $late_pin] \t]
}
close $channel
puts "handoff: wrote $file"
