# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Find the centre of the scan ports, where every chain starts and ends
set port_x 0
set port_y 0
set port_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] || [string match {scan_out*} [$bterm getName]]} {
    set box [$bterm getBBox]
    incr port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr port_count
  }
}
set port_x [expr {$port_x / $port_count}]
set port_y [expr {$port_y / $port_count}]

# Measure each scan flop by its sweep angle and distance from the ports
# The sweep runs clockwise from the east, so it is continuous over an L whose notch is to the north-east.
set flops {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $port_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $port_y}]
  set angle [expr {atan2($dy, $dx) * 180.0 / acos(-1)}]
  set sweep [expr {$angle <= 0 ? -$angle : 360.0 - $angle}]
  lappend flops [list $inst $sweep [expr {hypot($dx, $dy)}]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  utl::error FLW 920 "No scan flops to stitch"
}

# Order a set of flops in bands of distance, alternating the sweep direction
proc snake {flops band outward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer -[expr {$outward ? "increasing" : "decreasing"}] [dict keys $bands]] {
    set sorted [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Cut the sweep into one sector a chain, out along its first half and back along its second
set flops [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set middle [expr {($first + $last) / 2}]
  set order [snake [lrange $flops $first $middle] $band 1]
  lappend order {*}[snake [lrange $flops [expr {$middle + 1}] $last] $band 0]
  set order [lmap flop $order {lindex $flop 0}]

  # Keep a synchronizer's first stage off the chain's end
  if {[string match {*sync_stage1*} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  if {[llength $order] > $chain_limit} {
    utl::error FLW 921 "Chain $chain has [llength $order] flops, over $chain_limit"
  }
  lappend chains $order
}

# Place a port buffer in the row nearest to its port
proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - $width)}]
    set y [$row_box yMin]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus PLACED
}

# Wire each chain from its scan_in buffer through its flops to its scan_out buffer
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Drive the first scan input from the port through a buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set link [odb::dbNet_create $block "scan_in_link_$chain"]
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

  # Take the tie cell off scan_out and drive it from the last flop through a buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match {TIE*} [[$tie getMaster] getName]]} {
      utl::error FLW 922 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $scan_out
  puts "Chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
puts "Stitched $flop_count scan flops into $chain_count chains"

# Connect the supplies of the new buffers
global_connect
