# Grid keep-off removal

source $::env(TILE_FLOW_DIR)/notch.tcl
set block [ord::get_db_block]
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2

# Remove the blockages that only steered the straps, keeping those over the notch itself
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] < $notch_x1 || [$box yMin] < $notch_y1} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed grid keep-off blockages"

# Check that no supply wire lies in the notch
set inside 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] > $notch_x1 && [$sbox yMax] > $notch_y1} {
        incr inside
      }
    }
  }
}
if {$inside} {
  utl::error FLW 930 "$inside supply shapes reach into the notch"
}
puts "No supply shapes in the notch"
