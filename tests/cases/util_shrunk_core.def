# The same cells on a core shrunk to 14 rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 4380 ) ;
ROW ROW_0 asap7sc7p5t 300 300 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 300 570 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 300 840 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 300 1110 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 300 1380 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 300 1650 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 300 1920 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 300 2190 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 300 2460 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 300 2730 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 300 3000 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 300 3270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 300 3540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 300 3810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 80 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 300 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 300 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 300 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 300 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 300 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 570 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 570 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 570 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 570 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 570 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 840 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 840 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 840 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 840 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 840 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 1110 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 1110 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 1110 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 1110 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 1110 ) N ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 1380 ) N ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 1380 ) N ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 1380 ) N ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 1380 ) N ;
    - flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 1380 ) N ;
    - flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 1650 ) N ;
    - flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 1650 ) N ;
    - flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 1650 ) N ;
    - flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 1650 ) N ;
    - flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 1650 ) N ;
    - flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 1920 ) N ;
    - flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 1920 ) N ;
    - flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 1920 ) N ;
    - flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 1920 ) N ;
    - flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 1920 ) N ;
    - flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 300 2190 ) N ;
    - flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 1380 2190 ) N ;
    - flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 2460 2190 ) N ;
    - flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 3540 2190 ) N ;
    - flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 4620 2190 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 300 2460 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1380 2460 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 2460 2460 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 3540 2460 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 4620 2460 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 300 2730 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 1380 2730 ) N ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 2460 2730 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 3540 2730 ) N ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 4620 2730 ) N ;
    - buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 300 3000 ) N ;
    - buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 1380 3000 ) N ;
    - buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 2460 3000 ) N ;
    - buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 3540 3000 ) N ;
    - buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 4620 3000 ) N ;
    - buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 300 3270 ) N ;
    - buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 1380 3270 ) N ;
    - buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 2460 3270 ) N ;
    - buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 3540 3270 ) N ;
    - buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 4620 3270 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 300 3540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1380 3540 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 2460 3540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 3540 3540 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_R + PLACED ( 4620 3540 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_R + PLACED ( 300 3810 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_R + PLACED ( 1380 3810 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_R + PLACED ( 2460 3810 ) N ;
    - tap_8 TAPCELL_ASAP7_75t_R + PLACED ( 3540 3810 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_R + PLACED ( 4620 3810 ) N ;
    - tap_10 TAPCELL_ASAP7_75t_R + PLACED ( 300 4080 ) N ;
    - tap_11 TAPCELL_ASAP7_75t_R + PLACED ( 1380 4080 ) N ;
    - tap_12 TAPCELL_ASAP7_75t_R + PLACED ( 2460 4080 ) N ;
    - tap_13 TAPCELL_ASAP7_75t_R + PLACED ( 3540 4080 ) N ;
    - tap_14 TAPCELL_ASAP7_75t_R + PLACED ( 4620 4080 ) N ;
    - tap_15 TAPCELL_ASAP7_75t_R + PLACED ( 300 4350 ) N ;
    - tap_16 TAPCELL_ASAP7_75t_R + PLACED ( 1380 4350 ) N ;
    - tap_17 TAPCELL_ASAP7_75t_R + PLACED ( 2460 4350 ) N ;
    - tap_18 TAPCELL_ASAP7_75t_R + PLACED ( 3540 4350 ) N ;
    - tap_19 TAPCELL_ASAP7_75t_R + PLACED ( 4620 4350 ) N ;
END COMPONENTS
END DESIGN
