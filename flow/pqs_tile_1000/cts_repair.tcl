# Repair and spares behind the clock tree

source $::env(TILE_FLOW_DIR)/cts_repair.tcl

# Add the spare clusters, out of every chain and off the tree, and legalize them
source $::env(SPARE_ROOT)/flow/common/spares.tcl
detailed_placement
check_placement
estimate_parasitics -placement
