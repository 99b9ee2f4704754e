# Synthesis of dcoh
#
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR FILE_LIST [THREADS [SDC...]]

lassign $argv out_dir file_list threads
set extra_sdc [lrange $argv 3 end]
if {$threads eq ""} {
  set threads 8
}
file mkdir $out_dir
set platform $env(FLOW_HOME)/platforms/asap7

# Read the slow corner of every threshold, with the macros last since the first file sets the units
set libraries {}
foreach vt {R L SL} {
  set name [string map {R RVT L LVT SL SLVT} $vt]
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_211120.lib.gz
  }
}
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

# Read the layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar the cells that the layout cannot use.
# Flops without a scan twin are barred so that every register can later be swapped for a scan flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}

# Allow one kit clock gate for the gates inferred from register enables
set clock_gate ICGx2_ASAP7_75t_L
unset_dont_use $clock_gate

# Read the sources named by the file list, without the simulation models of the macros
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[string match "*/models/*" $line]} {
    continue
  }
  lappend sources $line
}
close $channel
puts "synthesis: [llength $sources] source files"
read_rtl -top dcoh -include rtl {*}$sources

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer leaf clock gates from register enables
set_clock_gating -cells $clock_gate

set_thread_count $threads

# Time against the functional clocks
read_sdc -read_dir /opt/signoff constraints/dcoh_func.sdc
foreach sdc $extra_sdc {
  read_sdc -read_dir /opt/signoff $sdc
}

# Keep the clock cells that the source places
set_dont_touch [get_cells {u_clkgen.*.u_cell}]

synthesize -stages $out_dir/stages

# Write the netlist and the hints for equivalence
write_netlist $out_dir/dcoh.v
write_hints $out_dir/hints

# Record the result and the cell counts
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
