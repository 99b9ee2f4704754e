# Scan shift mode

# Scan clock, which clocks every register in this mode
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the scan clock at every clock multiplexer
set_case_analysis 1 [get_ports scan_mode]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads, derates and resets
set reset_clock scan_clk
source [file join [file dirname [info script]] dcoh_common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Every port against the scan clock
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports * -filter "direction == input"]
set inputs [delete_from_list $inputs [get_ports {clk_link pclk scan_clk scan_mode scan_en rst_link_n rst_agt0_n rst_agt1_n rst_agt2_n rst_agt3_n presetn}]]
set outputs [get_ports * -filter "direction == output"]
set_input_delay {*}$scan_clock -max 2000 $inputs
set_input_delay {*}$scan_clock -min 0 $inputs
set_output_delay {*}$scan_clock -max 2000 $outputs
set_output_delay {*}$scan_clock -min 0 $outputs

# Scan flops load SI in this mode: scan_en is held high above, it reaches the SE pin of every scan flop through
# buffers and an even number of inverters alone (scripts/check_scan_enable.py proves it on the final netlist), and
# with SE high the flop's next state is SI whatever D holds (the cell's Liberty function, read by the same check).
# Their D pins are not sampled here, so paths into them are timed in the functional mode only.
set_false_path -to [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
