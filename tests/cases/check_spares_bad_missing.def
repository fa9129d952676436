VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - spare_c00_inv2 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 9018 7020 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 9234 7020 ) N ;
    - spare_c00_xor2 XOR2x2_ASAP7_75t_L + SOURCE USER + PLACED ( 9558 7020 ) N ;
    - spare_c00_dff DFFHQNx1_ASAP7_75t_R + SOURCE USER + PLACED ( 10152 7020 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 11232 7020 ) N ;
    - spare_c01_inv2 INVx3_ASAP7_75t_L + SOURCE USER + PLACED ( 28026 7020 ) N ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 28242 7020 ) N ;
    - spare_c01_dff DFFHQNx1_ASAP7_75t_R + SOURCE USER + PLACED ( 28566 7020 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 29646 7020 ) N ;
    - spare_C02_inv2 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 9018 7290 ) FS ;
    - spare_c02_inv8 INVx8_ASAP7_75t_L + SOURCE USER + PLACED ( 9234 7290 ) FS ;
    - near_buffer BUFx2_ASAP7_75t_R + PLACED ( 10098 7290 ) FS ;
    - near_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10638 7290 ) FS ;
    - east_buffer BUFx2_ASAP7_75t_R + PLACED ( 28026 7290 ) FS ;
    - east_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 28566 7290 ) FS ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 24840 ) N ;
    - far_nand NAND2x1_ASAP7_75t_R + PLACED ( 37800 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - spare_c00_tie ( spare_c00_tielo L ) ( spare_c00_inv2 A ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B )
      ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_dff D ) ( spare_c00_dff CLK ) + USE SIGNAL ;
    - spare_c01_tie ( spare_c01_tielo L ) ( spare_c01_inv2 A ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B )
      ( spare_c01_dff D ) ( spare_c01_dff CLK ) + USE SIGNAL ;
    - east_data ( east_flop QN ) ( east_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
