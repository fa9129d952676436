# Top floorplan

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set tiles [top_tiles]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set x_pitch [[$tech findLayer M5] getPitch]
set y_pitch [[$tech findLayer M4] getPitch]

# Take the tool's own settings for the top
source $::env(TOP_TOOL_SETTINGS)

# Place the tiles in two rows mirrored about the spine
# The notches of u_tile_1, 2, 5 and 6 meet at the die's centre, those of u_tile_0 and 4 to the
# west, and those of u_tile_3 and 7 to the east. The outer columns stand at the die's edges and the
# inner ones share the rest evenly. place_macro moves a tile up and to the right until its pins lie
# on their tracks, so a tile that must not grow starts up to one pitch early.
foreach {name column row orient} {
  u_tile_0 0 0 R0
  u_tile_1 1 0 R0
  u_tile_2 2 0 MY
  u_tile_3 3 0 MY
  u_tile_4 0 1 MX
  u_tile_5 1 1 MX
  u_tile_6 2 1 R180
  u_tile_7 3 1 R180
} {
  set x [expr {$column * ([$die dx] - $tile_width) / 3}]
  if {$column == 3} {
    set x [expr {$x - $x_pitch + 1}]
  } elseif {$column > 0} {
    set x [expr {$x - $x_pitch / 2}]
  }
  set y [expr {$row == 0 ? 0 : [$die dy] - $tile_height - $y_pitch + 1}]
  place_macro -macro_name $name -location [list [top_microns $x] [top_microns $y]] -orientation $orient
}

# Check the channels and the spine against their limits
set lower [lrange $tiles 0 3]
set upper [lrange $tiles 4 7]
set widest 0
for {set column 0} {$column < 3} {incr column} {
  foreach row [list $lower $upper] {
    set gap [expr {[[[lindex $row [expr {$column + 1}]] getBBox] xMin] - [[[lindex $row $column] getBBox] xMax]}]
    set widest [expr {max($widest, $gap)}]
  }
  puts [format "Channel %d: %.3f um" $column [top_microns $gap]]
}
set spine [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]
puts [format "Spine: %.3f um" [top_microns $spine]]
if {[top_microns $widest] > $::env(TOP_CHANNEL) + 1e-6 || [top_microns $spine] > $::env(TOP_SPINE) + 1e-6} {
  utl::error FLW 942 "A channel or the spine is over its limit"
}
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 943 "[$inst getName] lies outside the die"
  }
  puts "[$inst getName] [$inst getOrient], notch [top_box_microns [top_tile_notch $inst]]"
}

# Swap in the scan flops
# The swap makes each flop anew, so it comes before the fences, which would lose their flops.
source $::env(TOP_ROOT)/flow/common/scan_swap.tcl

# Fence each tile's clamps and notch unit into a band along its notch's two port edges
# They take the tile's outputs and drive its inputs, so they stand at its ports. The rest of the
# notch stays open to the hub's logic.
set band [expr {round($::env(TOP_NOTCH_BAND) * [$block getDbUnitsPerMicron])}]
foreach inst $tiles {
  regexp {([0-9]+)$} [$inst getName] -> index
  set region [odb::dbRegion_create $block notch_$index]
  $region setRegionType EXCLUSIVE
  foreach box [top_tile_port_bands $inst $band] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region notch_$index]
  set members 0
  foreach cell [$block getInsts] {
    foreach pattern [dict get [top_fence_patterns] notch_$index] {
      if {[string match $pattern [$cell getName]]} {
        $group addInst $cell
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 946 "No clamp or notch cells for [$inst getName]"
  }

  # Fence the tie cells of the tile's unused inputs with them
  # Left free, they sit wherever the placer leaves them, and the 32 ties of rfl_data[63:32]
  # gathered at the spine's end.
  set ties 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set loads {}
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [[$iterm getInst] getName]
        }
      }
    }
    if {[lsort -unique $loads] eq [list [$inst getName]]} {
      $group addInst $cell
      incr ties
    }
  }
  puts "Fenced $members cells of u_clamp_$index and u_notch_$index and $ties tie cells at the ports of [$inst getName]"
}

# Fence each outer hub's relays and link merge into the hub, around the notch bands
# Left free, the centre's logic spills into the empty outer hubs, and its wires then cross the
# spine twice.
set hubs [top_hubs]
foreach {hub pair} {west {u_tile_0 u_tile_4} east {u_tile_3 u_tile_7}} {
  set boxes [list [dict get $hubs $hub]]
  foreach name $pair {
    foreach port_band [top_tile_port_bands [$block findInst $name] $band] {
      set boxes [top_subtract_boxes $boxes $port_band]
    }
  }
  set region [odb::dbRegion_create $block ${hub}_hub]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region ${hub}_hub]
  set members 0
  foreach cell [$block getInsts] {
    foreach pattern [dict get [top_fence_patterns] ${hub}_hub] {
      if {[string match $pattern [$cell getName]]} {
        $group addInst $cell
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 947 "No cells for the $hub hub"
  }
  puts "Fenced $members cells into the $hub hub, [llength $boxes] boxes"
}
