VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tubeworm4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640320 400000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 30240 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 34020 FS DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 30000 22680 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 50000 26460 ) FS ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 100000 30240 ) N ;
    - spare_0_sg13g2_inv_2_0 sg13g2_inv_2 + PLACED ( 101920 30240 ) N ;
    - spare_0_sg13g2_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 500000 30240 ) N ;
    - decap_1 sg13g2_decap_4 + PLACED ( 60000 34020 ) FS ;
    - u_scan_out sg13g2_buf_1 + PLACED ( 70000 22680 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -6000 ) ( 5000 6000 )
        + FIXED ( 100000 394000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -5000 -6000 ) ( 5000 6000 )
        + FIXED ( 200000 6000 ) N ;
    - rxa_valid + NET rxa_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50000 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200000 399640 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 210000 360 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 220000 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 200000 ) ( 380000 200000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 212000 ) ( 380000 212000 ) ;
END SPECIALNETS
NETS 6 ;
    - tx_valid ( PIN tx_valid ) ( u_flop Q ) ( u_scan_out A ) + USE SIGNAL
      + ROUTED Metal2 ( 360 300000 ) ( 30500 * ) Via1_XY
      NEW TopMetal1 ( 30500 300000 ) ( * 24000 ) ;
    - rxa_valid ( PIN rxa_valid ) ( u_flop D ) + USE SIGNAL
      + ROUTED Metal3 ( 360 50000 ) ( 30000 * ) Via9_Unknown ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( u_scan_out X ) + USE SIGNAL ;
    - scan_out_1 ( PIN scan_out[1] ) ( u_nand Y ) + USE SIGNAL ;
    - spare_0_tie_1_low ( spare_0_tie_1 L_LO ) ( spare_0_sg13g2_inv_2_0 A ) ( spare_0_sg13g2_sdfrbpq_1_0 D )
      ( spare_0_sg13g2_sdfrbpq_1_0 RESET_B ) ( spare_0_sg13g2_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
