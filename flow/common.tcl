# Layout session set-up

source flow/settings.tcl

# Paths of this run
set build_dir $::env(DCOH_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set sdc_file constraints/dcoh_func.sdc

# Read the technology, the cells of every threshold and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}

# Read the slow corner, the one that the layout is timed at
foreach vt $thresholds {
  set name [string map {R RVT L LVT SL SLVT} $vt]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_211120.lib.gz
  }
}
foreach macro $macro_cells {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Write a stage's database and DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "flow: wrote $build_dir/$name.odb and $build_dir/$name.def"
}

# Stop the run with a message
proc flow_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

# Instances of block masters whose names match a pattern
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Read the constraints and stop on a name that matches nothing
proc read_constraints {} {
  global sdc_file
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched > 0} {
    flow_fail "$unmatched names in $sdc_file match nothing"
  }
  puts "flow: constraints read, every name matched"
}

# Stop on an endpoint or clock pin that nothing times. Pins left open on purpose (the scan inputs of flops
# before the chains are stitched) are counted apart, and only with open_allowed set. Input ports that drive
# nothing are counted apart too, since the timer lists them once their delays have a reference pin.
proc check_timed {stage {open_allowed 0}} {
  global report_dir
  set block [ord::get_db_block]
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
  set channel [open $report_dir/${stage}_check_setup.txt w]
  puts -nonewline $channel $report
  close $channel
  set untimed 0
  set open 0
  set unread 0
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
      continue
    }
    set cut [string last / $pin]
    if {$cut < 0} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && $bterm ne "" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        incr unread
        continue
      }
    }
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst ne "NULL" && $inst ne ""} {
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] in {NULL {}}} {
        incr open
        continue
      }
    }
    incr untimed
  }
  if {[regexp {There are \d+ (unclocked|register|generated)} $report]} {
    incr untimed
  }
  if {$untimed > 0 || ($open > 0 && !$open_allowed)} {
    flow_fail "$untimed untimed endpoints or clock pins and $open open inputs (see $report_dir/${stage}_check_setup.txt)"
  }
  puts "flow: every endpoint is timed ($open inputs left open for the scan chains, $unread unread input ports)"
}

# Connect every supply pin and stop if one is left open
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "flow: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are unconnected"
  }
  puts "flow: every supply pin is connected"
}

# Report setup and hold by clock, the worst paths and a summary for the run table
proc report_stage_timing {stage} {
  global report_dir
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/${stage}_hold.txt
  report_checks -path_delay max -format end -group_path_count 40 -digits 1 > $report_dir/${stage}_endpoints.txt
  set channel [open $report_dir/${stage}_summary.txt w]
  foreach clock {clk_link clk_div2 clk_div4 pclk} {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
      set worst none
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      set line [format "%-9s %-5s wns %8s tns %10.1f endpoints %d" $clock $name $worst $total [llength $paths]]
      puts $channel $line
      puts "flow: $stage $line"
    }
  }
  close $channel
}

# Repair hold with the kit's hold buffers allowed, and bar them again for every later step
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}
