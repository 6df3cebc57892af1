VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN me_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820320 880740 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 1697 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 2880 873180 FS DO 1697 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_ref.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 17760 3780 ) FS ;
    - u_ports.res_valid_q sg13g2_sdfrbpq_1 + PLACED ( 400000 600000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -120 ) ( 120 120 )
        + PLACED ( 400320 880740 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -120 ) ( 120 120 )
        + PLACED ( 700320 880740 ) N ;
    - rreq_valid + NET rreq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 -120 ) ( 120 120 )
        + PLACED ( 200160 0 ) S ;
END PINS
END DESIGN
