# Clamp enable and output buffers

set block [ord::get_db_block]
set tiles [top_tiles]

# Give each clamp bank its enable from a buffer of its own
# Each notch registers iso_n and drives its own bank's 117 enables from one gate. Left to repair,
# that net grows into a chain along the bank's L, so the bank's inputs hang on one buffer among
# its clamps. The buffers come after global placement, since the flow takes out every buffer
# before it.
set enable_master [[ord::get_db] findMaster $::env(TOP_ENABLE_BUFFER)]
foreach inst $tiles {
  regexp {([0-9]+)$} [$inst getName] -> index
  set enables {}
  foreach cell [$block getInsts] {
    if {[string match "u_clamp_$index/*" [$cell getName]] && [string match {AND2*} [[$cell getMaster] getName]]} {
      lappend enables [$cell findITerm B]
    }
  }
  set source_net [[lindex $enables 0] getNet]
  foreach iterm $enables {
    if {[$iterm getNet] ne $source_net} {
      utl::error FLW 948 "Clamp enables of [$inst getName] are on [$source_net getName] and [[$iterm getNet] getName]"
    }
  }
  set driver ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![string match "u_notch_$index\[./\]*" $driver]} {
    utl::error FLW 949 "Clamp enable of [$inst getName] is driven by '$driver', not by u_notch_$index"
  }

  # Place the buffer at the centre of the bank's clamps
  $source_net setDoNotTouch 0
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

  # Move the clamps' enables onto the buffer and keep it
  # Left free, repair on global route wires took one bank's buffer out again and split the bank
  # over repeaters.
  foreach iterm $enables {
    set clamp [$iterm getInst]
    $clamp setDoNotTouch 0
    $iterm disconnect
    $iterm connect $bank_net
    $clamp setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
  puts "Clamp enable of [$inst getName] from $driver through [$buffer getName] to [llength $enables] clamps"
}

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
  # Move the clamp onto a net of its own, so that the port's net keeps the port's name
  # A port name left on the inner net makes the written netlist join clamp and buffer.
  set buffer [odb::dbInst_create $block $buffer_master clamped_output_$buffered]
  set clamp_net [odb::dbNet_create $block clamped_output_net_$buffered]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clamp [$iterm getInst]
      $clamp setDoNotTouch 0
      $iterm disconnect
      $iterm connect $clamp_net
      $clamp setDoNotTouch 1
      $buffer setLocation {*}[$clamp getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  [$buffer findITerm A] connect $clamp_net
  [$buffer findITerm Y] connect $net
  incr buffered
}
puts "Buffered $buffered clamped outputs"
