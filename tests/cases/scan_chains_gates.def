VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - u_clkgen.u_link_mux.u_cell AO22x1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_clkgen.u_gate_trk.u_cell ICGx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - clockgate$_1 ICGx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - se_buffer BUFx2_ASAP7_75t_R + PLACED ( 14000 3240 ) FS ;
    - mode_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 3240 ) FS ;
    - si_buffer BUFx2_ASAP7_75t_R + PLACED ( 36000 4320 ) N ;
    - u_trk.entry_q_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - u_trk.entry_q_reg_1_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 4320 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE CLOCK ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - load + NET load + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk_link ( PIN clk_link ) ( u_clkgen.u_link_mux.u_cell A1 ) + USE CLOCK ;
    - scan_clk ( PIN scan_clk ) ( u_clkgen.u_link_mux.u_cell B1 ) + USE CLOCK ;
    - scan_mode ( PIN scan_mode ) ( mode_buffer A ) + USE SIGNAL ;
    - mode_net ( mode_buffer Y ) ( u_clkgen.u_link_mux.u_cell B2 ) ( u_clkgen.u_gate_trk.u_cell SE ) + USE SIGNAL ;
    - load ( PIN load ) ( u_clkgen.u_link_mux.u_cell A2 ) ( u_clkgen.u_gate_trk.u_cell ENA ) + USE SIGNAL ;
    - link_root ( u_clkgen.u_link_mux.u_cell Y ) ( u_clkgen.u_gate_trk.u_cell CLK ) + USE CLOCK ;
    - branch_clock ( u_clkgen.u_gate_trk.u_cell GCLK ) ( clockgate$_1 CLK ) + USE CLOCK ;
    - leaf_clock ( clockgate$_1 GCLK ) ( u_trk.entry_q_reg_0_ CLK ) ( u_trk.entry_q_reg_1_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( se_buffer A ) + USE SIGNAL ;
    - se_net ( se_buffer Y ) ( u_trk.entry_q_reg_0_ SE ) ( u_trk.entry_q_reg_1_ SE ) ( clockgate$_1 SE ) + USE SIGNAL ;
    - data ( PIN data ) ( u_trk.entry_q_reg_0_ D ) ( u_trk.entry_q_reg_1_ D ) ( clockgate$_1 ENA ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( si_buffer A ) + USE SIGNAL ;
    - si_net ( si_buffer Y ) ( u_trk.entry_q_reg_0_ SI ) + USE SIGNAL ;
    - link_0 ( u_trk.entry_q_reg_0_ QN ) ( u_trk.entry_q_reg_1_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_trk.entry_q_reg_1_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
