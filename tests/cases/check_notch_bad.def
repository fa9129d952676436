VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120480 72360 ) ;
ROW ROW_0 asap7sc7p5t 109080 0 N DO 201 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 2010 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 2010 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 1005 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 1005 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_tile_2 pqs_tile + FIXED ( 0 0 ) FN ;
    - notch_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 36180 ) N ;
    - notch_tap TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 36450 ) FS ;
    - channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 110160 0 ) FN ;
    - moved_buffer BUFx2_ASAP7_75t_R + PLACED ( 60480 36450 ) FS ;
    - off_grid_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 40500 ) N ;
    - flipped_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 40500 ) FS ;
    - between_rows_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 40600 ) N ;
    - broken_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 ) N ;
END COMPONENTS
END DESIGN
