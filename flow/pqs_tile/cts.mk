# Clock tree settings

# Tree
# The tree is built of LVT buffers. With RVT it took six levels of about 45 ps each at SS and
# reached the last register 272 ps after the clock pin, over the 250 ps budget.
# The skew bound keeps the tree from spending skew on data paths, which would move the port
# registers away from the mean arrival that the port budgets count from.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_setup.tcl
export TILE_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -max_skew 25 -max_slew 45 -buf_list {$(TILE_CLOCK_BUFFERS)}

# Repair behind the tree, once the SDC is read again
# Hold repair here and on the global routes keeps 10 ps in hand at the fast corner, because hold
# inside a tile reads a few picoseconds worse in flat timing of the top than in the tile alone.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
