# Timing session for the layout checks

namespace eval check {
  variable root [pwd]
  variable platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  variable layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/dcoh/6_final.odb"}]
  variable spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "build/signoff/dcoh/parasitics"}]
  variable out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/dcoh/checks"}]
  variable modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func=constraints/dcoh_func.sdc shift=constraints/dcoh_shift.sdc capture=constraints/dcoh_capture.sdc"}]
  variable corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "SS FF"}]
  variable threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
  variable clock_slew_limits [dict create]
  variable ps 1.0
}

proc check::fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc check::note {message} {
  puts "check: $message"
}

# JSON text, written by hand because the router's Tcl has no JSON package
proc check::js {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc check::jn {value {digits 2}} {
  if {$value eq "" || ![string is double -strict $value]} { return null }
  return [format "%.${digits}f" $value]
}

proc check::jb {value} {
  return [expr {$value ? "true" : "false"}]
}

proc check::jo {pairs} {
  set items {}
  foreach {key value} $pairs { lappend items "[js $key]: $value" }
  return "\{[join $items {, }]\}"
}

proc check::ja {items} {
  return "\[[join $items {, }]\]"
}

proc check::write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel $text
  close $channel
}

proc check::mode_sdc {mode} {
  variable modes
  foreach entry $modes {
    lassign [split $entry =] name files
    if {$name eq $mode} { return [split $files ,] }
  }
  fail "no constraints named for mode $mode"
}

proc check::mode_names {} {
  variable modes
  set names {}
  foreach entry $modes { lappend names [lindex [split $entry =] 0] }
  return $names
}

# Run this script once for each mode and corner in a session of its own.
# One corner a session, because a generated clock's latency mixes corners when several are loaded.
proc check::each_scene {script tag} {
  variable threads
  variable out
  set results {}
  foreach mode [mode_names] {
    foreach corner $check::corners {
      puts "check: $tag, mode $mode, corner $corner"
      set record [file join $out $tag "${mode}_$corner.tcl"]
      file delete $record
      set ::env(CHECK_SCENE) "$mode:$corner"
      set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script >@ stdout 2>@ stderr} message options]
      unset ::env(CHECK_SCENE)
      set code 0
      if {$status} {
        set code 1
        if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} { puts "check: $message" }
      }
      if {![file exists $record]} { fail "mode $mode corner $corner gave no result ($record)" }
      set channel [open $record]
      set scene [read $channel]
      close $channel
      lappend results [list $mode $corner $code $scene]
    }
  }
  return $results
}

proc check::scene {} {
  return [split $::env(CHECK_SCENE) :]
}

# Extract parasitics once when sign-off has left none
proc check::extract_if_needed {} {
  variable spef_dir
  variable out
  variable platform
  set missing 0
  foreach corner $check::corners {
    if {![file exists [file join $spef_dir $corner.spef]]} { set missing 1 }
  }
  if {!$missing} {
    note "parasitics from $spef_dir"
    return
  }
  set spef [file join $out parasitics extracted.spef]
  if {[file exists $spef] && [file mtime $spef] >= [file mtime [layout_file]]} {
    note "parasitics from $spef"
    return
  }
  note "extracting parasitics into $spef"
  read_layout
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  file mkdir [file dirname $spef]
  write_spef $spef
}

proc check::layout_file {} {
  variable layout
  if {[file exists $layout]} { return $layout }
  set def [file rootname $layout].def
  if {[file exists $def]} { return $def }
  fail "no layout at $layout or $def"
}

# The extraction rules hold no via resistance, so take the platform's figures in ohms a cut
proc check::set_cut_resistance {} {
  variable platform
  set channel [open [file join $platform setRC.tcl]]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  foreach {- via kilohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $via]
    if {$layer ne "NULL"} { $layer setResistance [expr {$kilohms * 1000.0}] }
  }
}

proc check::read_layout {} {
  variable platform
  set file [layout_file]
  note "reading $file"
  if {[file extension $file] eq ".odb"} {
    read_db $file
    return
  }
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach flavor {R L SL SRAM} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef [glob -nocomplain [file join $platform lef fake*.lef]] { read_lef $lef }
  read_def $file
}

proc check::masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set found [$master getName] $master
  }
  return $found
}

# Drop the held-open condition of the clock gates' falling arc. Without it a gate whose enable or test enable is
# held at 1 passes no rising edge in the timer, and in shift mode every register behind a gate looks unclocked.
proc check::mended_liberty {path} {
  variable out
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { return $path }
  set copy [file join $out liberty [file tail $path]]
  write_file $copy $text
  return $copy
}

proc check::read_libraries {corner} {
  variable platform
  set folder [file join $platform lib NLDM]
  set masters [masters]
  set flavors {}
  dict for {name master} $masters {
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> tag]} { dict set flavors $tag 1 }
  }
  foreach tag [dict keys $flavors] {
    set vt [dict get {R RVT L LVT SL SLVT SRAM SRAM} $tag]
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty [file join $folder $file]
    }
    read_liberty [mended_liberty [file join $folder asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
  }

  # Read the macros' views last
  set named [expr {[info exists ::env(CHECK_MACRO_LIBS)] ? $::env(CHECK_MACRO_LIBS) : ""}]
  dict for {name master} $masters {
    if {![$master isBlock]} continue
    set lib ""
    foreach file $named {
      if {[file rootname [file tail $file]] eq $name} { set lib $file }
    }
    if {$lib eq ""} { set lib [file join $folder $name.lib] }
    if {![file exists $lib]} { fail "no Liberty view for macro $name" }
    read_liberty $lib
  }

  # Require a timing view for every cell that has signals
  dict for {name master} $masters {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set signals 1 }
    }
    if {$signals && [llength [get_lib_cells -quiet */$name]] == 0} {
      set used 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $name} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] ni {POWER GROUND}} { set used 1 }
        }
        break
      }
      if {$used} { fail "cell $name has no Liberty view at corner $corner" }
    }
  }
}

proc check::spef_file {corner} {
  variable spef_dir
  variable out
  set own [file join $spef_dir $corner.spef]
  if {[file exists $own]} { return $own }
  set extracted [file join $out parasitics extracted.spef]
  if {[file exists $extracted]} { return $extracted }
  fail "no parasitics for corner $corner"
}

proc check::read_parasitics {corner} {
  set spef [spef_file $corner]
  note "reading $spef"
  read_spef $spef
}

# Record clock-path slew limits as the constraints set them
proc check::wrap_constraints {} {
  rename ::set_max_transition ::check::sdc_set_max_transition
  proc ::set_max_transition {args} {
    set flags {}
    set words {}
    foreach word $args {
      if {[string match -* $word]} { lappend flags $word } else { lappend words $word }
    }
    if {"-clock_path" in $flags} {
      lassign $words value objects
      foreach clock [get_clocks $objects] {
        set name [get_name $clock]
        if {![dict exists $::check::clock_slew_limits $name] || $value < [dict get $::check::clock_slew_limits $name]} {
          dict set ::check::clock_slew_limits $name $value
        }
      }
    }
    uplevel 1 [list ::check::sdc_set_max_transition {*}$args]
  }

  # A latency on a pin is a target for the tree builder, and kept it would make the clock ideal from that pin on
  rename ::set_clock_latency ::check::sdc_set_clock_latency
  proc ::set_clock_latency {args} {
    set objects [lindex $args end]
    if {[llength [get_clocks -quiet $objects]] == 0} {
      check::note "set_clock_latency on pins is left out: $args"
      return
    }
    uplevel 1 [list ::check::sdc_set_clock_latency {*}$args]
  }
}

proc check::read_constraints {mode corner} {
  set role [dict get {SS slow FF fast TT typical} $corner]
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  if {[file exists /opt/signoff/sdc.tcl]} { uplevel #0 [list source /opt/signoff/sdc.tcl] }
  wrap_constraints
  foreach sdc [mode_sdc $mode] {
    if {![file exists $sdc]} { fail "no constraints file $sdc" }
    note "reading $sdc"
    if {[catch {uplevel #0 [list source $sdc]} message]} { fail "$sdc: $message" }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
}

# Require parasitics on every net with loads, since a name that the reader missed would leave its net ideal
proc check::require_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*?)Found (\d+) partially} $text -> count listed partial]} {
    fail "the parasitics report could not be read: $text"
  }
  set missing {}
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "the parasitics report names $name, which is not in the design" }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} { lappend missing $name }
  }
  if {[llength $missing]} { fail "[llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]" }
  if {$partial > 0} { fail "$partial drivers have parasitics on part of their net only" }
  note "every driver with loads has parasitics"
}

# Load the layout, the corner's views and parasitics and the mode's constraints
proc check::open_scene {mode corner {parasitics 1}} {
  variable ps
  read_layout
  read_libraries $corner
  if {$parasitics} { read_parasitics $corner }
  read_constraints $mode $corner

  # Read the parasitics again, since the constraints asked for arrivals before their loads were set
  if {$parasitics} {
    read_parasitics $corner
    require_annotation
  }
  set ps [expr {[sta::unit_scale time] / 1e-12}]
}

proc check::pin_name {pin} {
  return [get_full_name $pin]
}

proc check::cell_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}
