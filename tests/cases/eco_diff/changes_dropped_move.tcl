# changes_good.tcl without the move of loadbuf_1/A, so r_p[2] and r_p[3] keep the old load

# New nets
set eco_nets {
  eco15_net_1
}

# New cells
set eco_cells {
  {eco15_cell_1 NAND2x1_ASAP7_75t_R}
  {eco15_cell_2 BUFx2_ASAP7_75t_R}
  {eco15_cell_3 AND2x2_ASAP7_75t_R}
}

# Pins of new cells
set eco_pins {
  {eco15_cell_1 A c}
  {eco15_cell_1 B e}
  {eco15_cell_1 Y hold}
  {eco15_cell_2 A qn_k}
  {eco15_cell_2 Y {scan_out[1]}}
  {eco15_cell_3 A a}
  {eco15_cell_3 B c}
  {eco15_cell_3 Y eco15_net_1}
}

# Pins of the final netlist moved, an empty net disconnects
set eco_moves {
  {u_hold Y {}}
  {{r_end$_DFF_P_} QN {}}
  {loadbuf_0 A eco15_net_1}
  {u_load_n A eco15_net_1}
  {u_and_k A low}
  {u_and_z A c}
  {{r_z$_DFF_P_} SI {qn_p[1]}}
}

# Cells to delete
set eco_removed {
  hold_1
  {r_end$_DFF_P_}
  {r_old$_DFF_P_}
  u_hold
}

# Registers removed
set eco_registers_removed {
  {r_end$_DFF_P_}
  {r_old$_DFF_P_}
}
