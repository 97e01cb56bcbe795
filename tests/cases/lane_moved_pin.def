# deliberate bad case: tx_valid is moved from the south edge to the north edge,
# so the layout check must fail on pins/sides and on nothing else
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - tap_0_west TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_0_east TAPCELL_ASAP7_75t_R + FIXED ( 9882 0 ) N ;
    - tap_1_west TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_1_east TAPCELL_ASAP7_75t_R + FIXED ( 9882 270 ) FS ;
    - tap_2_west TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - tap_2_east TAPCELL_ASAP7_75t_R + FIXED ( 9882 540 ) N ;
    - tap_3_west TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - tap_3_east TAPCELL_ASAP7_75t_R + FIXED ( 9882 810 ) FS ;
    - stage_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - stage_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - stage_q_2 SDFHx1_ASAP7_75t_R + PLACED ( 2970 0 ) N ;
    - stage_q_3 SDFHx1_ASAP7_75t_R + PLACED ( 4374 0 ) N ;
    - stage_q_4 SDFHx1_ASAP7_75t_R + PLACED ( 5778 0 ) N ;
    - stage_q_5 SDFHx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
    - stage_q_6 SDFHx1_ASAP7_75t_R + PLACED ( 1566 270 ) FS ;
    - stage_q_7 SDFHx1_ASAP7_75t_R + PLACED ( 2970 270 ) FS ;
    - stage_q_8 SDFHx1_ASAP7_75t_R + PLACED ( 4374 270 ) FS ;
    - stage_q_9 SDFHx1_ASAP7_75t_R + PLACED ( 162 540 ) N ;
    - stage_q_10 SDFHx1_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - stage_q_11 SDFHx1_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - stage_q_12 SDFHx1_ASAP7_75t_R + PLACED ( 4374 540 ) N ;
    - stage_q_13 SDFHx1_ASAP7_75t_R + PLACED ( 162 810 ) FS ;
    - stage_q_14 SDFHx1_ASAP7_75t_R + PLACED ( 1566 810 ) FS ;
    - stage_q_15 SDFHx1_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - stage_q_16 SDFHx1_ASAP7_75t_R + PLACED ( 4374 810 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 1038 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6012 1038 ) S ;
    - send_word[0] + NET send_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7020 1038 ) S ;
    - recv_flit[0] + NET recv_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8028 1038 ) S ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1020 42 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2028 1038 ) S ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7980 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -540 ) ( 60 540 )
        + FIXED ( 4000 540 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -540 ) ( 60 540 )
        + FIXED ( 4500 540 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 4000 0 ) ( 4000 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 4500 0 ) ( 4500 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 21 ;
    - clk_core ( PIN clk_core ) ( stage_q_0 CLK ) ( stage_q_1 CLK ) ( stage_q_2 CLK ) ( stage_q_3 CLK ) ( stage_q_4 CLK ) ( stage_q_5 CLK ) ( stage_q_6 CLK ) ( stage_q_7 CLK ) ( stage_q_8 CLK ) ( stage_q_9 CLK ) ( stage_q_10 CLK ) ( stage_q_11 CLK ) ( stage_q_12 CLK ) ( stage_q_13 CLK ) ( stage_q_14 CLK ) ( stage_q_15 CLK ) ( stage_q_16 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( stage_q_0 SE ) ( stage_q_1 SE ) ( stage_q_2 SE ) ( stage_q_3 SE ) ( stage_q_4 SE ) ( stage_q_5 SE ) ( stage_q_6 SE ) ( stage_q_7 SE ) ( stage_q_8 SE ) ( stage_q_9 SE ) ( stage_q_10 SE ) ( stage_q_11 SE ) ( stage_q_12 SE ) ( stage_q_13 SE ) ( stage_q_14 SE ) ( stage_q_15 SE ) ( stage_q_16 SE ) + USE SIGNAL ;
    - send_word[0] ( PIN send_word[0] ) ( stage_q_0 D ) ( stage_q_0 SI ) + USE SIGNAL ;
    - stage_0 ( stage_q_0 QN ) ( stage_q_1 D ) ( stage_q_1 SI ) + USE SIGNAL ;
    - stage_1 ( stage_q_1 QN ) ( stage_q_2 D ) ( stage_q_2 SI ) + USE SIGNAL ;
    - stage_2 ( stage_q_2 QN ) ( stage_q_3 D ) ( stage_q_3 SI ) + USE SIGNAL ;
    - stage_3 ( stage_q_3 QN ) ( stage_q_4 D ) ( stage_q_4 SI ) + USE SIGNAL ;
    - stage_4 ( stage_q_4 QN ) ( stage_q_5 D ) ( stage_q_5 SI ) + USE SIGNAL ;
    - stage_5 ( stage_q_5 QN ) ( stage_q_6 D ) ( stage_q_6 SI ) + USE SIGNAL ;
    - stage_6 ( stage_q_6 QN ) ( stage_q_7 D ) ( stage_q_7 SI ) + USE SIGNAL ;
    - stage_7 ( stage_q_7 QN ) ( stage_q_8 D ) ( stage_q_8 SI ) + USE SIGNAL ;
    - stage_8 ( stage_q_8 QN ) ( stage_q_9 D ) ( stage_q_9 SI ) + USE SIGNAL ;
    - stage_9 ( stage_q_9 QN ) ( stage_q_10 D ) ( stage_q_10 SI ) + USE SIGNAL ;
    - stage_10 ( stage_q_10 QN ) ( stage_q_11 D ) ( stage_q_11 SI ) + USE SIGNAL ;
    - stage_11 ( stage_q_11 QN ) ( stage_q_12 D ) ( stage_q_12 SI ) + USE SIGNAL ;
    - stage_12 ( stage_q_12 QN ) ( stage_q_13 D ) ( stage_q_13 SI ) + USE SIGNAL ;
    - stage_13 ( stage_q_13 QN ) ( stage_q_14 D ) ( stage_q_14 SI ) + USE SIGNAL ;
    - stage_14 ( stage_q_14 QN ) ( stage_q_15 D ) ( stage_q_15 SI ) + USE SIGNAL ;
    - stage_15 ( stage_q_15 QN ) ( stage_q_16 D ) ( stage_q_16 SI ) + USE SIGNAL ;
    - recv_flit[0] ( stage_q_16 QN ) ( PIN recv_flit[0] ) ( PIN tx_data[0] ) ( PIN tx_valid ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
