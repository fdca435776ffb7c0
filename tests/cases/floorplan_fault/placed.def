VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN verdite_csc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;

ROW ROW_0 CoreSite 40320 41580 FS DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 40320 45360 N DO 3000 BY 1 STEP 480 0 ;

COMPONENTS 20 ;
    - u_history.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 100320 600000 ) FS ;
    - u_alarm_q sg13g2_dfrbpq_1 + PLACED ( 1000320 41580 ) FS ;
    - u_alarm_gate sg13g2_nand2_1 + PLACED ( 1100160 41580 ) FS ;
    - u_gate_fault sg13g2_slgcp_1 + PLACED ( 600000 41580 ) FS ;
    - u_score_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 100320 41580 ) FS ;
    - u_score_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 105120 41580 ) FS ;
    - u_score_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 109920 41580 ) FS ;
    - u_score_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 114720 41580 ) FS ;
    - u_score_q\[4\] sg13g2_sdfrbpq_1 + PLACED ( 119520 41580 ) FS ;
    - u_score_q\[5\] sg13g2_sdfrbpq_1 + PLACED ( 124320 41580 ) FS ;
    - u_score_q\[6\] sg13g2_sdfrbpq_1 + PLACED ( 129120 41580 ) FS ;
    - u_score_q\[7\] sg13g2_sdfrbpq_1 + PLACED ( 133920 41580 ) FS ;
    - u_score_q\[8\] sg13g2_sdfrbpq_1 + PLACED ( 1200000 41580 ) FS ;
    - u_score_q\[9\] sg13g2_sdfrbpq_1 + PLACED ( 1204800 41580 ) FS ;
    - u_score_q\[10\] sg13g2_sdfrbpq_1 + PLACED ( 1209600 41580 ) FS ;
    - u_score_q\[11\] sg13g2_sdfrbpq_1 + PLACED ( 1214400 41580 ) FS ;
    - u_score_q\[12\] sg13g2_sdfrbpq_1 + PLACED ( 1219200 41580 ) FS ;
    - u_score_q\[13\] sg13g2_sdfrbpq_1 + PLACED ( 1224000 41580 ) FS ;
    - u_score_q\[14\] sg13g2_sdfrbpq_1 + PLACED ( 1228800 41580 ) FS ;
    - u_score_q\[15\] sg13g2_sdfrbpq_1 + PLACED ( 1233600 41580 ) FS ;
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

NETS 7 ;
    - alarm ( PIN alarm ) ( u_alarm_q Q ) ;
    - cam_valid[0] ( PIN cam_valid[0] ) ( u_alarm_gate A ) ;
    - scan_en ( PIN scan_en ) ( u_gate_fault SCE ) ( u_score_q\[0\] SCE ) ( u_score_q\[1\] SCE ) ( u_score_q\[2\] SCE ) ( u_score_q\[3\] SCE ) ( u_score_q\[4\] SCE ) ( u_score_q\[5\] SCE ) ( u_score_q\[6\] SCE ) ( u_score_q\[7\] SCE ) ( u_score_q\[8\] SCE ) ( u_score_q\[9\] SCE ) ( u_score_q\[10\] SCE ) ( u_score_q\[11\] SCE ) ( u_score_q\[12\] SCE ) ( u_score_q\[13\] SCE ) ( u_score_q\[14\] SCE ) ( u_score_q\[15\] SCE ) ;
    - test_mode ( PIN test_mode ) ;
    - core_clk ( PIN core_clk ) ( u_alarm_q CLK ) ( u_gate_fault CLK ) ;
    - score_clk ( u_gate_fault GCLK ) ( u_score_q\[0\] CLK ) ( u_score_q\[1\] CLK ) ( u_score_q\[2\] CLK ) ( u_score_q\[3\] CLK ) ( u_score_q\[4\] CLK ) ( u_score_q\[5\] CLK ) ( u_score_q\[6\] CLK ) ( u_score_q\[7\] CLK ) ( u_score_q\[8\] CLK ) ( u_score_q\[9\] CLK ) ( u_score_q\[10\] CLK ) ( u_score_q\[11\] CLK ) ( u_score_q\[12\] CLK ) ( u_score_q\[13\] CLK ) ( u_score_q\[14\] CLK ) ( u_score_q\[15\] CLK ) ;
    - score_enable ( u_alarm_gate Y ) ( u_gate_fault GATE ) ;
END NETS

END DESIGN
