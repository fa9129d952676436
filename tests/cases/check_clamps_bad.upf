# Power intent of the bad clamp netlist

create_supply_port VDD
create_supply_port VDD_PQ
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_PQ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PQ -ports VDD_PQ
connect_supply_net VSS -ports VSS

create_power_domain PD_TOP -include_scope
create_power_domain PD_TILE -elements {u_tile_0}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_PQ -primary_ground_net VSS

add_port_state VDD -state {ON 0.7}
add_port_state VDD_PQ -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

set_isolation iso_tile_0 -domain PD_TILE -elements {u_tile_0} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_0/clamp_iso_n -isolation_sense low -location parent
use_interface_cell iso_tile_clamps -domain PD_TILE -strategy {iso_tile_0} -lib_cells {AND2x2_ASAP7_75t_R}
