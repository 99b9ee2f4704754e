# Agent response pins into the snoop count

# From release 1.5 each H2D queue counts an answer taken at its agent's edge against the snoop that it presents
# at the same edge, so these pins reach clk_link registers and clock gates through the queue's load decision and
# the request credit return. Every such term is ANDed with the queue's slot, a register that is high only in the
# link cycle ending on the agent's edge, so those registers take a value that depends on the pins only at that
# edge. Setup is therefore checked 2 link cycles after the launch at 500 MHz and 4 at 250 MHz, and hold at the
# launch edge. The testbench drives random values on these pins in every other link cycle of the agent's cycle.
# These pins reach no other clk_link register, so the exception names the clock.
foreach {agents cycles} {{0 1} 2 {2 3} 4} {
  foreach agent $agents {
    set pins [get_ports [list agt${agent}_d2h_rsp_valid agt${agent}_d2h_rsp_uqid[*] agt${agent}_d2h_rsp_opcode[*]]]
    set_multicycle_path -setup $cycles -from $pins -to [get_clocks clk_link]
    set_multicycle_path -hold [expr {$cycles - 1}] -from $pins -to [get_clocks clk_link]
  }
}
