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
# The clamps are AND gates on VDD in the parent, instantiated in the RTL as pqs_iso_clamp. Each
# tile's bank takes its enable from the notch beside it, where the power-state control's iso_n is
# registered and test_mode is ORed in, so each tile has a strategy of its own. The signal is the
# notch's clamp_enable, which synthesis keeps by name as the notch's output.
set_isolation iso_tile_0 -domain PD_TILE -elements {u_tile_0} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_0/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_1 -domain PD_TILE -elements {u_tile_1} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_1/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_2 -domain PD_TILE -elements {u_tile_2} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_2/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_3 -domain PD_TILE -elements {u_tile_3} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_3/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_4 -domain PD_TILE -elements {u_tile_4} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_4/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_5 -domain PD_TILE -elements {u_tile_5} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_5/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_6 -domain PD_TILE -elements {u_tile_6} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_6/clamp_enable -isolation_sense low -location parent
set_isolation iso_tile_7 -domain PD_TILE -elements {u_tile_7} -applies_to outputs \
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_notch_7/clamp_enable -isolation_sense low -location parent

# Clamp cells
use_interface_cell iso_tile_clamps -domain PD_TILE \
  -strategy {iso_tile_0 iso_tile_1 iso_tile_2 iso_tile_3 iso_tile_4 iso_tile_5 iso_tile_6 iso_tile_7} \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Level shifters
# Both rails are 0.7 V, so no signal between the domains needs one
set_level_shifter no_shift_tile -domain PD_TILE -applies_to both -no_shift
