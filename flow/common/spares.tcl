# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set spare_work [file join $::env(RESULTS_DIR) spares]
file mkdir $spare_work

# Read the cluster's cells, kind by kind, the tie that holds their inputs first
proc spare_masters {entries} {
  set found {}
  foreach entry $entries {
    lassign [split $entry :] kind name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 955 "Spare cell $name not in the libraries"
    }
    lappend found $kind $master
  }
  return $found
}
lassign [spare_masters [lindex $::env(SPARE_TIE) 0]] tie_kind tie_master
set spare_kinds [spare_masters $::env(SPARE_CELLS)]
set cluster_width [$tie_master getWidth]
foreach {kind master} $spare_kinds {
  incr cluster_width [$master getWidth]
}

# Sort the placed cells into logic, which the clusters must reach, and fixed cells, which they must miss
# The tiles are left out of the fixed cells, since their boxes cover the notches and the rows
# already keep off their L.
# Logic is every core cell but taps, fill, decap and ties. At the top, the repair's buffers on the
# channel and spine wires outside the hubs are left out, as the spare check leaves them out.
proc spare_microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
}
set hubs {}
if {[info exists ::env(SPARE_EXCUSED)]} {
  set hubs [dict values [top_hubs]]
}
set inputs [open $spare_work/inputs.txt w]
foreach row [$block getRows] {
  puts $inputs [format "row %.4f %.4f %.4f %.4f" {*}[spare_microns [$row getBBox]]]
}
set logic {}
set logic_area 0
set excused 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$master getType] ne "BLOCK"} {
    puts $inputs [format "fixed %.4f %.4f %.4f %.4f" {*}[spare_microns [$inst getBBox]]]
  }
  if {[$master getType] ne "CORE" || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  if {[llength $hubs] && [regexp $::env(SPARE_EXCUSED) [lindex [split [$inst getName] /] end]]} {
    set in_hub 0
    foreach hub $hubs {
      lassign $hub x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set in_hub 1
      }
    }
    if {!$in_hub} {
      incr excused
      continue
    }
  }
  puts $inputs [format "cell %.4f %.4f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
  lappend logic $inst
}
puts "Spares cover [llength $logic] logic cells, $excused repair buffers outside the hubs left out"

# Seed a cluster at the middle of each named unit's cells, in each hub where the top has hubs
proc spare_seed {channel name insts} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $insts] / $units}]
  set y [expr {$sum_y / [llength $insts] / $units}]
  puts $channel [format "seed %s %.3f %.3f" $name $x $y]
  puts [format "Seed %s at the middle of %d cells, (%.1f, %.1f) um" $name [llength $insts] $x $y]
}
foreach entry $::env(SPARE_SEEDS) {
  lassign [split $entry :] name pattern
  set members {}
  foreach inst $logic {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 957 "No logic cell matches the spare seed $name ($pattern)"
  }
  if {![llength $hubs]} {
    spare_seed $inputs $name $members
    continue
  }
  set index 0
  foreach hub $hubs {
    lassign $hub x1 y1 x2 y2
    set inside {}
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend inside $inst
      }
    }
    if {[llength $inside] >= $::env(SPARE_SEED_LEAST)} {
      spare_seed $inputs $name$index $inside
    }
    incr index
  }
}

# Seed a cluster in each notch of the top, at the middle of the notch's own cells
if {[info exists ::env(SPARE_NOTCHES)] && $::env(SPARE_NOTCHES)} {
  foreach tile [top_tiles] {
    set index [string range [$tile getName] [string length u_tile_] end]
    set members {}
    foreach inst $logic {
      if {[string match u_notch_$index/* [$inst getName]]} {
        lappend members $inst
      }
    }
    spare_seed $inputs notch$index $members
    puts $inputs [format "box notch%s %.3f %.3f %.3f %.3f" $index {*}[top_box_microns [top_tile_notch $tile]]]
  }
}

# Keep clusters out of the spine's mouths at the top
# The placement leaves the spine sparse for a reach on either side of each hub edge, and a cluster
# there overflowed the global route at the centre hub's west mouth.
if {[info exists ::env(SPARE_MOUTH_REACH)]} {
  set reach $::env(SPARE_MOUTH_REACH)
  set spine_y1 [top_microns [[[lindex [top_tiles] 0] getBBox] yMax]]
  set spine_y2 [top_microns [[[lindex [top_tiles] 4] getBBox] yMin]]
  foreach hub $hubs {
    foreach edge [list [lindex $hub 0] [lindex $hub 2]] {
      set x [top_microns $edge]
      puts $inputs [format "keepout %.3f %.3f %.3f %.3f" [expr {$x - $reach}] $spine_y1 [expr {$x + $reach}] $spine_y2]
    }
  }
}
close $inputs

# Find the sites
set half_width [expr {$cluster_width / 2.0 / $units}]
set step [expr {[info exists ::env(SPARE_SITE_STEP)] ? $::env(SPARE_SITE_STEP) : 2.0}]
exec python3 $::env(SPARE_ROOT)/flow/common/spare_sites.py $spare_work/inputs.txt $spare_work/sites.txt \
  --radius $::env(SPARE_RADIUS) --half-width $half_width --step $step >@ stdout

# Build each cluster in one row at its site, on the row's sites, inputs tied low by its own tie cell
# The cells are fixed before legalization, so that the placed cells make room for the cluster and
# it stays whole for a later fix. They join a group that no fence bounds, so that no fence takes in
# a cluster that stands across its edge.
set channel [open $spare_work/sites.txt]
set sites [split [string trim [read $channel]] \n]
close $channel
set spare_group [odb::dbGroup_create $block spare_cells]
set spare_count 0
set spare_area 0
foreach site $sites {
  lassign $site cluster x y
  set row_y [expr {round($y * $units)}]
  set found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $row_y && $row_y < [$box yMax] && [$box xMin] <= round($x * $units) && round($x * $units) <= [$box xMax]} {
      set found $row
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 958 "No row under the site of cluster $cluster"
  }
  set origin [[$found getBBox] xMin]
  set step [$found getSpacing]
  set left [expr {$origin + $step * round((round($x * $units) - $cluster_width / 2.0 - $origin) / double($step))}]
  set bottom [[$found getBBox] yMin]
  set orient [$found getOrient]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  foreach {kind master} [list $tie_kind $tie_master {*}$spare_kinds] {
    set spare [odb::dbInst_create $block $master spare_${cluster}_$kind]
    foreach iterm [$spare getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq $tie_kind && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$kind ne $tie_kind && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $spare setOrient $orient
    $spare setLocation $left $bottom
    $spare setPlacementStatus FIRM
    $spare setDoNotTouch 1
    $spare_group addInst $spare
    set left [expr {$left + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    if {![string match TIE* [$master getName]]} {
      incr spare_count
    }
  }
  $tie_net setDoNotTouch 1
}

# Hold the count and the area to their bars
set count_share [expr {100.0 * $spare_count / ([llength $logic] + $excused)}]
set area_share [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]
puts [format "Built %d spare clusters: %d spares, %.2f%% of the logic cells, and %.2f%% of the cell area with the ties" \
  [llength $sites] $spare_count $count_share $area_share]
if {$count_share < 1.0 || $area_share > 2.0} {
  utl::error FLW 959 "Spares miss their bars: at least 1% of the cells, at most 2% of the area"
}

# Join the supplies
global_connect
