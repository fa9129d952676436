# Heap tile layout settings, 1 GHz grade

export TILE_GRADE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(TILE_GRADE_FLOW_DIR)../pqs_tile/config.mk

# Period and port budgets
# The port budgets are the 850 MHz part's 300 ps scaled with the period.
export PQS_CORE_PERIOD = 1000
export PQS_TILE_PORT_BUDGET = 255

# Clock insertion from the clock pin to the registers at SS, the specification's 250 ps scaled with
# the period and rounded down
export PQS_INSERTION_LIMIT = 212

# Thresholds, the first for flops and clock cells
export PQS_TILE_VTS = RVT LVT
export ASAP7_USE_VT = $(PQS_TILE_VTS)

# Spare cells
# Clusters join the layout once the clock tree and its repair stand: added ahead of the tree, they
# moved the placement enough that the tree came out 14 ps deeper. They are seeded over the heap
# banks, the intake with its root selector and the spill unit, then placed until every logic cell
# lies within SPARE_RADIUS of one. SPARE_DISTANCE, the bar of the final layout, leaves 3 um for
# legalization and the cells that later stages add.
export POST_CTS_TCL = $(TILE_GRADE_FLOW_DIR)cts_repair.tcl
export SPARE_ROOT = $(TILE_ROOT)
export SPARE_DISTANCE = 17
export SPARE_RADIUS = 12
export SPARE_CELLS = inv2:INVx2_ASAP7_75t_L inv4:INVx4_ASAP7_75t_L buf:BUFx4f_ASAP7_75t_L nand2:NAND2x1_ASAP7_75t_L \
	nor2:NOR2x1_ASAP7_75t_L and2:AND2x2_ASAP7_75t_L ao21:AO21x1_ASAP7_75t_L oa21:OA21x2_ASAP7_75t_L \
	xor2:XOR2x2_ASAP7_75t_L dff:DFFHQNx1_ASAP7_75t_R \
	tiehi:TIEHIx1_ASAP7_75t_R
export SPARE_TIE = tielo:TIELOx1_ASAP7_75t_R
export SPARE_SUPPLY = VDD
export SPARE_SEEDS = bank0:u_bank_0/* bank1:g_bank_1.u_bank_1/* root0:u_intake/* spill0:u_spill/*

# Views
# The top drives the clock pin from the notch's clock gate, so the insertion that its clock
# balance reads is measured behind that cell.
export TILE_CLOCK_DRIVER = ICGx1_ASAP7_75t_R:CLK:GCLK
