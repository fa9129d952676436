# Top scan chains, by clock and location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Sort the top's scan flops by the clock that reaches them
proc clock_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match {SDFH*} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [clock_flops clk]
set fabric_flops [clock_flops fabric_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $core_flops] + [llength $fabric_flops] != $scan_flops} {
  utl::error FLW 970 "[llength $core_flops] flops on clk and [llength $fabric_flops] on fabric_clk, of $scan_flops scan flops"
}
puts "Scan flops: [llength $core_flops] on clk, [llength $fabric_flops] on fabric_clk"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands of height, alternating the direction along each band
proc snake {flops band downward} {
  set bands {}
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend bands [expr {$y / $band}] [list $inst $x]
  }
  set order {}
  set forward 1
  foreach key [lsort -integer -[expr {$downward ? "decreasing" : "increasing"}] [dict keys $bands]] {
    set sorted [lsort -integer -index 1 [dict get $bands $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

# Cut a domain's flops into slices by x, one a chain, each run down its west half and back up its
# east half, so that it starts and ends near the scan ports on the top edge
proc slice_chains {flops count band} {
  set sorted [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]] {lindex $entry 0}]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set middle [expr {($first + $last) / 2}]
    set order [snake [lrange $sorted $first $middle] $band 1]
    lappend order {*}[snake [lrange $sorted [expr {$middle + 1}] $last] $band 0]
    lappend chains $order
  }
  return $chains
}

# Put each synchronizer's second stage right behind its first
# A first stage must feed its second stage and nothing else, so no chain may leave it for another
# flop or end on it.
proc pair_synchronizers {order} {
  set seconds {}
  foreach inst $order {
    if {[string match {*sync_stage2*} [$inst getName]]} {
      dict set seconds [string map {sync_stage2 sync_stage1} [$inst getName]] $inst
    }
  }
  set paired {}
  foreach inst $order {
    set name [$inst getName]
    if {[string match {*sync_stage2*} $name] && [dict exists $seconds [string map {sync_stage2 sync_stage1} $name]]} {
      set first [[ord::get_db_block] findInst [string map {sync_stage2 sync_stage1} $name]]
      if {$first ne "NULL" && [lsearch -exact $order $first] >= 0} {
        continue
      }
    }
    lappend paired $inst
    if {[string match {*sync_stage1*} $name] && [dict exists $seconds $name]} {
      lappend paired [dict get $seconds $name]
    }
  }
  if {[string match {*sync_stage1*} [[lindex $paired end] getName]]} {
    utl::error FLW 971 "Chain ends on [[lindex $paired end] getName]"
  }
  return $paired
}

# Move each synchronizer's second stage into the chain of its first
# The slices cut by location, so a pair that straddles a cut would leave the first stage feeding
# another flop.
proc join_synchronizers {chains} {
  set home {}
  set index 0
  foreach order $chains {
    foreach inst $order {
      dict set home [$inst getName] $index
    }
    incr index
  }
  set moved 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach inst [lindex $chains $index] {
      set name [$inst getName]
      if {![string match {*sync_stage2*} $name]} {
        continue
      }
      set first [string map {sync_stage2 sync_stage1} $name]
      if {![dict exists $home $first] || [dict get $home $first] == $index} {
        continue
      }
      set target [dict get $home $first]
      set order [lindex $chains $index]
      lset chains $index [lsearch -all -inline -not -exact $order $inst]
      lset chains $target [linsert [lindex $chains $target] end $inst]
      incr moved
    }
  }
  puts "Moved $moved synchronizer second stages into the chains of their first stages"
  return $chains
}

set chains [slice_chains $core_flops $::env(SCAN_CLK_CHAINS) $band]
lappend chains [snake $fabric_flops $band 1]
set chains [join_synchronizers $chains]
set chains [lmap order $chains {pair_synchronizers $order}]

# Place a port buffer beside its port
proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the pin that a tie cell holds at 0 for an output, through the output buffer if the flow
# added one
proc tied_sink {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match {TIE*} $master]} {
      return [list $bterm $iterm]
    }
    if {[string match {BUF*} $master]} {
      set input [[$iterm getInst] findITerm A]
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match {TIE*} [[[$source getInst] getMaster] getName]]} {
          return [list $input $source]
        }
      }
    }
  }
  utl::error FLW 972 "[$bterm getName] is driven by neither a tie cell nor a buffer in front of one"
}

# Wire each chain from its scan_in buffer through its flops to its scan_out pin
set port [expr {$::env(SCAN_FIRST_PORT)}]
foreach order $chains {
  if {[llength $order] > $chain_limit} {
    utl::error FLW 973 "Chain on port $port has [llength $order] flops, over $chain_limit"
  }

  # Drive the first scan input from the port through a buffer
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  [$buffer findITerm A] connect $port_net
  set link [odb::dbNet_create $block "scan_in_link_$port"]
  [$buffer findITerm Y] connect $link
  place_beside $buffer $scan_in

  # Link each flop's output to the next one's scan input
  foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]_scan_link"]
      [$inst findITerm QN] connect $link
    }
  }

  # Take scan_out off its tie cell and drive it from the last flop, through a buffer if it has none
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  lassign [tied_sink $scan_out] sink tie_output
  set tie_net [$tie_output getNet]
  $sink disconnect
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie_output getInst]
    odb::dbNet_destroy $tie_net
  }
  if {$sink eq $scan_out} {
    set port_net [odb::dbNet_create $block "scan_out_port_$port"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $port_net
    place_beside $buffer $scan_out
  } else {
    $sink connect $link
  }
  puts "Chain $port: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr port
}
puts "Stitched [expr {[llength $core_flops] + [llength $fabric_flops]}] scan flops into [llength $chains] chains"
