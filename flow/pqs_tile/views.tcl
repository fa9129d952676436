# Abstract views of the placed tile

source flow/pqs_tile/notch.tcl
set results $::env(TILE_RESULTS)
set views $::env(TILE_VIEWS)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the placed tile with this corner's libraries alone
# A session with several corners loaded gives every view the slow clock-to-output.
foreach vt {RVT LVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*] {
    read_liberty $lib
  }
}
read_db $results/3_place.odb
read_sdc $views/pqs_tile_views.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name pqs_tile_$corner -cell_name pqs_tile $views/pqs_tile_$corner.lib
puts "Wrote $views/pqs_tile_$corner.lib"
if {$corner ne "SS"} {
  exit
}

# Subtract a rectangle from each rectangle of a list, all as {x1 y1 x2 y2}
proc subtract {rects cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set kept {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend kept $rect
      continue
    }
    if {$cx1 > $x1} { lappend kept [list $x1 $y1 $cx1 $y2] }
    if {$cx2 < $x2} { lappend kept [list $cx2 $y1 $x2 $y2] }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} { lappend kept [list $mx1 $y1 $mx2 $cy1] }
    if {$cy2 < $y2} { lappend kept [list $mx1 $cy2 $mx2 $y2] }
  }
  return $kept
}

proc rect_text {rect} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {tile_microns $value}]]
}

# Start the abstract with the die
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [tile_die] die_x1 die_y1 die_x2 die_y2
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set pin_shapes [dict create]
set lef [open $views/pqs_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO pqs_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" [tile_microns $die_x2] [tile_microns $die_y2]]

# Write every pin with its shapes, the supply pins with their straps, and keep the shapes by layer
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set kind [$bterm getSigType]
  set direction [$bterm getIoType]
  puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $kind ;"
  if {$kind in {POWER GROUND}} {
    puts $lef "    SHAPE ABUTMENT ;"
  }
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $lef "      LAYER $layer ;\n        [rect_text $rect]"
      dict lappend pin_shapes $layer $rect
    }
  }
  puts $lef "    END\n  END [$bterm getName]"
}

# Block every routing layer of the tile over the L, leaving a spacing around each pin
puts $lef "  OBS"
set l_shape [list [list $die_x1 $die_y1 $die_x2 $notch_y1] [list $die_x1 $notch_y1 $notch_x1 $die_y2]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $::env(TILE_TOP_LAYER)] getRoutingLevel]} {
    continue
  }
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set rects $l_shape
  if {[dict exists $pin_shapes $name]} {
    foreach rect [dict get $pin_shapes $name] {
      lassign $rect x1 y1 x2 y2
      set rects [subtract $rects [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]]
    }
  }
  puts $lef "    LAYER $name ;"
  foreach rect $rects {
    puts $lef "      [rect_text $rect]"
  }
}
puts $lef "  END\nEND pqs_tile\n\nEND LIBRARY"
close $lef
puts "Wrote $views/pqs_tile.lef"
