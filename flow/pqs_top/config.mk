# Top layout settings

export TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Design
export DESIGN_NAME = pqs_top
export DESIGN_NICKNAME = pqs_top
export PLATFORM = asap7
export VERILOG_FILES = $(TOP_ROOT)/rtl/pqs_top.sv
export SDC_FILE = $(TOP_ROOT)/constraints/pqs_top.sdc
export TOP_SDC = $(SDC_FILE)

# Libraries: slow corner, RVT first for flops and the clock tree
# The make call names the run-time LEF copies that give the tile its L (TECH_LEF, TOP_RUN_LEF),
# the tile's slow and fast Liberty (TOP_RUN_LIB, TOP_RUN_FAST_LIB) and its GDS (TOP_RUN_GDS).
# Timing and repair see the fast corner as well, for hold.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_RUN_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_RUN_FAST_LIB)
export ADDITIONAL_LEFS = $(TOP_RUN_LEF)
export ADDITIONAL_LIBS = $(TOP_RUN_LIB)
export ADDITIONAL_GDS = $(TOP_RUN_GDS)
export SKIP_REPORT_METRICS = 1
export TOP_TOOL_SETTINGS = $(TOP_ROOT)/tools/top_layout.tcl

# Floorplan
# Two rows of four tiles about a horizontal spine. The die is four tile widths and three channels by
# two tile heights and the spine.
export TOP_CHANNEL = 12.0
export TOP_SPINE = 12.0
export TOP_ROW_HALO = 0.5
export TOP_NOTCH_BAND = 6.0
export TOP_PORT_BUFFER = BUFx4_ASAP7_75t_R
export TOP_ENABLE_BUFFER = BUFx12f_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export TOP_TAP_PITCH = 25.0
export TOP_SPINE_DENSITY = 20
export TOP_MOUTH_REACH = 8.0
export TOP_MOUTH_GRADE_REACH = 8.0
export TOP_MOUTH_GRADE_DENSITY = 50
export TOP_BAND_END_REACH = 6.0
export TOP_BAND_END_DENSITY = 20
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Pins, placed after the grid so that they keep off its M7 straps
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# Placement
# Every step that places or checks cells sources placers.tcl first, so that the cells can use the notches.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placers.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl

# Scan chains, stitched after global placement
# Seven chains on clk and one on fabric_clk take scan_in and scan_out from bit 32 up.
export SCAN_CLK_CHAINS = 7
export SCAN_FIRST_PORT = 32
export SCAN_CHAIN_LIMIT = 1500
export SCAN_BAND = 6.0
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Scan enable tree, built after global placement: groups of flops behind leaf buffers, and groups
# of leaf buffers behind branch buffers
export TOP_SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_R
export TOP_SCAN_ENABLE_LEAF_LOADS = 24
export TOP_SCAN_ENABLE_BRANCH_BUFFER = BUFx8_ASAP7_75t_R
export TOP_SCAN_ENABLE_BRANCH_LOADS = 12

# Clock tree
# A trunk of its own runs from the root in the spine below the clock pin, through a repeater and a
# hub buffer, to every tile's clock gate, and the tree builder grows the top's tree below
# clock_top. The skew
# bound keeps the builder from spending skew on data paths, which would move the port registers
# off the mean arrival that the port budgets count from. Once the tree stands, buffers ahead of
# the trunks or of the top's tree bring the tiles' registers within TOP_CLOCK_BALANCE of the
# top's mean arrival at SS.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export TOP_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
export TOP_CLOCK_HUB_BUFFER = BUFx24_ASAP7_75t_R
export TOP_CLOCK_HUB_OFFSET = 14.0
export TOP_CLOCK_BALANCE = 8.0
export CTS_ARGS = -max_skew 20

# Repair behind the tree, once the SDC is read again
# Hold is repaired once, on the routed database's extracted wires. Padded here on estimated wires
# with a margin, it had taken some 2,250 buffers behind the tree and on global route wires, of
# which the routed wires needed only part, and their cells crowded the centre hub before global
# routing. A margin of -1 ns keeps the repairs of these stages from padding any end.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_REPAIR_AFTER_TREE = 1
export HOLD_SLACK_MARGIN = -1000
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# Global route, and repair on its wires
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# The router's default of 30 rounds left 7 gcells over on the top with the insert queues, and
# 100 rounds routed it clean.
export GLOBAL_ROUTE_ARGS = -congestion_iterations $(TOP_ROUTE_ITERATIONS) -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = $(if $(filter 1,$(TOP_REPAIR_AFTER_TREE)),0,1)

# Detailed route and fill
# Static drop is judged at sign-off from the bumps, so the final report runs no grid analysis.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/placers.tcl
export PRE_FILLCELL_TCL = $(TOP_FLOW_DIR)/placers.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
