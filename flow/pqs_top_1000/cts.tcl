# Clock tree, repair and spares

source $::env(TOP_FLOW_DIR)/cts.tcl

# Add the spare clusters, out of every chain and off the tree, and legalize them
source $::env(SPARE_ROOT)/flow/common/spares.tcl
detailed_placement
check_placement
estimate_parasitics -placement
