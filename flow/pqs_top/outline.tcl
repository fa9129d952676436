# Tile outline queries

# Tile instances, by name
proc top_tiles {} {
  set tiles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set tiles [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $tiles]] {dict get $tiles $name}]
}

# Map a box of the master onto the die, by the instance's place and orientation
proc top_map_box {inst box} {
  lassign $box x1 y1 x2 y2
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x0 [$origin xMin]
  set y0 [$origin yMin]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX { return [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
    MY { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
    R180 { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
    default { utl::error FLW 950 "[$inst getName] has orientation [$inst getOrient]" }
  }
}

# The L of a tile on the die, from its OVERLAP obstructions, in database units
proc top_tile_outline {inst} {
  set boxes {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
      lappend boxes [top_map_box $inst [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 951 "[[$inst getMaster] getName] has no OVERLAP outline"
  }
  return $boxes
}

# The notch of a tile master, the corner of its box that the L leaves open
proc top_tile_notch_master {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set corner_x ""
  set corner_y ""
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getType] ne "OVERLAP"} {
      continue
    }
    if {[$obstruction yMax] == $height && [$obstruction xMax] < $width} {
      set corner_x [$obstruction xMax]
    }
    if {[$obstruction xMax] == $width && [$obstruction yMax] < $height} {
      set corner_y [$obstruction yMax]
    }
  }
  if {$corner_x eq "" || $corner_y eq ""} {
    utl::error FLW 952 "[$master getName] has no notch at the top right of its OVERLAP outline"
  }
  return [list $corner_x $corner_y $width $height]
}

# The notch of a tile on the die
proc top_tile_notch {inst} {
  return [top_map_box $inst [top_tile_notch_master [$inst getMaster]]]
}

proc top_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc top_box_microns {box} {
  return [join [lmap value $box {format %.3f [top_microns $value]}]]
}

# The bands along a tile's notch edges that hold its ports, in database units
proc top_tile_port_bands {inst width} {
  set master [$inst getMaster]
  lassign [top_tile_notch_master $master] x1 y1 x2 y2
  return [list \
    [top_map_box $inst [list $x1 $y1 $x2 [expr {$y1 + $width}]]] \
    [top_map_box $inst [list $x1 [expr {$y1 + $width}] [expr {$x1 + $width}] $y2]]]
}

# The hubs, each the notches that face each other across the spine with the channel beside them
proc top_hubs {} {
  foreach inst [top_tiles] {
    set notch([$inst getName]) [top_tile_notch $inst]
    set box([$inst getName]) [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  }
  set y1 [lindex $notch(u_tile_0) 1]
  set y2 [lindex $notch(u_tile_4) 3]
  return [dict create \
    west [list [lindex $notch(u_tile_0) 0] $y1 [lindex $box(u_tile_1) 0] $y2] \
    centre [list [lindex $notch(u_tile_1) 0] $y1 [lindex $notch(u_tile_2) 2] $y2] \
    east [list [lindex $box(u_tile_2) 2] $y1 [lindex $notch(u_tile_3) 2] $y2]]
}

# The parts of boxes that a cut leaves, all as {x1 y1 x2 y2}
proc top_subtract_boxes {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set kept {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend kept $box
      continue
    }
    if {$cx1 > $x1} {
      lappend kept [list $x1 $y1 $cx1 $y2]
    }
    if {$cx2 < $x2} {
      lappend kept [list $cx2 $y1 $x2 $y2]
    }
    set middle_x1 [expr {max($x1, $cx1)}]
    set middle_x2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} {
      lappend kept [list $middle_x1 $y1 $middle_x2 $cy1]
    }
    if {$cy2 < $y2} {
      lappend kept [list $middle_x1 $cy2 $middle_x2 $y2]
    }
  }
  return $kept
}

# The fences and the cells that belong in each, by name
proc top_fence_patterns {} {
  set fences [dict create west_hub {u_hub_west/*} east_hub {u_hub_east/*}]
  for {set index 0} {$index < 8} {incr index} {
    dict set fences notch_$index [list u_clamp_$index/* u_notch_$index.* u_notch_$index/* clamp_enable_buffer_$index]
  }
  return $fences
}
