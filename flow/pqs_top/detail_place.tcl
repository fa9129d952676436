# Setup repair on the legal placement

# Repair against estimated wires before the tree, so that placement is judged on repaired timing.
# This step of the flow sets no cells apart by itself, so the list is given again here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

# Mend the slew and load that rebuffering leaves on long nets, then repair again
repair_design_helper
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
