# Heap tile layout settings

export TILE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

# Design
# Synthesis runs ahead of this flow, whose first step reads its netlist.
export DESIGN_NAME = pqs_tile
export DESIGN_NICKNAME = pqs_tile
export PLATFORM = asap7
export SDC_FILE = $(TILE_ROOT)/constraints/pqs_tile.sdc

# Libraries
# The slow corner, with RVT named first so that flops take it. Timing and repair see the fast
# corner as well, for hold.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/wire_rc.tcl
export SKIP_REPORT_METRICS = 1

# Floorplan
# The die is the L's bounding box, sized from the netlist to TILE_UTILIZATION of the L.
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pdn_done.tcl
export TILE_STRAP_PITCH = 5.4

# Placement and clock tree
include $(TILE_FLOW_DIR)/place.mk
include $(TILE_FLOW_DIR)/cts.mk
