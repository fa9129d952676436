# Top layout settings, 1 GHz grade

export TOP_GRADE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(TOP_GRADE_FLOW_DIR)../pqs_top/config.mk

# Period and port budgets
# The budgets are the 850 MHz part's scaled with the period and rounded up to the picosecond.
export PQS_CORE_PERIOD = 1000
export PQS_INSERT_BUDGET = 545
export PQS_EXTRACT_BUDGET = 502
export PQS_MEMORY_BUDGET = 451

# Port registers' bound from the mean clock arrival at SS, the specification's 30 ps scaled with the
# period and rounded down
export PQS_PORT_WINDOW = 25

# Thresholds, the first for flops and clock cells
export PQS_TOP_VTS = RVT LVT SLVT
export ASAP7_USE_VT = $(PQS_TOP_VTS)

# Power grid
# The rail vias of the M5 straps within TOP_MOUTH_VIA_REACH of a hub's edge are taken out of the
# spine, whose horizontal wires they crowded at the mouths.
export POST_PDN_TCL = $(TOP_GRADE_FLOW_DIR)grid_mouths.tcl
export TOP_MOUTH_VIA_REACH = 12

# Global route
# Detailed routing starts only from a global route without overflow, as at 850 MHz.
export PQS_ROUTE_OVERFLOW = 0

# Clock balance
# One BUFx16f ahead of the tiles' trunks moves their registers some 30 ps against the top's, which
# left them 10.5 ps apart at the placement's estimate, and flat timing, which counts the ports from
# the whole block's mean arrival, then read the insert ports 12 ps worse than the top's own
# sign-off. Each balance step tries these cells on every trunk, on one or on two, and keeps the
# choice that brings the two sides closest, to within TOP_CLOCK_BALANCE.
export TOP_CLOCK_BALANCE_CELLS = BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
	BUFx24_ASAP7_75t_R
export TOP_CLOCK_BALANCE = 4.0

# Hold repair on the routed database
# Padded to 8 ps at FF, the grade's top with its spares read +4.2 ps in the flow's final report and
# +3.3 ps at sign-off, under the grade's +5 ps: legalizing and routing the new cells among the fixed
# spare clusters took more than the 3 ps that the 850 MHz pad allows for. The repair also read the
# constraints before the extracted wires, so its port budgets counted from another register than
# sign-off's (TOP_SDC_ON_WIRES reads them again after the wires). Padded to 15 ps with both, the top
# reads +10.8 ps at sign-off.
export TOP_ECO_HOLD_MARGIN = 15
export TOP_SDC_ON_WIRES = 1

# Spare cells
# Clusters join the layout once the clock tree, its balance and the repair behind it stand, as in
# the tile: one in each notch, seeded at the notch's own cells, one seeded at each hub unit, then as
# many as it takes for every logic cell to lie within SPARE_RADIUS of one. SPARE_DISTANCE, the bar
# of the final layout, leaves 3 um for legalization and the cells that later stages add.
export POST_CTS_TCL = $(TOP_GRADE_FLOW_DIR)cts.tcl
export SPARE_ROOT = $(TOP_ROOT)
export SPARE_DISTANCE = 23
export SPARE_RADIUS = 18
# Candidate sites every 1 um, where 2 um took 8% more clusters and left the spares at the 2% bar
export SPARE_SITE_STEP = 1
export SPARE_CELLS = inv2:INVx2_ASAP7_75t_L inv4:INVx4_ASAP7_75t_L buf:BUFx4f_ASAP7_75t_L nand2:NAND2x1_ASAP7_75t_L \
	nor2:NOR2x1_ASAP7_75t_L and2:AND2x2_ASAP7_75t_L ao21:AO21x1_ASAP7_75t_L oa21:OA21x2_ASAP7_75t_L \
	xor2:XOR2x2_ASAP7_75t_L dff:DFFHQNx1_ASAP7_75t_R \
	tiehi:TIEHIx1_ASAP7_75t_R
export SPARE_TIE = tielo:TIELOx1_ASAP7_75t_R
export SPARE_SUPPLY = VDD
export SPARE_NOTCHES = 1
export SPARE_SEEDS = dispatch:u_dispatcher/* merge:g_extract*/* arbiter:u_mem_arbiter/* regs:u_reg_block/* \
	power:u_power_ctrl/*
export SPARE_SEED_LEAST = 20
export SPARE_EXCUSED = ^(rebuffer|load_slew|split|hold|wire|max_length)
export SPARE_MOUTH_REACH = 16
