# Abstract views of the routed top

source $::env(TOP_FLOW_DIR)/outline.tcl
source $::env(TOP_FLOW_DIR)/libraries.tcl
set results $::env(TOP_RESULTS)
set views $::env(TOP_VIEWS)
set corner $::env(VIEW_CORNER)

# Load the routed top with this corner's libraries and the tile's view of the same corner
# A session with several corners loaded gives every view the slow clock-to-output.
foreach lib [top_kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_VIEWS)/pqs_tile_$corner.lib
read_db $results/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $results/6_final.spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)

# Write the timing view
write_timing_model -library_name pqs_top_$corner -cell_name pqs_top $views/pqs_top_$corner.lib
puts "Wrote $views/pqs_top_$corner.lib"
if {$corner ne "SS"} {
  exit
}

# Start the abstract with the die
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lef [open $views/pqs_top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO pqs_top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" [top_microns [$die dx]] [top_microns [$die dy]]]

proc rect_text {rect} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {top_microns $value}]]
}

# Collect the supply straps on M8 and M9 of each supply net, cut to the die
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      if {$x2 > $x1 && $y2 > $y1} {
        dict lappend straps [$net getName] [list [[$box getTechLayer] getName] [list $x1 $y1 $x2 $y2]]
      }
    }
  }
}

# Write every signal pin with its shapes, and every supply pin with its straps
set pin_shapes [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $kind ;\n    PORT"
  if {$kind in {POWER GROUND}} {
    if {![dict exists $straps [[$bterm getNet] getName]]} {
      utl::error FLW 970 "Supply pin $name has no strap on M8 or M9"
    }
    foreach strap [lsort -index 0 [dict get $straps [[$bterm getNet] getName]]] {
      lassign $strap layer rect
      puts $lef "      LAYER $layer ;\n        [rect_text $rect]"
    }
  } else {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $lef "      LAYER $layer ;\n        [rect_text $rect]"
        dict lappend pin_shapes $layer $rect
      }
    }
  }
  puts $lef "    END\n  END $name"
}

# Find the band along each die edge that holds pins: the pins' box, deeper by the depth and
# longer by the reach
set depth [expr {round(0.3 * $units)}]
set reach [expr {round(0.5 * $units)}]
set bands [dict create]
dict for {layer rects} $pin_shapes {
  set edges [dict create]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$y1 == [$die yMin]} {
      dict lappend edges bottom $rect
    } elseif {$y2 == [$die yMax]} {
      dict lappend edges top $rect
    } else {
      utl::error FLW 971 "A pin on $layer at [top_box_microns $rect] um is on neither the top nor the bottom edge"
    }
  }
  dict for {edge edge_rects} $edges {
    set band [lindex $edge_rects 0]
    foreach rect $edge_rects {
      lassign $rect x1 y1 x2 y2
      set band [list [expr {min([lindex $band 0], $x1)}] [expr {min([lindex $band 1], $y1)}] \
        [expr {max([lindex $band 2], $x2)}] [expr {max([lindex $band 3], $y2)}]]
    }
    lassign $band x1 y1 x2 y2
    if {$edge eq "bottom"} {
      set band [list [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] [expr {$y2 + $depth}]]
    } else {
      set band [list [expr {$x1 - $reach}] [expr {$y1 - $depth}] [expr {$x2 + $reach}] $y2]
    }
    dict lappend bands $layer [list $edge $band]
  }
}

# Read the top's own shapes on the pin layers
set shapes_lef $views/pqs_top_shapes.lef
write_abstract_lef -bloat_factor 0 $shapes_lef
set shapes [dict create]
set file [open $shapes_lef]
set in_obs 0
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$in_obs && [dict exists $bands $layer] \
      && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  }
}
close $file
file delete $shapes_lef

# Block every routing layer up to the top routing layer over the die, except the pin bands
# A solid block there leaves strips between the pins, which the kit's wide-metal spacing
# (72 nm from any shape 25 nm wide or more) puts out of reach of a wire on the pin's own track.
# Each band holds the top's own shapes instead. M8 and M9 carry only the supply straps, which are
# the supply pins, so they get no block.
puts $lef "  OBS"
set top_level [[$tech findLayer $::env(TOP_TOP_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set rects [list $die_box]
  if {[dict exists $bands $name]} {
    foreach edge_band [dict get $bands $name] {
      lassign $edge_band edge band
      set rects [top_subtract_boxes $rects $band]

      # Keep the top's own shapes inside the band
      lassign $band bx1 by1 bx2 by2
      set kept 0
      if {[dict exists $shapes $name]} {
        foreach rect [dict get $shapes $name] {
          lassign $rect x1 y1 x2 y2
          set x1 [expr {max($x1, $bx1)}]
          set y1 [expr {max($y1, $by1)}]
          set x2 [expr {min($x2, $bx2)}]
          set y2 [expr {min($y2, $by2)}]
          if {$x2 > $x1 && $y2 > $y1} {
            lappend rects [list $x1 $y1 $x2 $y2]
            incr kept
          }
        }
      }
      puts "$name: $edge pin band [top_box_microns $band] um holds $kept of the top's shapes"
    }
  }

  # Leave a spacing around each pin
  if {[dict exists $pin_shapes $name]} {
    foreach rect [dict get $pin_shapes $name] {
      lassign $rect x1 y1 x2 y2
      set rects [top_subtract_boxes $rects [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]]
    }
  }
  puts $lef "    LAYER $name ;"
  foreach rect $rects {
    puts $lef "      [rect_text $rect]"
  }
}
puts $lef "  END\nEND pqs_top\n\nEND LIBRARY"
close $lef
puts "Wrote $views/pqs_top.lef"
