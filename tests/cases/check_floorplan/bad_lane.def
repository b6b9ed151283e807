VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tofd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 148 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 148 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 2404 1000 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 3808 1000 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 5212 1000 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1270 ) N ;
    - f5 SDFHx1_ASAP7_75t_L + PLACED ( 2404 1270 ) N ;
    - f6 SDFHx1_ASAP7_75t_L + PLACED ( 3808 1270 ) N ;
    - f7 SDFHx1_ASAP7_75t_L + PLACED ( 5212 1270 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 6500 ) N ;
    - phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 19958 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 19958 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 19958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 19958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 19958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3400 19958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5400 19958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3800 19958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5800 19958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4200 19958 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6200 19958 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 2222 ) ( 10000 4444 ) ;
    - LAYER M6 RECT ( 0 8889 ) ( 10000 11111 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 3000 ) ( 9000 3000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 6500 ) ( 9000 6500 ) ;
END SPECIALNETS
NETS 13 ;
    - phy_data[0] ( PIN phy_data[0] ) ( f0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - chain1 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - scan_out[1] ( f3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f4 SI ) + USE SIGNAL ;
    - chain2 ( f4 QN ) ( f5 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f6 SI ) + USE SIGNAL ;
    - chain3 ( f6 QN ) ( f7 SI ) + USE SIGNAL ;
    - scan_out[3] ( f7 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
