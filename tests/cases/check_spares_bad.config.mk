# Spare plan of the spare check's test cases

export SPARE_DISTANCE = 10        # um
export SPARE_CELLS = inv2:INVx2_ASAP7_75t_L nand2:NAND2x1_ASAP7_75t_L xor2:XOR2x2_ASAP7_75t_L dff:DFFHQNx1_ASAP7_75t_R
export SPARE_TIE = tielo:TIELOx1_ASAP7_75t_R
export SPARE_SUPPLY = VDD
