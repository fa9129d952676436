# Port budgets after the clock tree

# Read the constraints again once the tree is built, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/scan_reorder.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Repair setup against them where the flow asks for it
if {$::env(TOP_REPAIR_AFTER_TREE)} {
  repair_timing_helper -setup
  detailed_placement
  estimate_parasitics -placement
}
