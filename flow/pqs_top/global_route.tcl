# Global route settings

source $::env(TOP_FLOW_DIR)/placers.tcl

# Read the constraints again, so that the port budgets count from the clock arrivals of this
# stage and not from those that the tree left
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
