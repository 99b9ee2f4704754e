# Layout with a buffer chain ahead of one link register

source [file join [file dirname [file normalize [info script]]] ../../scripts/check_session.tcl]
set output $::env(CASE_LAYOUT)
check::open_scene [lindex [check::mode_names] 0] SS 0

# Pick the first link register by name, macros aside
set registers {}
foreach pin [all_registers -clock [get_clocks clk_link] -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {![$master isBlock]} { lappend registers [list [get_full_name $pin] $pin] }
}
if {![llength $registers]} { check::fail "no register on clk_link" }
lassign [lindex [lsort -index 0 $registers] 0] name pin

# Take a two-drive buffer of a flavor that is loaded
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_*] 0]
if {$buffer_cell eq ""} { check::fail "no BUFx2 cell is loaded" }
set buffer_name [get_name $buffer_cell]

# Make room in the fill and keep the routing of every net that the buffers leave alone
remove_fillers
global_route -start_incremental

# Put eight buffers in front of its clock pin, about 100 ps at the slow corner
set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
set units [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$inst getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  insert_buffer -buffer_cell $buffer_name -load_pins $pin -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name case_clock_delay_$index -net_name case_clock_delay_$index
}
check::note "added 8 $buffer_name ahead of $name"

# Legalize and route the new buffers, then write the case's layout
detailed_placement
global_route -end_incremental
detailed_route
file mkdir [file dirname $output]
if {[file extension $output] eq ".def"} { write_def $output } else { write_db $output }
check::note "wrote $output"
exit 0
