# Top constraints with scan_en in one core period and cut at the tiles

source constraints/pqs_top.sdc

# Time scan_en's paths in one core period, as without the flow's multicycle
set_multicycle_path -setup 1 -from [get_ports scan_en]
set_multicycle_path -hold 0 -from [get_ports scan_en]

# Cut scan_en at the tile pins, through which the flat netlist's paths run
set_false_path -through [get_pins u_tile_*/scan_en]
