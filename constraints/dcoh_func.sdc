# Functional mode

# Link clock
create_clock -name clk_link -period 1000 [get_ports clk_link]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# Divided clocks, on the buffers behind the divider gates
# Each divider gate passes one clk_link pulse in two or in four, so the divided clocks are high for half a link
# period and are defined by the link clock's edges, not as a square wave.
# The 500 MHz clock, which agents 0 and 1 run on
create_generated_clock -name clk_div2 -source [get_ports clk_link] -edges {1 2 5} [get_pins u_clkgen.u_div2_buf.u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

# The 250 MHz clock, which agents 2 and 3 run on
create_generated_clock -name clk_div4 -source [get_ports clk_link] -edges {1 2 9} [get_pins u_clkgen.u_div4_buf.u_cell/Y]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls low in sign-off.
# The flow leaves them free and timed, so that its timer passes the clock gates and repairs hold on the chains.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # Functional use holds scan mode off
  set_case_analysis 0 [get_ports scan_mode]
  # Functional use holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Both are static in functional use, so they arrive with the clock edge and their buffer trees get a link cycle
  set_input_delay -clock clk_link 0 [get_ports {scan_mode scan_en}]
}

# Drivers, loads, derates and resets
set reset_clock clk_link
source [file join [file dirname [info script]] dcoh_common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Link interface
set link_clock [at_mean_arrival clk_link]
set link_inputs [get_ports lnk_* -filter "direction == input"]
set link_outputs [get_ports lnk_* -filter "direction == output"]
set_input_delay {*}$link_clock -max 400 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 400 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# Divider phase for the top
set_output_delay {*}$link_clock -max 400 [get_ports div_sync]
set_output_delay {*}$link_clock -min 0 [get_ports div_sync]

# Agents 0 and 1 at 500 MHz
set fast_clock [at_mean_arrival clk_div2]
set fast_inputs [get_ports {agt0_* agt1_*} -filter "direction == input"]
set fast_outputs [get_ports {agt0_* agt1_*} -filter "direction == output"]
set_input_delay {*}$fast_clock -max 1000 $fast_inputs
set_input_delay {*}$fast_clock -min 0 $fast_inputs
set_output_delay {*}$fast_clock -max 1000 $fast_outputs
set_output_delay {*}$fast_clock -min 0 $fast_outputs

# Agents 2 and 3 at 250 MHz
set slow_clock [at_mean_arrival clk_div4]
set slow_inputs [get_ports {agt2_* agt3_*} -filter "direction == input"]
set slow_outputs [get_ports {agt2_* agt3_*} -filter "direction == output"]
set_input_delay {*}$slow_clock -max 2000 $slow_inputs
set_input_delay {*}$slow_clock -min 0 $slow_inputs
set_output_delay {*}$slow_clock -max 2000 $slow_outputs
set_output_delay {*}$slow_clock -min 0 $slow_outputs

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan chain ends. Each chain is stitched within one clock tree, and functional use holds scan_en low, so a
# chain's SI pins are not sampled there and its ends carry no functional data. Each end takes the link
# interface's figures against the mean arrival of the clock of the chain that it reaches, so that no
# functional path crosses clocks through it; the shift mode times every end on scan_clk. Before the chains
# are stitched an end reaches no register and is held to clk_link.
proc chain_end_clock {port direction} {
  set net [get_nets [get_full_name $port]]
  for {set step 0} {$step < 64} {incr step} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == $direction"]
    if {[llength $pins] != 1} { return clk_link }
    set cell [get_cells -of_objects $pins]
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      set other [expr {$direction eq "input" ? "output" : "input"}]
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $other"]]
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} { return clk_link }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} { return clk_link }
    return [get_name [lindex $clocks 0]]
  }
  return clk_link
}
foreach port [get_ports scan_in*] {
  set chain_clock [at_mean_arrival [chain_end_clock $port input]]
  set_input_delay {*}$chain_clock -max 400 $port
  set_input_delay {*}$chain_clock -min 0 $port
}
foreach port [get_ports scan_out*] {
  set chain_clock [at_mean_arrival [chain_end_clock $port output]]
  set_output_delay {*}$chain_clock -max 400 $port
  set_output_delay {*}$chain_clock -min 0 $port
}

# APB crossings
set link_clocks [get_clocks {clk_link clk_div2 clk_div4}]

# Configuration crosses from pclk as data held behind a synchronised request, so its delay is bounded to one
# link cycle, which keeps it well ahead of the request's two synchroniser stages.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $link_clocks

# The held data has no hold requirement at the far clock.
set_false_path -hold -from [get_clocks pclk] -to $link_clocks

# Counters and read data cross back to pclk the same way, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from $link_clocks -to [get_clocks pclk]

# The held data has no hold requirement at the far clock.
set_false_path -hold -from $link_clocks -to [get_clocks pclk]
