# Layout settings by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set macro_cells {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set thresholds {R L SL}
set tap_cell TAPCELL_ASAP7_75t_R

# Cells that placement and repair may not use, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
# The kit's hold buffers, which the pattern *xp* above also bars. Hold repair alone may use them: at the fast
# corner HB1xp67 gives about a BUFx2's delay for four fifths of its area, and HB4xp67 2.5 times it for 1.4 times
# the area. Setup repair and the other stages keep to the list above.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Floorplan
# The core is frozen with the RTL at 5,910 sites by 739 rows. Scan and repair grow the synthesized cells by
# cell_growth, which the floorplan uses to foretell utilization at placement.
set frozen_core {319.14 199.53}
set cell_growth 1.20
set core_margin_x 1.998
set core_margin_y 2.160

# Floorplan by region, in microns from the core's lower left corner
set west_strip 36.0
set buffer_channel 20.0
set agent_channel 20.0
set macro_halo 2.0
set soft_blockage_depth 10.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_corner_keepout 4.0
set pin_macro_keepout 5.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.0
set v6_cut_pitch 0.078

# Taps
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Global placement
set place_density 0.60
set place_seed 1

# Clock tree
# SLVT buffers carry the trees, since the divided clocks pass the divider, a buffer, a multiplexer and a root
# gate before their trunks and still have to arrive within 420 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
# Longest wire that one clock root buffer drives from the clk_link pin toward the link multiplexer, in microns
set clock_pin_reach 200
# Size of the leaf clock gates that synthesis made, taken in SLVT like every gate
set leaf_clock_gate ICGx4
# Cell that stands ahead of an SRAM's clock buffer while the tree is built and is taken out behind it, so that
# the SRAM sees its clock this cell's delay before the registers that launch into it (about 17 ps at FF and
# 32 ps at SS at the buffer's load): the SRAM inputs need 50 ps of hold, and their setup has over 100 ps to spare.
# Only the SRAMs whose pins meet clk_link registers alone take one: the H2D SRAMs launch into the divided
# clocks' registers, and an earlier clock there breaks the 80 ps crossing skew (runs/release_1_1.rst).
set macro_clock_lead_cell BUFx2_ASAP7_75t_R
set macro_clock_lead_macros {u_d2hbuf.* u_tracker.*}
# Delay cells on the scan legs of the pclk and divided trees, which bring their scan arrival to its target.
# They take the tree buffers' threshold, so that a leg's delay moves with the trees' from SS to FF: with the
# low-threshold cell the pclk leg came out 14.8 ps late at SS and 29.3 ps early at FF on placement estimates
# (layout F9), with the super-low-threshold cell 11.3 ps late and 13.6 ps early (trial C2).
set scan_delay_cell BUFx2_ASAP7_75t_SL
set scan_delay_max_cells 60

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R
set clock_max_skew 50
set clock_max_slew 60
set clock_wire_layer M5
set clock_trunk_layers M5-M6
set clock_trunk_rule_layers M5:M6
set hold_margin 15
set setup_margin 20

# Global routing
# Capacity held back on each layer for the detailed router, most on M2 where the cell pins crowd
set route_adjustments {M2 0.40 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set route_congestion_iterations 100

# Detailed routing
set route_bottom_layer M2
set route_top_layer M7
set route_end_iteration 64

# Fill, in the rows that placement and repair left free
# Each threshold's rows take fill of their own implant, so every fill cell is given in every threshold.
set fill_cells {}
foreach vt $thresholds {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ECO on the routed layout, for what extraction shows.
# Sign-off read an input port's shift hold 9 ps worse than the flow, so hold is held 10 ps clear.
set eco_setup_margin 5
set eco_hold_margin 10
# Share of the slew and capacitance limits, in percent, that the ECO's electrical repair keeps in hand
set eco_slew_margin 10
