# Scan chains after global placement

source $::env(TILE_FLOW_DIR)/notch.tcl

# Pull cells out of the notch to its nearest edge
# Timing-driven global placement adds buffers after it has spread the cells, and on nets that
# join the two inner edges some of them land in the notch, where no row can take them.
set block [ord::get_db_block]
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set margin [expr {round($::env(TILE_CORE_MARGIN) * [$block getDbUnitsPerMicron])}]
set pulled 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x1 || [$box yMax] <= $notch_y1} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[$box xMin] - $notch_x1 < [$box yMin] - $notch_y1} {
    set x [expr {$notch_x1 - $margin - [$box getDX]}]
  } else {
    set y [expr {$notch_y1 - $margin - [$box getDY]}]
  }
  $inst setLocation $x $y
  incr pulled
}
puts "Pulled $pulled cells out of the notch"

# Stitch the scan chains by location
source $::env(TILE_ROOT)/flow/common/scan_stitch.tcl
source $::env(TILE_ROOT)/flow/common/region_join.tcl
estimate_parasitics -placement
