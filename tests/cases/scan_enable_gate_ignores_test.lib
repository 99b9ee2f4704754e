/* A clock gate whose latch takes ENA alone, so SE does not open it in shift: the check fails */
library (scan_enable_gate_ignores_test) {
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") {
      table : "L L - : - : L , \
               L H - : - : H , \
               H - - : - : N ";
    }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      clock : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }
}
