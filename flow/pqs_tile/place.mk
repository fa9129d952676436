# Placement settings

# Global placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/global_place.tcl

# Scan chains, stitched after global placement
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1500
export SCAN_BAND = 4.0
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Detailed placement
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/detail_place.tcl
