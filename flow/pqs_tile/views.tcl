# Abstract views of the routed tile

source $::env(TILE_FLOW_DIR)/notch.tcl
set results $::env(TILE_RESULTS)
set views $::env(TILE_VIEWS)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load the routed tile with this corner's libraries alone
# A session with several corners loaded gives every view the slow clock-to-output.
foreach vt [expr {[info exists ::env(PQS_TILE_VTS)] ? $::env(PQS_TILE_VTS) : {RVT LVT}}] {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
    if {[file type $lib] ne "link"} {
      read_liberty $lib
    }
  }
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $views/pqs_tile_views.sdc
source $::env(TILE_FLOW_DIR)/wire_rc.tcl
read_spef $results/6_final.spef

# Write the timing view, whose arcs carry the tile's clock tree
write_timing_model -library_name pqs_tile_$corner -cell_name pqs_tile $views/pqs_tile_$corner.lib
puts "Wrote $views/pqs_tile_$corner.lib"

# Drive the clock pin as the top does, where a grade names the cell
# An ideal edge at the pin reads the tile's insertion short: the notch's clock gate gives the pin
# some 50 to 70 ps of slew at SS, which adds 12 ps to the mean on the 1 GHz tile. The timer puts
# the driving cell's own delay on the clock net's loads, so the insertion counts from there.
set pin_arrival 0.0
if {[info exists ::env(TILE_CLOCK_DRIVER)]} {
  lassign [split $::env(TILE_CLOCK_DRIVER) :] driver from_pin to_pin
  set_driving_cell -lib_cell $driver -from_pin $from_pin -pin $to_pin [get_ports clk]
  set first {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      utl::error FLW 951 "No rising arrival at [get_full_name $pin] behind $driver"
    }
    lappend first [expr {($early + $late) / 2}]
  }
  set pin_arrival [expr {[tcl::mathop::+ {*}$first] / [llength $first]}]
  puts [format "Clock pin driven by %s, %d loads reached %.1f ps after its edge, slew %.1f ps" $driver \
    [llength $first] $pin_arrival [get_property [get_ports clk] slew_max]]
}

# Measure the insertion delay and the clock slew at the registers
set times {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    lappend times [expr {($early + $late) / 2 - $pin_arrival}]
  }
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set insertion [open $views/insertion_$corner.txt w]
puts $insertion [format "%s  %6.1f  %6.1f  %6.1f  %6.1f  %5d" $corner \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
  [tcl::mathfunc::max {*}$times] $slew [llength $times]]
close $insertion
if {$corner ne "SS"} {
  exit
}

# Start the abstract with the die
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [tile_die] die_x1 die_y1 die_x2 die_y2
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set pin_shapes [dict create]
set signal_pins [dict create]
set lef [open $views/pqs_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO pqs_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" [tile_microns $die_x2] [tile_microns $die_y2]]

proc rect_text {rect} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {tile_microns $value}]]
}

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
      if {$kind ni {POWER GROUND}} {
        dict lappend signal_pins $layer $rect
      }
    }
  }
  puts $lef "    END\n  END [$bterm getName]"
}

# Read the tile's own shapes, for the bands where the top's wires reach the pins
set shapes_lef $views/pqs_tile_shapes.lef
write_abstract_lef -bloat_factor 0 $shapes_lef
set shapes [dict create]
set file [open $shapes_lef]
set in_obs 0
set units [$block getDbUnitsPerMicron]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  }
}
close $file
file delete $shapes_lef

# Block every routing layer of the tile over the L, except a band along each pin edge
# A solid block there leaves strips between the pins, which the kit's wide-metal spacing
# (72 nm from any shape 25 nm wide or more) puts out of reach of a wire on the pin's own track.
# The band holds the tile's own shapes of other nets instead, and the block starts 0.3 um behind
# the pins.
puts $lef "  OBS"
set l_shape [list [list $die_x1 $die_y1 $die_x2 $notch_y1] [list $die_x1 $notch_y1 $notch_x1 $die_y2]]
set depth [expr {round(0.3 * $units)}]
set reach [expr {round(0.5 * $units)}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $::env(TILE_TOP_LAYER)] getRoutingLevel]} {
    continue
  }
  set name [$layer getName]
  set spacing [$layer getSpacing]
  set rects $l_shape
  if {[dict exists $signal_pins $name]} {

    # Find the band: the pins' box, deeper by the depth and longer by the reach
    set pins [dict get $signal_pins $name]
    set band [lindex $pins 0]
    foreach rect $pins {
      lassign $rect x1 y1 x2 y2
      set band [list [expr {min([lindex $band 0], $x1)}] [expr {min([lindex $band 1], $y1)}] \
        [expr {max([lindex $band 2], $x2)}] [expr {max([lindex $band 3], $y2)}]]
    }
    lassign $band x1 y1 x2 y2
    if {$x2 == $notch_x1 && $y1 >= $notch_y1} {
      set band [list [expr {$x1 - $depth}] [expr {$y1 - $reach}] $x2 [expr {$y2 + $reach}]]
    } elseif {$y2 == $notch_y1 && $x1 >= $notch_x1} {
      set band [list [expr {$x1 - $reach}] [expr {$y1 - $depth}] [expr {$x2 + $reach}] $y2]
    } else {
      utl::error FLW 950 "Pins on $name do not lie along one notch edge: $band"
    }
    set rects [tile_subtract $rects $band]

    # Clip the tile's own shapes to the band
    lassign $band bx1 by1 bx2 by2
    set inside {}
    if {[dict exists $shapes $name]} {
      foreach rect [dict get $shapes $name] {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
        set x2 [expr {min($x2, $bx2)}]
        set y2 [expr {min($y2, $by2)}]
        if {$x2 > $x1 && $y2 > $y1} {
          lappend inside [list $x1 $y1 $x2 $y2]
        }
      }
    }

    # Leave out the shapes that touch a pin, directly or through each other
    # They carry the pin's own net on into the tile. Kept, they would end a pin's wire 24 nm
    # short of an obstruction on its own track, which the end-of-line keep-out refuses.
    set joined $pins
    set others $inside
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach rect $others {
        lassign $rect x1 y1 x2 y2
        set touching 0
        foreach piece $joined {
          lassign $piece px1 py1 px2 py2
          if {$x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
            set touching 1
            break
          }
        }
        if {$touching} {
          lappend joined $rect
          set grown 1
        } else {
          lappend rest $rect
        }
      }
      set others $rest
    }
    lappend rects {*}$others
    puts "$name: pin band [lmap value $band {tile_microns $value}] um holds [llength $others] of the tile's shapes,\
      and [expr {[llength $inside] - [llength $others]}] more carry the pins' nets"
  }

  # Leave a spacing around each pin
  if {[dict exists $pin_shapes $name]} {
    foreach rect [dict get $pin_shapes $name] {
      lassign $rect x1 y1 x2 y2
      set rects [tile_subtract $rects [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]]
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
