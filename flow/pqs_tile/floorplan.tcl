# Tile floorplan

source $::env(TILE_FLOW_DIR)/notch.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [tile_die] die_x1 die_y1 die_x2 die_y2
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set margin [expr {round($::env(TILE_CORE_MARGIN) * [$block getDbUnitsPerMicron])}]

# Place the pins on the notch's inner edges
source $::env(TILE_FLOW_DIR)/pins.tcl

# Cut the rows back from the notch by the core margin
set cut 0
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  if {$y + [$site getHeight] <= $notch_y1 - $margin} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x1 - $margin - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  incr cut
}
puts "Cut $cut rows back from the notch"

# Block routing and placement over the notch
# A pin that touches the blockage counts as a short to the router, which also takes the blockage
# for wide metal (72 nm spacing on M4 and M5), so the blockage on a pin's layer leaves two track
# pitches clear around the pin's outer end.
set pin_ends [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [expr {2 * [$layer getPitch]}]
      dict lappend pin_ends [$layer getName] [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set rects [list [list $notch_x1 $notch_y1 $notch_x2 $notch_y2]]
  if {[dict exists $pin_ends [$layer getName]]} {
    foreach clear [dict get $pin_ends [$layer getName]] {
      set rects [tile_subtract $rects $clear]
    }
  }
  foreach rect $rects {
    odb::dbObstruction_create $block $layer {*}$rect
  }
}
odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2
puts [format "Notch %.3f %.3f %.3f %.3f blocked on M1 to %s" [tile_microns $notch_x1] [tile_microns $notch_y1] \
  [tile_microns $notch_x2] [tile_microns $notch_y2] $::env(MAX_ROUTING_LAYER)]

# Swap in the scan flops
source $::env(TILE_ROOT)/flow/common/scan_swap.tcl

# Fence each bank into its arm: bank 0 below the notch, bank 1 beside it
# The intake, root selector and spill unit stay free, so that they settle at the inner corner
# between the banks' roots and the ports.
foreach {bank pattern x1 y1 x2 y2} [list \
    bank_0 {u_bank_0/*} $notch_x1 $die_y1 $die_x2 $notch_y1 \
    bank_1 {*u_bank_1/*} $die_x1 $notch_y1 $notch_x1 $die_y2] {
  set region [odb::dbRegion_create $block $bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $bank]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 905 "No instance matches $pattern for $bank"
  }
  puts [format "Fenced %d cells of %s into %.2f %.2f %.2f %.2f" $members $bank [tile_microns $x1] \
    [tile_microns $y1] [tile_microns $x2] [tile_microns $y2]]
}
