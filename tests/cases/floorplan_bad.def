VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 299916 186300 ) ;
ROW ROW_0 asap7sc7p5t 1998 2160 FS DO 5517 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1998 181710 N DO 5517 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_d2hbuf.u_bank0.u_macro fakeram_256x128 + FIXED ( 37998 51030 ) E ;
    - u_h2dq0.u_beat0.u_macro fakeram7_64x256 + FIXED ( 160000 139428 ) S ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 36998 52000 ) N ;
    - link_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 90000 ) N ;
END COMPONENTS
PINS 3 ;
    - lnk_h2d_req_valid + NET lnk_h2d_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 90000 ) N ;
    - agt0_h2d_req_valid + NET agt0_h2d_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 250000 186258 ) N ;
    - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 0 ) N ;
END PINS
NETS 1 ;
    - lnk_h2d_req_valid ( PIN lnk_h2d_req_valid ) ( link_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
