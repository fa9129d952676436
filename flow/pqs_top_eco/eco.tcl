# Functional ECO on the routed top

read_db $::env(ECO_IN)
source $::env(TOP_FLOW_DIR)/placers.tcl
set block [ord::get_db_block]
set reach [expr {round($::env(ECO_REACH) * [$block getDbUnitsPerMicron])}]
set fill_reach [expr {round($::env(ECO_FILL_REACH) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 970 "No master $name"
  }
  return $found
}

proc repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc inverting {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 971 "No instance $name in the routed top"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return every net that carries a source's signal, with its sense, through buffers and inverters
proc carriers {kind name} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 972 "No port $name in the routed top"
    }
    set net [$bterm getNet]
  } else {
    set inst [find_inst [file dirname $name]]
    set net [[$inst findITerm [file tail $name]] getNet]
  }
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    lassign [lindex $queue 0] net sense
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] [expr {$sense ^ [inverting [$inst getMaster]]}]]
          lappend found $entry
          lappend queue $entry
        }
      }
    }
  }
  return $found
}

# Return the carrier of a given sense with a pin nearest to a point, and its distance
proc nearest {carriers sense x y} {
  set best ""
  set best_distance 1e18
  foreach entry $carriers {
    lassign $entry net net_sense
    if {$net_sense != $sense} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Note where every cell stands and which cells are there, and lock them
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# Read the cones
set gates [dict create]
set endpoints {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  switch [lindex $line 0] {
    gate {
      dict set gates [lindex $line 1] [lrange $line 2 end]
    }
    endpoint {
      lappend endpoints [lrange $line 1 end]
    }
  }
}
close $channel
puts "Cones read: [llength $endpoints] endpoints, [dict size $gates] gates"

# Build each endpoint's cone beside its present driver
# Each input is taken from the nearest net that carries its source in the same sense. Where only
# the other sense lies within reach, an inverter beside the gate makes it.
set added {}
set removed {}
set touched [dict create]
set targets [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  dict set ::targets [$inst getName] [list $x $y]
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "No pin $pin on [[$inst getMaster] getName]"
  }
  $iterm connect $net
  touch $net
}

proc input_net {source prefix x y} {
  global reach
  lassign $source kind name sense
  if {$kind eq "gate"} {
    set net [build_gate $name $prefix $x $y]
    if {$sense} {
      set inverted [new_net ${prefix}_[incr ::serial]_n]
      set inverter [new_cell $::env(ECO_INVERTER) ${prefix}_[incr ::serial] $x $y]
      connect $inverter A $net
      connect $inverter Y $inverted
      set net $inverted
    }
    return $net
  }
  set key [list $kind $name $sense $prefix]
  if {[dict exists $::made $key]} {
    return [dict get $::made $key]
  }
  set all [carriers $kind $name]
  lassign [nearest $all $sense $x $y] net distance
  if {$net ne "" && $distance <= $reach} {
    puts [format "  %s %s (%s): net %s at %.1f um" $kind $name [expr {$sense ? "inverted" : "true"}] [$net getName] \
      [expr {$distance / 1000.0}]]
  } else {
    lassign [nearest $all [expr {!$sense}] $x $y] other other_distance
    if {$other eq "" || $other_distance > $reach} {
      utl::error FLW 974 "No net carries $kind $name within reach of $prefix"
    }
    set net [new_net ${prefix}_[incr ::serial]_n]
    set inverter [new_cell $::env(ECO_INVERTER) ${prefix}_[incr ::serial] $x $y]
    connect $inverter A $other
    connect $inverter Y $net
    puts [format "  %s %s (%s): inverter %s from net %s at %.1f um" $kind $name [expr {$sense ? "inverted" : "true"}] \
      [$inverter getName] [$other getName] [expr {$other_distance / 1000.0}]]
  }
  dict set ::made $key $net
  return $net
}

proc build_gate {name prefix x y} {
  lassign [dict get $::gates $name] master_name output inputs
  set inst [new_cell $master_name ${prefix}_[incr ::serial] $x $y]
  foreach {pin source} $inputs {
    connect $inst $pin [input_net $source $prefix $x $y]
  }
  set net [new_net ${prefix}_[incr ::serial]_n]
  connect $inst $output $net
  puts "  gate [$inst getName] ($master_name) for $name"
  return $net
}

# Remove a cell whose outputs drive nothing, and then any driver that this leaves without loads
proc sweep {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  puts "  removed [$inst getName] ([$master getName])"
  lappend ::removed [list [$inst getName] [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      sweep [[lindex [$net getITerms] 0] getInst]
    }
  }
}

global_route -start_incremental
set made [dict create]
set serial 0
set removed_nets {}
foreach endpoint $endpoints {
  lassign $endpoint inst_name pin source
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set old_driver ""
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal]} {
      set old_driver [$other getInst]
    }
  }
  if {$old_driver eq ""} {
    utl::error FLW 975 "$inst_name/$pin has no driver in the routed top"
  }
  lassign [$old_driver getLocation] x y
  set prefix eco_${inst_name}_$pin
  puts "$inst_name/$pin: replacing [$old_driver getName] ([[$old_driver getMaster] getName]) at [format "%.3f %.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
  set net [input_net $source $prefix $x $y]
  touch $old_net
  $iterm disconnect
  $iterm connect $net
  sweep $old_driver
  if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
    dict unset touched [$old_net getName]
    lappend removed_nets [$old_net getName]
    odb::dbNet_destroy $old_net
  }
}

# Take out the fill and decap beside each new cell, and place the new cells there with every
# other cell locked
set cleared 0
foreach inst [$block getInsts] {
  if {![regexp $::env(ECO_FILL_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  foreach new $added {
    lassign [dict get $targets [$new getName]] target_x target_y
    if {abs($x - $target_x) <= $fill_reach && abs($y - $target_y) <= $row_height} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "Fill and decap cells taken out beside the new cells: $cleared"
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 1]
  }
}

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    puts "Moved: $name"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 976 "$moved start cells moved"
}
foreach inst $added {
  lassign [dict get $targets [$inst getName]] target_x target_y
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at %.3f %.3f, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]]
}

# Route again the nets whose pins changed, and no others
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $::env(ECO_REPORTS)/eco_changes.txt w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed [join $entry]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
foreach name $removed_nets {
  puts $report "removed net $name"
}
close $report
puts "Cells added: [llength $added], removed: [llength $removed] ($cleared of them fill and decap), moved: $moved"
puts "Routing again [dict size $touched] nets whose pins changed; [llength $removed_nets] nets removed"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the gaps beside the new cells, and join the new cells to their supplies
filler_placement -prefix ECO_FILL_ $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
