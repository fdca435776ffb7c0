VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN verdite_csc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;

ROW ROW_0 CoreSite 40320 41580 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 40320 45360 N DO 3000 BY 1 STEP 480 0 ;

COMPONENTS 3 ;
    - u_history.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 100320 600000 ) FS ;
    - u_alarm_q sg13g2_dfrbpq_1 + PLACED ( 1000320 41580 ) FS ;
    - u_alarm_gate sg13g2_nand2_1 + PLACED ( 1100160 41580 ) FS ;
END COMPONENTS

PINS 5 ;
    - alarm + NET alarm + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 100320 0 ) N ;
    - cam_valid[0] + NET cam_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 900000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 400 )
        + PLACED ( 950400 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 400 )
        + PLACED ( 0 500220 ) E ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -1000 0 ) ( 1000 2000 )
        + PLACED ( 1200000 0 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 ( 0 900000 ) ( 2000000 900000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 ( 40320 41580 ) ( 1480320 41580 ) ;
END SPECIALNETS

NETS 5 ;
    - alarm ( PIN alarm ) ( u_alarm_q Q ) ;
    - cam_valid[0] ( PIN cam_valid[0] ) ( u_alarm_gate A ) ;
    - scan_en ( PIN scan_en ) ;
    - test_mode ( PIN test_mode ) ;
    - core_clk ( PIN core_clk ) ( u_alarm_q CLK ) ;
END NETS

END DESIGN
