VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108540 72360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1970 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 40500 N DO 1970 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) FS ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 1080 ) FS ;
    - in_notch INVx1_ASAP7_75t_R + PLACED ( 80000 50000 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 30000 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 100000 36030 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 54120 50000 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40000 150 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 54120 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 54120 41000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 54120 42000 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link_a ( flop_a QN ) ( buffer_a A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buffer_a Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
END NETS
END DESIGN
