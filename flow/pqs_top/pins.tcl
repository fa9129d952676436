# Top pins on M7, on the bottom and top die edges

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

# Expand patterns into port names, bits in order
proc top_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 960 "No port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Find the M7 tracks at an edge that no supply strap or its spacing covers
# The pins are placed by hand, because the pin placer takes no place where a macro meets the edge.
proc free_tracks {x1 x2 y1 y2} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  # Keep two pitches from a strap, because wide metal needs more than the least spacing
  set clearance [expr {2 * [$layer getPitch]}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] < $y2 && [$box yMax] > $y1} {
          lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$track < $x1 || $track > $x2} {
      continue
    }
    set covered 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend free $track
    }
  }
  return $free
}

# Spread a group of ports evenly over the free tracks of one edge span and fix them there
proc place_group {names edge span {keep_out {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pin_width [[[[ord::get_db] getTech] findLayer M7] getWidth]
  set pin_length [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  lassign $span x1 x2
  if {$edge eq "bottom"} {
    set y [expr {[$die yMin] + $pin_length / 2}]
  } else {
    set y [expr {[$die yMax] - $pin_length / 2}]
  }
  set tracks {}
  foreach track [free_tracks $x1 $x2 [expr {$y - $pin_length}] [expr {$y + $pin_length}]] {
    if {$keep_out eq "" || $track < [lindex $keep_out 0] || $track > [lindex $keep_out 1]} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {[llength $tracks] < $count} {
    utl::error FLW 961 "[llength $tracks] free M7 tracks on the $edge edge for $count pins"
  }
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $names $index] -layer M7 -location [list [top_microns $x] [top_microns $y]] \
      -pin_size [list [top_microns $pin_width] [top_microns $pin_length]]
  }
  puts [format "Placed %d pins on the %s edge from %.3f to %.3f um, %d free tracks" $count $edge \
    [top_microns $x1] [top_microns $x2] [llength $tracks]]
}

# Find the x span of each hub from the notches that form it
foreach inst [top_tiles] {
  set notch([$inst getName]) [top_tile_notch $inst]
}
set west_span [list [lindex $notch(u_tile_4) 0] [lindex $notch(u_tile_4) 2]]
set centre_span [list [lindex $notch(u_tile_5) 0] [lindex $notch(u_tile_6) 2]]
set east_span [list [lindex $notch(u_tile_7) 0] [lindex $notch(u_tile_7) 2]]

# Streams on the bottom edge, in line with the centre hub
place_group [top_ports {ins0_* ins1_* ext0_* ext1_* ins2_* ins3_* ext2_* ext3_*}] bottom $centre_span

# Put the core clock over the channel between u_tile_5 and u_tile_6
# From there it drops straight into the centre hub, where the clock tree starts, and no other pin
# stands within a micron of it.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set clock_tracks [free_tracks [expr {[$die xCenter] - $micron}] [expr {[$die xCenter] + $micron}] \
  [expr {[$die yMax] - $micron}] [$die yMax]]
set clock_x [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]
place_group clk top [list $clock_x $clock_x]
set clock_keep_out [list [expr {$clock_x - $micron}] [expr {$clock_x + $micron}]]

# Memory link, resets, test, AHB-Lite, the fabric clock and power handshake on the top edge over
# the centre hub, with the top chains and the chains of the centre tiles
set centre_scan {}
foreach bit {4 5 6 7 8 9 10 11 20 21 22 23 24 25 26 27 32 33 34 35 36 37 38 39} {
  lappend centre_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_group [concat [top_ports {mem_req_* rst_n scan_en test_mode}] $centre_scan \
  [top_ports {mem_rsp_* fabric_clk fabric_rst_n ahb_* pwr_*}]] top $centre_span $clock_keep_out

# Scan ports of the outer tiles above their hubs
set west_scan {}
set east_scan {}
foreach bit {0 1 2 3 16 17 18 19} {
  lappend west_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach bit {12 13 14 15 28 29 30 31} {
  lappend east_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_group $west_scan top $west_span
place_group $east_scan top $east_span

# Every port must now be fixed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 962 "Port [$bterm getName] is [$bterm getFirstPinPlacementStatus], not fixed"
  }
}
puts "All signal ports fixed on M7"
