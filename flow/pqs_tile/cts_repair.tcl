# Repair behind the clock tree

# Take the non-default rule off the net from the clock pin to the root buffer
# The pin opens onto the notch edge between blockages, and the doubled spacing of the rule
# overflows the two tracks that global routing finds there.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
$port_net setNonDefaultRule NULL

# Read the constraints again, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
