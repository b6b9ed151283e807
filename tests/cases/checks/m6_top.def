# Bad input for the M6 band checks: two lanes of m6_lane.lef under a small
# top, with one signal wire on M6 inside the middle band
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tofd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 60000 ) ;
TRACKS X 16 DO 781 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1041 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1041 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1388 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1388 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1666 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1388 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 1666 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1388 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1666 STEP 36 LAYER M1 ;
COMPONENTS 2 ;
    - u_lane0 tofd_lane + FIXED ( 4000 5000 ) N ;
    - u_lane1 tofd_lane + FIXED ( 26000 5000 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER M6 RECT ( 0 9444 ) ( 50000 13889 ) ;
    - LAYER M6 RECT ( 0 22778 ) ( 50000 27222 ) ;
    - LAYER M6 RECT ( 0 36111 ) ( 50000 40556 ) ;
END BLOCKAGES
NETS 1 ;
    - lane_result ( u_lane0 res_valid ) ( u_lane1 res_valid )
      + ROUTED M5 ( 14012 44900 ) ( * 25008 ) VIA56
      NEW M6 ( 14012 25008 ) ( 36012 * ) VIA56
      NEW M5 ( 36012 25008 ) ( * 44900 ) ;
END NETS
END DESIGN
