# Fence membership of new cells

# Put each new cell that stands in a fence into that fence's group
# Repair, port buffering and the clock tree add cells that belong to no group, and the
# legalizer would push those out of the fence, far from the logic that they serve.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
puts "Joined $joined new cells to the fences they stand in"
