# Top layout settings, 1 GHz grade

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../pqs_top/config.mk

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

# Global route
# The global route leaves one gcell edge in the spine a track over its adjusted capacity, and the
# router reports free tracks on it. Detailed routing of that layout ended with no violation.
export PQS_ROUTE_OVERFLOW = 1
