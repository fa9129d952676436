# Heap tile layout settings, 1 GHz grade

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../pqs_tile/config.mk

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
