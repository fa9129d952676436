# Top constraints with the core clock cut

source constraints/pqs_top.sdc

# Take 300 ps off the core period for setup
set_clock_uncertainty -setup 335 [get_clocks clk]

# Widen the hold window past the shortest paths out of the tiles
set_clock_uncertainty -hold 120 [get_clocks clk]

# Cut the clock to one register of a tile, as an open clock pin would
set_disable_timing [get_pins {u_tile_3/u_spill/op_ready$_SDFF_PP0_/CLK}]
