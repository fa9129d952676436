# Global route settings

source $::env(TOP_FLOW_DIR)/placers.tcl

# Ease the hold margin of the repair on global route wires
# With a margin over 0 the repair pads every end that meets hold by less, and it spent some 1,700
# buffers on 142 scan inputs that missed by 8 ps at most.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN)

# Read the constraints again, so that the port budgets count from the clock arrivals of this
# stage and not from those that the tree left
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
