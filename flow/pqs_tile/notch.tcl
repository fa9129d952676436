# Notch geometry

# Return the die corners in database units
proc tile_die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the notch corners in database units, the die's top-right quarter
proc tile_notch {} {
  lassign [tile_die] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $x2 $y2]
}

# Convert database units to microns
proc tile_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Subtract a rectangle from each rectangle of a list, all as {x1 y1 x2 y2}
proc tile_subtract {rects cut} {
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
