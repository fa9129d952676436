# Scan enable tree

# scan_en reaches every scan flop, clock gate and tile of the top, about 9,600 pins over the whole
# die. Left to the placer's repair it took some 3,000 small buffers, each driving a few pins. Here
# the pins are cut by place into groups, each driven by one buffer at its centre, and the groups'
# buffers into branches in the same way. Repair then buffers only the net from the port to the
# branches. The net is held during global placement, so that the placer leaves it alone.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {item x y} into groups of at most size items, halving along the wider side
proc cut_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {int(ceil(double([llength $items]) / $size))}]
  set first [expr {int(round(double([llength $items]) * ($groups / 2) / $groups))}]
  return [concat [cut_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [cut_groups [lrange $sorted $first end] $size]]
}

# Drive each group from a buffer at its centre, fed from the port's net, and return the buffers'
# inputs as the next level's loads
proc drive_groups {groups master level} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set inputs {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach item $group {
      set iterm [lindex $item 0]
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $touch
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    lappend inputs [list $input $x $y]
    incr index
  }
  return $inputs
}

# Take the loads off the port's net, leaving the port and its input buffer if it has one
set loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend loads [list $iterm {*}[pin_centre $iterm]]
}
$port_net setDoNotTouch 0

set leaf_master [$db findMaster $::env(TOP_SCAN_ENABLE_LEAF_BUFFER)]
set branch_master [$db findMaster $::env(TOP_SCAN_ENABLE_BRANCH_BUFFER)]
set leaves [cut_groups $loads $::env(TOP_SCAN_ENABLE_LEAF_LOADS)]
set leaf_inputs [drive_groups $leaves $leaf_master leaf]
set branches [cut_groups $leaf_inputs $::env(TOP_SCAN_ENABLE_BRANCH_LOADS)]
drive_groups $branches $branch_master branch
puts "Scan enable: [llength $loads] pins in [llength $leaves] groups behind [llength $branches] branches"
