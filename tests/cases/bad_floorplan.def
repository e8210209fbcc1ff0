VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tubeworm4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 600180 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 30240 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_lane[0].u_deskew_a.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 300000 400000 ) FN ;
    - u_lane[0].u_dec_a.first sg13g2_sdfrbpq_1 + PLACED ( 100000 22680 ) N ;
    - u_lane[0].u_dec_a.second sg13g2_sdfrbpq_1 + PLACED ( 120000 22680 ) N ;
    - u_lane[0].u_dec_a.near sg13g2_inv_1 + PLACED ( 295000 395000 ) N ;
END COMPONENTS
PINS 4 ;
    - rxa_valid + NET rxa_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1000320 500000 ) W ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 900000 0 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 910000 0 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + LAYER TopMetal2 ( -5000 -6000 ) ( 5000 6000 ) + FIXED ( 500000 594180 ) N ;
END PINS
NETS 3 ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_lane[0].u_dec_a.first SCD ) ;
    - chain_0 ( u_lane[0].u_dec_a.first Q ) ( PIN scan_out[0] ) ;
    - rxa_valid ( PIN rxa_valid ) ( u_lane[0].u_dec_a.near A ) ;
END NETS
END DESIGN
