# Rows around the tiles' L outlines, and taps

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(TOP_ROW_HALO) * $dbu)}]

# Keep rows off each tile's L, and so leave them in its notch
# The stock row cutter takes a macro's whole box, which would leave the notches empty.
set blocked {}
foreach inst [top_tiles] {
  foreach box [top_tile_outline $inst] {
    lassign $box x1 y1 x2 y2
    lappend blocked [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  }
}

# Keep the spine beyond the outer hubs free of rows
# Both tiles of an outer hub end their spill and refill pins at the spine, and cells placed in the
# spine's dead end beside them crowd that corner's wires.
set hubs [top_hubs]
set die [$block getDieArea]
set spine_y1 [[[lindex [top_tiles] 0] getBBox] yMax]
set spine_y2 [[[lindex [top_tiles] 4] getBBox] yMin]
lappend blocked [list [$die xMin] $spine_y1 [lindex [dict get $hubs west] 0] $spine_y2]
lappend blocked [list [lindex [dict get $hubs east] 2] $spine_y1 [$die xMax] $spine_y2]

# Cut each row into the pieces that no L or spine end touches
set pieces 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_box [$row getBBox]
  set spans {}
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin]} {
      lappend spans [list $x1 $x2]
    }
  }
  set free {}
  set start [$row_box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 > $start} {
      lappend free [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$row_box xMax]} {
    lappend free [list $start [$row_box xMax]]
  }

  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [$row_box xMin]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach span $free {
    lassign $span x1 x2
    set first [expr {int(ceil(double($x1 - $origin_x) / $site_width))}]
    set last [expr {int(floor(double($x2 - $origin_x) / $site_width))}]
    if {$last - $first < 8} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $site_width}] $y $orient HORIZONTAL \
      [expr {$last - $first}] $site_width
    incr index
    incr pieces
  }
}
puts "Cut the rows into $pieces pieces around the tile outlines"

# Keep the spine between the hubs mostly for wires
# About 330 signals run along each of these stretches, against some 540 tracks once the supply
# straps are taken. A cap on cell density for global placement leaves room for repeaters but keeps
# logic out. The caps are removed after global placement, since the placement check counts any
# cell under a blockage as off its row.
# Each cap reaches into the centre hub at the spine's mouth, where the hub's wires converge on
# the spine's tracks and the global route overflowed against the hub's densest cells.
set mouth [expr {round($::env(TOP_MOUTH_REACH) * $dbu)}]
foreach {x1 x2} [list [lindex [dict get $hubs west] 2] [expr {[lindex [dict get $hubs centre] 0] + $mouth}] \
    [expr {[lindex [dict get $hubs centre] 2] - $mouth}] [lindex [dict get $hubs east] 0]] {
  create_blockage -region [list [top_microns $x1] [top_microns $spine_y1] [top_microns $x2] [top_microns $spine_y2]] \
    -max_density $::env(TOP_SPINE_DENSITY)
  puts [format "Spine from %.3f to %.3f um held to %s%% cells" [top_microns $x1] [top_microns $x2] $::env(TOP_SPINE_DENSITY)]
}

# Grade the density past each mouth cap, so that the hub's cells do not pack against its edge
# With the smaller top of the scan enable tree and the delay cells, the global route overflowed
# in a column of gcells along the cap's inner edge.
set grade [expr {round($::env(TOP_MOUTH_GRADE_REACH) * $dbu)}]
set centre_x1 [expr {[lindex [dict get $hubs centre] 0] + $mouth}]
set centre_x2 [expr {[lindex [dict get $hubs centre] 2] - $mouth}]
foreach {x1 x2} [list $centre_x1 [expr {$centre_x1 + $grade}] [expr {$centre_x2 - $grade}] $centre_x2] {
  create_blockage -region [list [top_microns $x1] [top_microns $spine_y1] [top_microns $x2] [top_microns $spine_y2]] \
    -max_density $::env(TOP_MOUTH_GRADE_DENSITY)
}

# Keep the corner where each notch's horizontal port band meets the channel mostly for wires
# The hub's cells that serve the band's far end gathered against the band's edge there during
# global placement, and the global route overflowed beside them.
set band [expr {round($::env(TOP_NOTCH_BAND) * $dbu)}]
set reach [expr {round($::env(TOP_BAND_END_REACH) * $dbu)}]
foreach inst [top_tiles] {
  set master [$inst getMaster]
  lassign [top_tile_notch_master $master] x1 y1 x2 y2
  lassign [top_map_box $inst [list [expr {$x2 - $reach}] $y1 [expr {$x2 + $reach}] [expr {$y1 + $band + $reach}]]] bx1 by1 bx2 by2
  create_blockage -region [list [top_microns $bx1] [top_microns $by1] [top_microns $bx2] [top_microns $by2]] \
    -max_density $::env(TOP_BAND_END_DENSITY)
}
puts "Held the far ends of the notches' horizontal port bands to $::env(TOP_BAND_END_DENSITY)% cells"

# Place a tap at both ends of each piece and at even steps between, offset by half a step
# on alternate rows
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set step [expr {round($::env(TOP_TAP_PITCH) * $dbu)}]
set taps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [$row_box yMin]
  set places [list [$row_box xMin] [expr {[$row_box xMax] - $tap_width}]]
  set parity [expr {($y / [[$row getSite] getHeight]) % 2}]
  for {set x [expr {[$row_box xMin] + $step / (1 + $parity)}]} {$x < [$row_box xMax] - $step / 2} {incr x $step} {
    lappend places [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  }
  foreach x [lsort -integer -unique $places] {
    set tap [odb::dbInst_create $block $tap_master TAP_$taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    incr taps
  }
}
puts "Placed $taps taps"

# Report the rows that each notch holds
foreach inst [top_tiles] {
  lassign [top_tile_notch $inst] x1 y1 x2 y2
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 945 "The notch of [$inst getName] holds no rows"
  }
  puts "Notch of [$inst getName]: $count rows"
}
