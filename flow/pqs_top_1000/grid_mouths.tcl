# Pins, and the spine's mouths cleared of rail vias

source $::env(TOP_FLOW_DIR)/pins.tcl

# Take rail vias off the M5 straps in the spine between the hubs
# Every M5 strap column carries a via stack down to the rails at each row, whose M3 and M4 pads
# take a third of the M4 tracks across it. In the spine every horizontal wire between two hubs
# crosses each column, and the global route overflowed at the columns there (run Grade spares).
# Within TOP_MOUTH_VIA_REACH of a hub's edge, where the hub's whole fan of wires turns, a column
# keeps no rail via. Further in, each column keeps the vias of every other rail of a net, the next
# column the others, so that every rail is still fed each 10.8 um. The hubs keep all theirs: taken
# off 12 um into the hubs as well, they left the drop at 2.5% on VDD and 3.0% on VSS at the mouths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TOP_MOUTH_VIA_REACH) * $dbu)}]
set spine_y1 [[[lindex [top_tiles] 0] getBBox] yMax]
set spine_y2 [[[lindex [top_tiles] 4] getBBox] yMin]
set hubs [top_hubs]
set spans [list [list [lindex [dict get $hubs west] 2] [lindex [dict get $hubs centre] 0]] \
  [list [lindex [dict get $hubs centre] 2] [lindex [dict get $hubs east] 0]]]
set strap_pitch [expr {round(5.4 * $dbu)}]
set rail_pitch [expr {round(0.54 * $dbu)}]
set cleared 0
set staggered 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M3"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $spine_y1 || $y > $spine_y2} {
        continue
      }
      foreach span $spans {
        lassign $span x1 x2
        if {$x < $x1 || $x > $x2} {
          continue
        }
        if {$x <= $x1 + $reach || $x >= $x2 - $reach} {
          odb::dbSBox_destroy $box
          incr cleared
        } elseif {(round(double($x) / $strap_pitch) + round(double($y) / $rail_pitch)) % 2} {
          odb::dbSBox_destroy $box
          incr staggered
        }
        break
      }
    }
  }
}
puts "Took $cleared rail vias and pads off the spine's mouths and $staggered off every other rail further in"
