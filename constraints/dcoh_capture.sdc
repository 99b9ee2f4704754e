# Scan capture mode: the one scan_clk pulse with scan_en low that loads each pattern's response
# (doc/scan.rst, "Test procedure", "Each pattern" step 4)

# Scan clock, which clocks every register in this mode
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the scan clock at every clock multiplexer, as the procedure holds scan_mode high for the whole test
# ("Set-up, once for the whole test", step 3)
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads, derates and resets. The procedure holds the resets still ("Set-up", step 2), so they stay
# asynchronous here as in every mode.
set reset_clock scan_clk
source [file join [file dirname [info script]] dcoh_common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Primary inputs and scan_en change only from 4.0 to 5.0 ns after a scan_clk edge ("Each pattern", steps 2 and 5).
# scan_en is left free, so that its tree to the SE pins is timed to the capture edge and held after it.
set primary_inputs [get_ports {lnk_* agt0_* agt1_* agt2_* agt3_* apb_* scan_en} -filter "direction == input"]
set_input_delay {*}$scan_clock -max 5000 $primary_inputs
set_input_delay {*}$scan_clock -min 4000 $primary_inputs

# Primary outputs are strobed 8.0 ns after an edge ("Each pattern", step 3); a response may not change before the
# edge that launches it
set primary_outputs [get_ports {lnk_* agt0_* agt1_* agt2_* agt3_* apb_* div_sync} -filter "direction == output"]
set_output_delay {*}$scan_clock -max 2000 $primary_outputs
set_output_delay {*}$scan_clock -min 0 $primary_outputs

# Scan ends, as in shift: scan_in changes from 0 to 2.0 ns after an edge and scan_out is strobed at 8.0 ns
# ("Each pattern", step 1)
set_input_delay {*}$scan_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
