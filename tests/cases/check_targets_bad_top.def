VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 471040 156600 ) ;
ROW ROW_0_0 asap7sc7p5t 109080 0 N DO 201 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 109080 270 FS DO 201 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_tile_0 pqs_tile + FIXED ( 0 0 ) N ;
    - u_tile_1 pqs_tile + FIXED ( 120480 0 ) N ;
    - u_tile_2 pqs_tile + FIXED ( 242020 0 ) FN ;
    - u_tile_3 pqs_tile + FIXED ( 362500 0 ) FN ;
    - u_tile_4 pqs_tile + FIXED ( 0 84240 ) FS ;
    - u_tile_5 pqs_tile + FIXED ( 120480 84240 ) FS ;
    - u_tile_6 pqs_tile + FIXED ( 242020 84240 ) FN ;
    - u_tile_7 pqs_tile + FIXED ( 362500 84240 ) S ;
    - hub_flop SDFHx1_ASAP7_75t_SL + PLACED ( 110000 0 ) N ;
    - hub_gate NAND2x1_ASAP7_75t_SL + PLACED ( 111000 0 ) N ;
    - hub_buffer BUFx2_ASAP7_75t_R + PLACED ( 112000 0 ) N ;
END COMPONENTS
END DESIGN
