VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 CoreSite 10080 5040 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 8820 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 12600 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 16380 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 20160 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 23940 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 27720 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 31500 FS DO 166 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_a sg13g2_buf_1 + PLACED ( 20160 5040 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 20160 5040 ) N ;
    - u_c sg13g2_buf_1 + PLACED ( 20160 5040 ) N ;
    - u_d sg13g2_buf_1 + PLACED ( 20160 5040 ) N ;
    - u_y sg13g2_buf_1 + PLACED ( 20160 5040 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -15000 ) ( 1100 15000 )
        + FIXED ( 30000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -15000 ) ( 1100 15000 )
        + FIXED ( 70000 20000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 20160 360 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 20160 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 40320 360 ) N ;
    - d + NET d + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60480 360 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80160 360 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u_a A ) + USE SIGNAL ;
    - b ( PIN b ) ( u_b A ) + USE SIGNAL ;
    - c ( PIN c ) ( u_c A ) + USE SIGNAL ;
    - d ( PIN d ) ( u_d X ) + USE SIGNAL ;
    - y ( PIN y ) ( u_y X ) + USE SIGNAL ;
END NETS
END DESIGN
