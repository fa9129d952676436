# Tile pins on the notch's inner edges

source $::env(TILE_FLOW_DIR)/notch.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set pin_length 0.3
set clearance [expr {round(2.0 * [$block getDbUnitsPerMicron])}]

# Expand patterns into port names, bits in order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 902 "No port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread ports evenly over the tracks of one edge and fix them there
proc place_edge {names layer_name tracks start end across size} {
  set usable {}
  foreach track [lsort -integer $tracks] {
    if {$track >= $start && $track <= $end} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {[llength $usable] < 2 * $count} {
    utl::error FLW 903 "Edge on $layer_name has [llength $usable] tracks for $count pins"
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {round(($index + 0.5) * [llength $usable] / $count)}]]
    if {$horizontal} {
      set location [list [tile_microns $across] [tile_microns $track]]
    } else {
      set location [list [tile_microns $track] [tile_microns $across]]
    }
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -pin_size $size
  }
}

# Place the clock by the inner corner, then the op channel, response, status and configuration
# The pins lie on M5 just below the horizontal inner edge, inside the L.
set names [port_names {clk rst_n op_valid op_extract op_tag* op_key* op_handle* op_ready \
  rsp_valid rsp_none rsp_tag* rsp_key* rsp_handle* sts_count* sts_ins_ok sts_idle cfg_*}]
set layer [$tech findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set across [expr {$notch_y1 - round($pin_length / 2 * [$block getDbUnitsPerMicron])}]
place_edge $names M5 $tracks [expr {$notch_x1 + $clearance}] [expr {$notch_x2 - $clearance}] $across \
  [list [tile_microns [$layer getWidth]] $pin_length]
puts "Placed [llength $names] pins on the horizontal inner edge"

# Place the scan ports by the inner corner, then the spill and refill links
# The pins lie on M4 just left of the vertical inner edge, inside the L.
set names [port_names {scan_en scan_in* scan_out* spl_ready spl_valid spl_data* rfl_ready rfl_valid rfl_data*}]
set layer [$tech findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set across [expr {$notch_x1 - round($pin_length / 2 * [$block getDbUnitsPerMicron])}]
place_edge $names M4 $tracks [expr {$notch_y1 + $clearance}] [expr {$notch_y2 - $clearance}] $across \
  [list $pin_length [tile_microns [$layer getWidth]]]
puts "Placed [llength $names] pins on the vertical inner edge"

# Check that every port is fixed on one of the two edges
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 904 "Port [$bterm getName] is [$bterm getFirstPinPlacementStatus], not fixed on the notch's edges"
  }
  incr placed
}
puts "All $placed signal ports fixed on the notch's inner edges"
