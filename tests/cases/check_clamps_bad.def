VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 80000 ) ;
COMPONENTS 15 ;
    - u_tile_0 pqs_tile + FIXED ( 0 0 ) N ;
    - u_notch_0/_006_ OR2x2_ASAP7_75t_R + PLACED ( 60000 40000 ) N ;
    - clamp_enable_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 61000 40000 ) N ;
    - enable_inverter INVx1_ASAP7_75t_R + PLACED ( 62000 40000 ) N ;
    - u_clamp_0/g_bit\[0\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 63000 40000 ) N ;
    - u_clamp_0/g_bit\[1\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 64000 40000 ) N ;
    - u_clamp_0/g_bit\[2\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 65000 40000 ) N ;
    - u_notch_0/clamp_open DFFHQNx1_ASAP7_75t_R + PLACED ( 66000 40000 ) N ;
    - u_clamp_0/g_bit\[3\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 68000 40000 ) N ;
    - u_clamp_0/g_bit\[4\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 69000 40000 ) N ;
    - u_clamp_1/g_bit\[5\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 70000 40000 ) N ;
    - u_notch_0/_007_ AND2x2_ASAP7_75t_R + PLACED ( 72000 40000 ) N ;
    - u_clamp_0/g_bit\[6\].u_clamp AND2x2_ASAP7_75t_R + PLACED ( 73000 40000 ) N ;
    - u_notch_0/other_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 74000 40000 ) N ;
    - u_tile_0_84 TIELOx1_ASAP7_75t_R + PLACED ( 71000 40000 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER ;
    - VDD_PQ ( u_tile_0 VDD ) ( u_tile_0_84 VDD ) ( u_clamp_0/g_bit\[1\].u_clamp VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
