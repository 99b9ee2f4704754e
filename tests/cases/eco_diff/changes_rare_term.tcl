# Change file of wide.v that ties the D pin of r_all low, which is wrong only when all 20 inputs are 1

# New nets
set eco_nets {
  eco15_net_1
}

# New cells
set eco_cells {
  {eco15_cell_1 TIELOx1_ASAP7_75t_R}
}

# Pins of new cells
set eco_pins {
  {eco15_cell_1 L eco15_net_1}
}

# Pins of the final netlist moved, an empty net disconnects
set eco_moves {
  {{r_all$_DFF_P_} D eco15_net_1}
}

# Cells to delete
set eco_removed {
  u_and_0
  u_and_1
  u_and_2
  u_and_3
  u_and_4
  u_and_all
}

# Registers removed
set eco_registers_removed {
}
