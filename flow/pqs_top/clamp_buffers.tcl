# Clamp enable and output buffers

set block [ord::get_db_block]
set tiles [top_tiles]

# Give each clamp bank its enable from a buffer of its own
# iso_n comes from one register in the centre hub to 936 clamps in eight notches. Left to repair,
# that net grows into chains, so each bank's inputs hang on one buffer among its clamps, and repair
# builds the tree to eight loads. Placement and synthesis split iso_n over nets of true polarity,
# and any of them can feed a bank's buffer. The buffers come after global placement, since the flow
# takes out every buffer before it.
set enable_master [[ord::get_db] findMaster $::env(TOP_ENABLE_BUFFER)]
set old_nets {}
foreach inst $tiles {
  regexp {([0-9]+)$} [$inst getName] -> index
  set enables {}
  foreach cell [$block getInsts] {
    if {[string match "u_clamp_$index/*" [$cell getName]]} {
      lappend enables [$cell findITerm B]
    }
  }
  set source_net [[lindex $enables 0] getNet]
  set buffer [odb::dbInst_create $block $enable_master clamp_enable_buffer_$index]
  set bank_net [odb::dbNet_create $block clamp_enable_$index]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $bank_net
  set x 0
  set y 0
  foreach iterm $enables {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$x / [llength $enables]}] [expr {$y / [llength $enables]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $enables {
    if {[[$iterm getNet] getName] ni $old_nets} {
      lappend old_nets [[$iterm getNet] getName]
    }
    set clamp [$iterm getInst]
    $clamp setDoNotTouch 0
    $iterm disconnect
    $iterm connect $bank_net
    $clamp setDoNotTouch 1
  }
  puts "Clamp enable of [$inst getName] through [$buffer getName] to [llength $enables] clamps"
}

# Remove the inverters of the old enable nets that now drive nothing
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL" && [$input getName] ni $old_nets} {
    lappend old_nets [$input getName]
  }
  incr removed
}
puts "Removed $removed enable inverters that drove nothing"

# Buffer the outputs that a clamp drives
# The clamps are kept as they are, and neither the flow's port buffering nor insert_buffer puts a
# buffer behind such a driver, which would leave each AND gate driving its pin's wire alone. Each
# buffer starts beside its clamp, and repair sizes it and buffers the wire on to the pin.
set buffer_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set clamped 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {u_clamp_*} [[$iterm getInst] getName]]} {
      set clamped 1
    }
  }
  if {!$clamped} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clamped_output_$buffered]
  set port_net [odb::dbNet_create $block clamped_output_net_$buffered]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  incr buffered
}
puts "Buffered $buffered clamped outputs"
