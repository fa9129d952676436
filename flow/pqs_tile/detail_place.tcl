# Fences before legalization

source $::env(TILE_ROOT)/flow/common/region_join.tcl
