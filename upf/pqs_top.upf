# Sapele-PQS power intent

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_PQ
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_PQ
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PQ -ports VDD_PQ
connect_supply_net VSS -ports VSS

# Power domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_TILE -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_PQ -primary_ground_net VSS

# Supply states
# The package regulator switches VDD_PQ off when the quadrant idles. VDD stays on.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_PQ -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst pqs_states -supplies {VDD VDD_PQ VSS}
add_pst_state tiles_on -pst pqs_states -state {ON ON GND}
add_pst_state tiles_off -pst pqs_states -state {ON OFF GND}

# Isolation of every tile output
# The clamps are AND gates on VDD in the parent, instantiated in the RTL as pqs_iso_clamp, and
# iso_n low forces each output to 0.
set_isolation iso_tile_outputs -domain PD_TILE -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal iso_n -isolation_sense low -location parent
use_interface_cell iso_tile_clamps -strategy iso_tile_outputs -domain PD_TILE \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Level shifters
# Both rails are 0.7 V, so no signal between the domains needs one
set_level_shifter no_shift_tile -domain PD_TILE -applies_to both -no_shift
