# Slow and fast corners

# Name the kit's views of one corner, macros last
proc corner_libraries {corner} {
  global platform thresholds macro_cells
  set files {}
  foreach vt $thresholds {
    set name [string map {R RVT L LVT SL SLVT} $vt]
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro $macro_cells {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# Read the fast views beside the slow ones and time the layout at both.
# The macros have one view, which both scenes share.
foreach file [lrange [corner_libraries FF] 0 end-[llength $macro_cells]] {
  read_liberty $file
}
# Time the three modes at both corners: the functional mode, scan shift and scan capture, both with every
# register on scan_clk
set_mode func
set_mode shift
set_mode capture
define_scene SS -mode func -liberty [corner_libraries SS]
define_scene FF -mode func -liberty [corner_libraries FF]
define_scene SS_shift -mode shift -liberty [corner_libraries SS]
define_scene FF_shift -mode shift -liberty [corner_libraries FF]
define_scene SS_capture -mode capture -liberty [corner_libraries SS]
define_scene FF_capture -mode capture -liberty [corner_libraries FF]
set_mode func
set test_sdc_files {shift constraints/dcoh_shift.sdc capture constraints/dcoh_capture.sdc}

# Report setup and hold at each corner by clock, and the clock arrivals at the slow corner
proc report_corners {stage} {
  global report_dir
  set channel [open $report_dir/${stage}_corners.txt w]
  foreach scene {SS FF SS_shift FF_shift SS_capture FF_capture} {
    with_output_to_variable table { report_check_types -scenes $scene -max_delay -min_delay -digits 1 }
    puts $channel "corner $scene"
    puts $channel $table
    foreach line [split $table "\n"] {
      if {[regexp {^(clk_\S+|pclk|scan_clk)\s+(-?[0-9.]+)} $line -> clock slack]} {
        lappend slacks($scene,$clock) $slack
      }
    }
    foreach clock {clk_link clk_div2 clk_div4 pclk scan_clk} {
      if {[info exists slacks($scene,$clock)]} {
        lassign $slacks($scene,$clock) hold setup
        puts "flow: $stage $scene [format {%-9s setup %8.1f hold %8.1f} $clock $setup $hold]"
      }
    }
  }
  close $channel
  report_clock_latency -scenes SS -digits 1 > $report_dir/${stage}_latency_SS.txt
  report_clock_latency -scenes FF -digits 1 > $report_dir/${stage}_latency_FF.txt
  report_clock_skew -scenes SS -digits 1 > $report_dir/${stage}_skew_SS.txt
}

# Read the functional constraints and leave the test controls without hold checks there.
# scan_mode and scan_en are static in use and sign-off holds them by case analysis in every mode, so hold
# checks from them to the clock gates and multiplexers would only pad their nets with buffers.
# Behind the tree the shift and capture constraints are read as well, so that repair sees every register on
# scan_clk, with the chains' links in shift and every D pin in capture.
proc read_layout_constraints {} {
  global test_sdc_files
  set_mode func
  # The clock multiplexers' select is scan_mode, static in use, and sign-off holds it by case analysis. Left free,
  # its input delay on clk_link reaches every register clock pin through the multiplexers' select arcs as a late
  # clk_link arrival, which the port budgets' mean arrival then averages in: the reference pin it picks can be one
  # whose clock arrival is not the tree's, and every port path is then timed hundreds of ps off.
  set_disable_timing -from A2 -to Y [get_cells u_clkgen.*_mux.u_cell]
  set_disable_timing -from B2 -to Y [get_cells u_clkgen.*_mux.u_cell]
  read_constraints
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {mode file} $test_sdc_files {
      with_output_to_variable messages { read_sdc -mode $mode $file }
      puts -nonewline $messages
      if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]} {
        flow_fail "names in $file match nothing"
      }
      puts "flow: $mode constraints read"
    }
  }
}
