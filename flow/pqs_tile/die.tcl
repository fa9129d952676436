# Die from the netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, each flop at the area of the scan twin that replaces it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the 3:2 box so that the L, three quarters of it, holds the cells at the target
set l_area [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
set height [expr {sqrt($l_area / 0.75 / 1.5)}]

# Snap to row pairs and sites, so that the notch's edges fall between them
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set height [expr {round($height / (2 * $row_pair)) * 2 * $row_pair}]
set width [expr {round(1.5 * $height / (2 * $site_width)) * 2 * $site_width}]

# Keep the core margin a whole number of row pairs and sites
set margin $::env(TILE_CORE_MARGIN)
if {abs($margin / $row_pair - round($margin / $row_pair)) > 1e-6
    || abs($margin / $site_width - round($margin / $site_width)) > 1e-6} {
  utl::error FLW 901 "TILE_CORE_MARGIN $margin is not a whole number of row pairs and sites"
}

# Hand the die and core to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "Tile cell area %.1f um2 with scan flops, L %.1f um2 at %s%%" $cell_area $l_area $::env(TILE_UTILIZATION)]
puts [format "Tile die %.3f x %.3f um, notch %.3f x %.3f um, utilization of the L %.2f%%" \
  $width $height [expr {$width / 2}] [expr {$height / 2}] [expr {100.0 * $cell_area / (0.75 * $width * $height)}]]
