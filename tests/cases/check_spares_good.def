VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - spare_c00_inv2 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 9018 7020 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 9234 7020 ) N ;
    - spare_c00_xor2 XOR2x2_ASAP7_75t_L + SOURCE USER + PLACED ( 9558 7020 ) N ;
    - spare_c00_dff DFFHQNx1_ASAP7_75t_R + SOURCE USER + PLACED ( 10152 7020 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 11232 7020 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 7020 ) N ;
    - FILLER_22_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 11394 7020 ) N ;
    - FILLER_22_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 11448 7020 ) N ;
    - logic_tie TIELOx1_ASAP7_75t_R + PLACED ( 12096 7020 ) N ;
    - logic_buffer BUFx2_ASAP7_75t_R + PLACED ( 12258 7020 ) N ;
    - gate_00 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 5670 ) FS ;
    - gate_01 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 5670 ) FS ;
    - gate_02 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 5670 ) FS ;
    - gate_03 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 5670 ) FS ;
    - gate_04 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 5670 ) FS ;
    - gate_05 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 5940 ) N ;
    - gate_06 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 5940 ) N ;
    - gate_07 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 5940 ) N ;
    - gate_08 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 5940 ) N ;
    - gate_09 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 5940 ) N ;
    - gate_10 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 6210 ) FS ;
    - gate_11 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 6210 ) FS ;
    - gate_12 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 6210 ) FS ;
    - gate_13 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 6210 ) FS ;
    - gate_14 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 6210 ) FS ;
    - gate_15 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 6480 ) N ;
    - gate_16 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 6480 ) N ;
    - gate_17 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 6480 ) N ;
    - gate_18 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 6480 ) N ;
    - gate_19 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 6480 ) N ;
    - gate_20 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 6750 ) FS ;
    - gate_21 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 6750 ) FS ;
    - gate_22 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 6750 ) FS ;
    - gate_23 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 6750 ) FS ;
    - gate_24 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 6750 ) FS ;
    - gate_25 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 7290 ) FS ;
    - gate_26 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7290 ) FS ;
    - gate_27 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 7290 ) FS ;
    - gate_28 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 7290 ) FS ;
    - gate_29 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 7290 ) FS ;
    - gate_30 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 7560 ) N ;
    - gate_31 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7560 ) N ;
    - gate_32 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 7560 ) N ;
    - gate_33 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 7560 ) N ;
    - gate_34 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 7560 ) N ;
    - gate_35 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 7830 ) FS ;
    - gate_36 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7830 ) FS ;
    - gate_37 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 7830 ) FS ;
    - gate_38 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 7830 ) FS ;
    - gate_39 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 7830 ) FS ;
    - gate_40 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 8100 ) N ;
    - gate_41 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8100 ) N ;
    - gate_42 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 8100 ) N ;
    - gate_43 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 8100 ) N ;
    - gate_44 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 8100 ) N ;
    - gate_45 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 8370 ) FS ;
    - gate_46 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8370 ) FS ;
    - gate_47 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 8370 ) FS ;
    - gate_48 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 8370 ) FS ;
    - gate_49 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 8370 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 20000 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 17280 7290 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7830 ) ( 17280 7830 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 17280 7020 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( logic_buffer A ) + USE SIGNAL ;
    - gated_clk ( logic_buffer Y ) ( gate_00 CLK ) ( gate_01 CLK )
      ( gate_02 CLK ) + USE CLOCK
      + ROUTED M2 ( 12393 7155 ) ( 9500 * )
      NEW M1 ( 9500 7155 ) VIA12 ;
    - spare_c00_tie ( spare_c00_tielo L ) ( spare_c00_inv2 A ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B )
      ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_dff D ) ( spare_c00_dff CLK ) + USE SIGNAL
      + ROUTED M2 ( 9100 7101 ) ( 11300 * )
      NEW M1 ( 11300 7101 ) VIA12 ;
    - spare_c00_inv2_open ( spare_c00_inv2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
