# Clock trunk from the centre hub to the tiles

source $::env(TOP_FLOW_DIR)/placers.tcl
source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tiles [top_tiles]
set trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set hub_master [[ord::get_db] findMaster $::env(TOP_CLOCK_HUB_BUFFER)]
set spine_y [expr {([[[lindex $tiles 0] getBBox] yMax] + [[[lindex $tiles 4] getBBox] yMin]) / 2}]
set margin [expr {round(1.0 * $dbu)}]
set ::clock_trunk_nets {}

# Find the clock gate that drives a tile's clock pin
proc tile_clock_gate {tile} {
  set net [[$tile findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 930 "[$tile getName]/clk is driven by [$gate getName], not by a clock gate"
      }
      return $gate
    }
  }
  utl::error FLW 931 "[$tile getName]/clk has no driver"
}

# Add a trunk buffer at a place, fed from a net, and return its output net
proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

# Move each tile's clock gate into the notch beside the tile's clock pin
# The gate drives the pin alone, so no clock buffer is needed between them.
set gates [dict create]
foreach tile $tiles {
  set gate [tile_clock_gate $tile]
  set pin [[$tile findITerm clk] getBBox]
  lassign [top_tile_notch $tile] x1 y1 x2 y2
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, $x1 + $margin), $x2 - $margin - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, $y1 + $margin), $y2 - $margin - $height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set gates [$tile getName] $gate
  puts [format "Clock gate of %s at %.2f %.2f" [$tile getName] [top_microns $x] [top_microns $y]]
}

# Drop the clock from its pin to the root in the spine below it
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_buffer_net [trunk_buffer $trunk_master clock_port_buffer $root_x [expr {[$die yMax] - 3 * $margin}] $port_net]
set root_net [trunk_buffer $trunk_master clock_root $root_x $spine_y $port_buffer_net]

# Feed the top's own registers and gates from a buffer of their own beside the root
# The tree builder then grows their tree below it and leaves the root driving the trunks alone.
set top_net [trunk_buffer $trunk_master clock_top $root_x [expr {$spine_y + 2 * $margin}] $root_net]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clock_port_buffer]} {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $top_net
    $inst setDoNotTouch $touch
  }
}

# Run a trunk to each hub and from the hub's buffer to the clock gates of its two tiles
# The outer hubs' trunks run along the spine with a repeater halfway. The centre hub's two pairs of
# gates get a shared repeater at the root, so every gate sits as many buffers behind the root. The
# trunk is kept as built. The tree builder grows the top's own tree below clock_top, and the two
# sides are balanced once it stands.
proc hub_branch {hub_master hub_name hub_x hub_y input gates names} {
  set hub_net [trunk_buffer $hub_master $hub_name $hub_x $hub_y $input]
  foreach name $names {
    set gate [dict get $gates $name]
    set clock [$gate findITerm CLK]
    $gate setDoNotTouch 0
    $clock disconnect
    $clock connect $hub_net
    $gate setDoNotTouch 1
    lappend ::clock_trunk_nets [[$gate findITerm GCLK] getNet]
  }
  lappend ::clock_trunk_nets $hub_net
  puts [format "Clock hub buffer %s at %.2f um drives the gates of %s" $hub_name [top_microns $hub_x] [join $names {, }]]
}
set offset [expr {round($::env(TOP_CLOCK_HUB_OFFSET) * $dbu)}]
foreach {hub lower upper side} {west u_tile_0 u_tile_4 1 east u_tile_3 u_tile_7 -1} {
  set pin_x [[[[$block findInst $lower] findITerm clk] getBBox] xMin]
  set hub_x [expr {$pin_x + $side * $offset}]
  set repeater_net [trunk_buffer $trunk_master clock_trunk_$hub [expr {($root_x + $hub_x) / 2}] $spine_y $root_net]
  lappend ::clock_trunk_nets $repeater_net
  hub_branch $hub_master clock_hub_$hub $hub_x $spine_y $repeater_net $gates [list $lower $upper]
}
set centre_net [trunk_buffer $trunk_master clock_trunk_centre $root_x [expr {$spine_y - 2 * $margin}] $root_net]
lappend ::clock_trunk_nets $centre_net
foreach {hub lower upper side} {centre_west u_tile_1 u_tile_5 -1 centre_east u_tile_2 u_tile_6 1} {
  set pin_x [[[[$block findInst $lower] findITerm clk] getBBox] xMin]
  hub_branch $hub_master clock_hub_$hub [expr {$pin_x + $side * $offset}] $spine_y $centre_net $gates [list $lower $upper]
}

# Hold the trunk's nets as built
foreach net [concat $::clock_trunk_nets [list $port_buffer_net $root_net]] {
  $net setDoNotTouch 1
}

# Legalize the trunk and the gates
detailed_placement
