# Cones of the changed endpoints in the patched synthesis

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ECO_TILE_LEF)
read_verilog $::env(ECO_NETLIST)
link_design pqs_top
set block [ord::get_db_block]

proc repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc inverting {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

# Describe the signal on a net as its source and sense, looking back through buffers and inverters
# A source is a port, a register or block output, or a logic gate of the cone, which is then
# described in turn.
proc trace_source {net} {
  global gates order
  set sense 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $sense]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 980 "Net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $sense]
    }
    if {![repeater $master]} {
      break
    }
    set sense [expr {$sense ^ [inverting $master]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }

  # Describe a logic gate once, its inputs first
  set name [$inst getName]
  if {![dict exists $gates $name]} {
    dict set gates $name {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] [trace_source [$iterm getNet]]
      }
    }
    dict set gates $name [list [$master getName] [[$driver getMTerm] getName] $inputs]
    lappend order $name
  }
  return [list gate $name $sense]
}

# Write each endpoint's source and the gates of its cone
set gates [dict create]
set order {}
set endpoints {}
foreach pattern $::env(ECO_ENDPOINTS) {
  lassign [split $pattern /] inst_pattern pin
  set found 0
  foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match $inst_pattern $inst]} {
      continue
    }
    set iterm [[$block findInst $inst] findITerm $pin]
    lappend endpoints [list $inst $pin [trace_source [$iterm getNet]]]
    incr found
  }
  if {!$found} {
    utl::error FLW 981 "No endpoint matches $pattern"
  }
}
set channel [open $::env(ECO_CONES) w]
puts $channel "# Cones of [llength $endpoints] endpoints in $::env(ECO_NETLIST), written by flow/pqs_top_eco/cones.tcl"
foreach name $order {
  lassign [dict get $gates $name] master output inputs
  puts $channel [list gate $name $master $output $inputs]
}
foreach endpoint $endpoints {
  puts $channel [list endpoint {*}$endpoint]
}
close $channel
puts "Cones: [llength $endpoints] endpoints, [llength $order] gates"
foreach name $order {
  puts "  $name [dict get $gates $name]"
}
