# Taps and power grid

source flow/common.tcl
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# Cut the rows around the macros and tap every row.
# The halo keeps cells off the macro edges, where the pins need room for their vias.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
connect_supplies

# Core grid: rails on M1 and M2, straps on M5 and M6, and straps on M7 that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand closer than the deck allows, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Macro grids: the core's M5 straps cross each SRAM and drop onto its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [join $macro_cells |] \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that each supply net is one connected grid reaching every macro and row
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.txt} message]} {
    flow_fail "the $net grid is broken: $message"
  }
}
puts "flow: power grid built and connected"

save_stage 2_2_power
