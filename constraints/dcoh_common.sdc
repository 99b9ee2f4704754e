# Constraints shared by every mode

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64}]

# Drive every input from the buffer that the top puts at the boundary.
# Timing views are written with dcoh_no_drivers set, since the top adds its own driver.
if {![info exists ::dcoh_no_drivers] || !$::dcoh_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load the outputs
set_load 5 [get_ports {lnk_* apb_* scan_out* div_sync} -filter "direction == output"]
set_load 10 [get_ports {agt*} -filter "direction == output"]

# Bound the resets, which each mode file times against its reference clock
set reset_ports [get_ports {rst_link_n rst_agt0_n rst_agt1_n rst_agt2_n rst_agt3_n presetn}]
set_input_delay 0 -clock $reset_clock $reset_ports

# The reset pins are asynchronous and feed only the first stage of a synchroniser in each domain, so they get a
# bound of one link cycle to those stages in place of a clocked budget.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports

# A synchroniser's first stage has no hold requirement against an asynchronous pin.
set_false_path -hold -from $reset_ports
