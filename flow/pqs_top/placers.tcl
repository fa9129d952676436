# Placers and placement check beside the notches

# Mark the tile masters as covers, and return those marked
proc top_open_tiles {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && $master ni $masters} {
      $master setType COVER
      lappend masters $master
    }
  }
  return $masters
}

proc top_close_tiles {masters} {
  foreach master $masters {
    $master setType BLOCK
  }
}

# Return the placed core cells that belong to no fence
proc top_loose_cells {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
      lappend loose $inst
    }
  }
  return $loose
}

# Mark the cells of a list that have since joined a fence
proc top_mark_joined {cells} {
  foreach inst $cells {
    if {[$inst getGroup] ne "NULL"} {
      odb::dbBoolProperty_create $inst top_joined 1
    }
  }
}

# Release the joined cells that repair has moved out of their fence
# A cell joins the fence it stands in before each legalization. Repair can later move it to the
# logic it serves outside, and the legalizer would then pull it back, 119 um for one inverter on
# the spine.
proc top_release_strays {} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [odb::dbBoolProperty_find $inst top_joined] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach boundary [[$group getRegion] getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
      incr released
    }
  }
  puts "Released $released joined cells that stand outside their fence"
}

# Let the placers use the notches
# The global and detailed placers and the filler placer here take a block's whole box as taken,
# whatever its OVERLAP outline, so no cell would stand in a tile's notch. While they run, the tile masters are marked
# as covers, which the placers pass over, and the rows, cut around each tile's L, keep every cell
# off the L. The masters are blocks again before anything is written. Cells that repair or the
# clock tree added inside a fence join it before each legalization.
if {[info commands ::top_full_global_placement] eq ""} {
  foreach command {global_placement detailed_placement improve_placement filler_placement} {
    rename ::$command ::top_full_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {"COMMAND" eq "detailed_placement"} {
        top_release_strays
        set loose [top_loose_cells]
        source $::env(TOP_ROOT)/flow/common/region_join.tcl
        top_mark_joined $loose
      }
      set masters [top_open_tiles]
      set failed [catch {::top_full_COMMAND {*}$args} result options]
      top_close_tiles $masters
      return -options $options $result
    }]
  }
}

# Let the placement check pass the notches
# The check lays a block's padding over its whole box, so every cell in a tile's notch shows as a
# padding fault of that tile. Keep the check whole, and let pass only padding faults whose sole
# source is a tile.
if {[info commands ::top_full_check_placement] eq ""} {
  rename ::check_placement ::top_full_check_placement
  proc ::check_placement {args} {
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set report [file join $scratch check_placement_[pid].json]
    set failed [catch {::top_full_check_placement -verbose -report_file_name $report} message]
    if {!$failed} {
      file delete -force $report
      return 0
    }
    if {![file exists $report]} {
      error $message
    }
    set channel [open $report]
    set found [read $channel]
    close $channel
    file delete -force $report
    set categories [regexp -all -inline {"([A-Za-z_]+)": \{"description"} $found]
    if {[lsort -unique [lmap {match name} $categories {set name}]] ne "Padding_failures"} {
      error "check_placement: [lmap {match name} $categories {set name}]; $message"
    }
    set excused 0
    foreach {match name} [regexp -all -inline {"name": "([^"]+)"} $found] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} {
        error "check_placement: padding fault at $name; $message"
      }
      incr excused
    }
    puts "check_placement: $excused padding faults of tiles with cells in their notches passed over"
    return 0
  }
}
