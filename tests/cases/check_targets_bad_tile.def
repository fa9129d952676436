VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108540 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1970 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38650 FS DO 1970 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 41080 N DO 1970 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 50000 FS DO 965 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - gate_a NAND2x1_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
    - in_notch INVx1_ASAP7_75t_SL + PLACED ( 80000 60000 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 70000 39850 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40000 150 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -12 ) ( 500 12 )
        + FIXED ( 20000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -12 ) ( 500 12 )
        + FIXED ( 20000 3000 ) N ;
END PINS
NETS 2 ;
    - op_valid ( PIN op_valid ) ( gate_a A ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) ( buffer_a Y ) + USE SIGNAL ;
END NETS
END DESIGN
