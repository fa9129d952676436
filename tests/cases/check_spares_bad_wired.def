VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 51 ;
    - spare_c00_inv2 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 9018 7020 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + SOURCE USER + PLACED ( 9234 7020 ) N ;
    - spare_c00_xor2 XOR2x2_ASAP7_75t_L + SOURCE USER + PLACED ( 9558 7020 ) N ;
    - spare_c00_dff DFFHQNx1_ASAP7_75t_R + SOURCE USER + PLACED ( 10152 7020 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + PLACED ( 11232 7020 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 7020 ) N ;
    - logic_driver BUFx2_ASAP7_75t_R + PLACED ( 9018 7290 ) FS ;
    - logic_load BUFx2_ASAP7_75t_R + PLACED ( 9558 7290 ) FS ;
    - eco_load BUFx2_ASAP7_75t_R + PLACED ( 10098 7290 ) FS ;
    - loose_inverter INVx2_ASAP7_75t_L + PLACED ( 10638 7290 ) FS ;
    - logic_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 11178 7290 ) FS ;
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
    - gate_25 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 7560 ) N ;
    - gate_26 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7560 ) N ;
    - gate_27 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 7560 ) N ;
    - gate_28 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 7560 ) N ;
    - gate_29 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 7560 ) N ;
    - gate_30 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 7830 ) FS ;
    - gate_31 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7830 ) FS ;
    - gate_32 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 7830 ) FS ;
    - gate_33 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 7830 ) FS ;
    - gate_34 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 7830 ) FS ;
    - gate_35 ICGx8DC_ASAP7_75t_R + PLACED ( 3996 8100 ) N ;
    - gate_36 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8100 ) N ;
    - gate_37 ICGx8DC_ASAP7_75t_R + PLACED ( 9396 8100 ) N ;
    - gate_38 ICGx8DC_ASAP7_75t_R + PLACED ( 12096 8100 ) N ;
    - gate_39 ICGx8DC_ASAP7_75t_R + PLACED ( 14796 8100 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( spare_c00_inv2 VDD ) ( spare_c00_nand2 VDD ) ( spare_c00_xor2 VDD ) ( spare_c00_tielo VDD )
      ( logic_driver VDD ) ( logic_load VDD ) ( eco_load VDD ) ( loose_inverter VDD ) ( logic_flop VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 17280 7290 ) ;
    - VDD_PQ ( PIN VDD_PQ ) ( spare_c00_dff VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 17280 7020 ) ;
END SPECIALNETS
NETS 4 ;
    - spare_c00_tie ( spare_c00_tielo L ) ( spare_c00_inv2 A ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B )
      ( spare_c00_xor2 A ) ( spare_c00_dff D ) ( spare_c00_dff CLK ) ( loose_inverter A ) + USE SIGNAL ;
    - data ( logic_driver Y ) ( spare_c00_xor2 B ) ( logic_load A ) + USE SIGNAL
      + ROUTED M2 ( 9100 7371 ) ( 9900 * ) ;
    - eco ( spare_c00_nand2 Y ) ( eco_load A ) + USE SIGNAL ;
    - flop_q ( logic_flop QN ) ( logic_driver A ) ( logic_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
