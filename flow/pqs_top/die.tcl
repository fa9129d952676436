# Die from the tile outline, and clamps kept

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tile by its instances, which must all be of one block master
set tile_master ""
set tile_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {$tile_master ne "" && $master ne $tile_master} {
    utl::error FLW 940 "Two block masters, [$tile_master getName] and [$master getName]"
  }
  set tile_master $master
  incr tile_count
}
if {$tile_count != 8} {
  utl::error FLW 941 "Expected 8 tiles, found $tile_count"
}
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Keep the clamps as instantiated, one AND gate on each tile output
# This runs before the flow removes logic that drives nothing, which would take the clamps of the
# tile outputs that the top leaves unread (spl_data[62:46]).
set tile_outputs 0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    incr tile_outputs
  }
}
set clamps 0
foreach inst [$block getInsts] {
  if {[string match {u_clamp_*} [$inst getName]] && [string match {AND2*} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr clamps
  }
}
if {$clamps != 8 * $tile_outputs} {
  utl::error FLW 944 "Found $clamps clamp gates for 8 tiles of $tile_outputs outputs"
}
puts "Kept $clamps clamp gates"

# Find the row and site sizes
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Make the spine a whole number of row pairs, so that both tile rows start on a row edge
set spine [expr {floor($::env(TOP_SPINE) / (2 * $row_height)) * 2 * $row_height}]

# Leave each channel one M5 pitch under its limit, since the tiles move onto the pin tracks
set pitch [expr {double([[[[ord::get_db] getTech] findLayer M5] getPitch]) / $dbu}]
set channel [expr {$::env(TOP_CHANNEL) - $pitch}]
set width [expr {ceil((4 * $tile_width + 3 * $channel) / $site_width - 1e-6) * $site_width}]
set height [expr {2 * $tile_height + $spine}]

# Let the core fill the die, since the tiles stand at its edges
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Tile %s %.3f x %.3f um" [$tile_master getName] $tile_width $tile_height]
puts [format "Top die %.3f x %.3f um, spine %.3f um, channels about %.3f um" $width $height $spine \
  [expr {($width - 4 * $tile_width) / 3}]]
