# Supply feed points under the bumps

# The bumps stand on a 50 um array centred on the die, with one row over the spine and one over
# each row of tiles. VDD_PQ and VSS alternate over the tile rows and VDD and VSS over the spine.
# Each bump feeds every top strap of its net that lies under its pad.
read_db $::env(TOP_BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($::env(TOP_BUMP_PITCH) * $dbu)}]
set pad [expr {round($::env(TOP_BUMP_PAD) * $dbu)}]
set layer [[[ord::get_db] getTech] findLayer $::env(TOP_BUMP_LAYER)]

# Find the top straps of each supply net
proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# Place the bump columns and rows about the die's centre
set columns [expr {int(([$die dx] - $pad) / $pitch) + 1}]
set first_x [expr {[$die xCenter] - ($columns - 1) * $pitch / 2}]
set spine_y [$die yCenter]
set rows [list [expr {$spine_y - $pitch}] tiles $spine_y spine [expr {$spine_y + $pitch}] tiles]

# Pick each bump's net and its points on the straps under the pad
set points [dict create]
foreach {y row} $rows {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    if {$column % 2} {
      set name VSS
    } elseif {$row eq "spine"} {
      set name VDD
    } else {
      set name VDD_PQ
    }
    set count 0
    foreach strap [straps [$block findNet $name] $layer] {
      lassign $strap x1 y1 x2 y2
      set middle [expr {($x1 + $x2) / 2}]
      if {abs($middle - $x) <= $pad / 2 && $y >= $y1 && $y <= $y2} {
        dict lappend points $name [format {["%s", %.3f, %.3f]} [$layer getName] [expr {double($middle) / $dbu}] [expr {double($y) / $dbu}]]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 995 [format "No %s strap under the bump at %.1f %.1f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# Write the feed points as sign-off's power sources
set channel [open $::env(TOP_BUMP_OUT) w]
dict for {name list} $points {
  puts $channel "sources.$name = \[[join $list {, }]\]"
  puts "$name: [llength $list] feed points"
}
close $channel
