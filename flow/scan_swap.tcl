# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_swapped 0
set scan_present 0
set scan_refused {}
set scan_area_before 0
set scan_area_after 0

# Swap each plain flop for the scan flop of the same size and Vt
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    set scan_name "SDFH${size}_ASAP7_75t_${vt}"
    set scan_master [$scan_db findMaster $scan_name]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      lappend scan_refused "[$inst getName] ($master_name: no $scan_name in the libraries read)"
      continue
    }
    set scan_area_before [expr {$scan_area_before + [$master getWidth] * [$master getHeight]}]

    # Rebuild the flop under its own name and place
    # swapMaster refuses a master with more pins (ODB-0045 termSize), so
    # the scan flop takes the old one's name, location and D, CLK and QN
    # nets, and SI and SE stay open for the stitch.
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL" && $net ne ""} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    set scan_area_after [expr {$scan_area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
    incr scan_swapped
  } elseif {[regexp {^SDFH} $master_name]} {
    incr scan_present
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    # Flops without a scan twin (Q-output, negative edge, asynchronous
    # set or reset) and latches would stay off the chains.
    lappend scan_refused "[$inst getName] ($master_name: no scan twin)"
  }
}

# Open every clock gate in scan mode
# Gates inferred from register enables come with SE tied low, and they
# would hold their flops still during shift.
set scan_mode_port [$scan_block findBTerm scan_mode]
if {$scan_mode_port eq "NULL" || $scan_mode_port eq ""} {
  error "scan swap: port scan_mode is missing"
}
set scan_mode_net [$scan_mode_port getNet]
set scan_gates_tied 0
set scan_gates_open 0
set scan_ties {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 1
  if {$net ne "NULL" && $net ne ""} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
        dict set scan_ties [$net getName] $net
      }
    }
  }
  if {$tied} {
    if {$net ne "NULL" && $net ne ""} {
      $test_enable disconnect
    }
    $test_enable connect $scan_mode_net
    incr scan_gates_tied
  } else {
    incr scan_gates_open
  }
}

# Remove tie cells left without a load
dict for {name net} $scan_ties {
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Report the swap
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_area_added [expr {double($scan_area_after - $scan_area_before) / $scan_dbu / $scan_dbu}]
puts "scan swap: $scan_swapped flops swapped to SDFH, $scan_present already scan flops"
puts [format "scan swap: cell area grew by %.1f um2" $scan_area_added]
puts "scan swap: $scan_gates_tied clock gates moved from a tie to scan_mode, $scan_gates_open already driven"
if {[llength $scan_refused] > 0} {
  foreach line [lrange $scan_refused 0 49] {
    puts "scan swap: not swapped: $line"
  }
  error "scan swap: [llength $scan_refused] sequential cells cannot join a scan chain"
}
if {$scan_swapped + $scan_present == 0} {
  error "scan swap: the design holds no flop to swap"
}
