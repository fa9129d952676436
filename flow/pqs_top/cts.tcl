# Port budgets after the clock tree

# Read the constraints again once the tree is built, so that the port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/scan_reorder.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Repair against them where the flow asks for it
# Hold is padded with delay cells, which give more delay for their area than buffers and which the
# other repairs may not use.
if {$::env(TOP_REPAIR_AFTER_TREE)} {
  repair_timing_helper -setup
  unset_dont_use $::env(TOP_HOLD_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(TOP_HOLD_CELLS)
  detailed_placement
  estimate_parasitics -placement
}
