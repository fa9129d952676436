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
