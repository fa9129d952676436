# Scan chain order by clock leaf

# The chains are stitched by place before the tree exists, so shift neighbours often hang on
# different leaves, whose arrivals differ by up to 40 ps at SS. Each chain keeps its flops and is
# reordered here so that it visits each leaf net once, with the leaves in the order in which the
# chain first reached them.
set block [ord::get_db_block]

proc scan_flop {inst} {
  return [string match {SDFH*} [[$inst getMaster] getName]]
}

# Name the flop or scan input port that feeds a net, through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in\[*} [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[scan_flop $driver]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Walk each chain from its scan input by the flop that each scan input follows
set next [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 975 "No flop or scan input feeds [$inst getName]/SI"
  }
  dict set next $source $inst
}

# Find the net that a chain's scan input drives, behind its buffer if repair left one
proc chain_start {port} {
  set buffer [[ord::get_db_block] findInst scan_in_buffer_$port]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  return [[[ord::get_db_block] findBTerm "scan_in\[$port\]"] getNet]
}

# Find the pin that the last flop of a chain drives towards scan_out
proc chain_end {port} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
  set buffer [[ord::get_db_block] findInst scan_out_buffer_$port]
  if {$buffer ne "NULL"} {
    return [$buffer findITerm A]
  }
  return $bterm
}

# Order one chain's flops leaf by leaf
# From the chain's first flop on, each leaf's flops are taken nearest first, and the next leaf is
# the one with the flop nearest to the last. A synchronizer's second stage stays right behind its
# first, since the first may feed nothing else, and the last flop, which was stitched beside its
# scan output, stays last.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_order {flops} {
  set seconds [dict create]
  foreach inst $flops {
    if {[string match {*sync_stage2*} [$inst getName]]} {
      dict set seconds [string map {sync_stage2 sync_stage1} [$inst getName]] $inst
    }
  }
  set tail [list [lindex $flops end]]
  if {[string match {*sync_stage2*} [[lindex $flops end] getName]]} {
    set tail [list [lindex $flops end-1] [lindex $flops end]]
  }
  set leaves [dict create]
  foreach inst $flops {
    if {[string match {*sync_stage2*} [$inst getName]] || $inst in $tail} {
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[$inst getLocation]]
  }

  set order {}
  set position [[lindex $flops 0] getLocation]
  set leaf [[[[lindex $flops 0] findITerm CLK] getNet] getName]
  while {[dict size $leaves]} {
    if {![dict exists $leaves $leaf]} {
      set nearest ""
      dict for {name members} $leaves {
        foreach member $members {
          set gap [distance $position [lrange $member 1 2]]
          if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            set leaf $name
          }
        }
      }
    }
    set members [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $members]} {
      set best 0
      for {set index 1} {$index < [llength $members]} {incr index} {
        if {[distance $position [lrange [lindex $members $index] 1 2]] < [distance $position [lrange [lindex $members $best] 1 2]]} {
          set best $index
        }
      }
      set inst [lindex $members $best 0]
      set position [lrange [lindex $members $best] 1 2]
      set members [lreplace $members $best $best]
      lappend order $inst
      if {[dict exists $seconds [$inst getName]]} {
        lappend order [dict get $seconds [$inst getName]]
        dict unset seconds [$inst getName]
      }
    }
  }
  foreach inst $tail {
    if {[dict exists $seconds [$inst getName]]} {
      dict unset seconds [$inst getName]
    }
  }
  if {[dict size $seconds]} {
    utl::error FLW 976 "Synchronizer second stages without their first in the chain: [dict keys $seconds]"
  }
  return [concat $order $tail]
}

# Move a pin to another net, whatever the hold on its cell and nets
proc reconnect {pin net} {
  set held {}
  if {[$pin getTypeName] eq "dbITerm"} {
    lappend held [$pin getInst]
  }
  set old [$pin getNet]
  foreach object [list $old $net] {
    if {$object ne "NULL"} {
      lappend held $object
    }
  }
  set touched [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $net
  foreach object $held touch $touched {
    $object setDoNotTouch $touch
  }
  if {$old ne "NULL"} {
    dict set ::scan_left [$old getName] $old
  }
}

# Return a flop's QN net, made if the flop drives nothing
proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

set ::scan_left [dict create]
set port $::env(SCAN_FIRST_PORT)
set hops_before 0
set hops_after 0
while {[dict exists $next "scan_in\[$port\]"]} {
  set flops {}
  set current "scan_in\[$port\]"
  while {[dict exists $next $current]} {
    set inst [dict get $next $current]
    lappend flops $inst
    set current [$inst getName]
  }
  set order [leaf_order $flops]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 977 "Chain $port changed length from [llength $flops] to [llength $order]"
  }

  # Count the leaf changes along the chain before and after
  foreach {list counter} [list $flops hops_before $order hops_after] {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Link each scan input to the output of the flop before it, and the last flop to scan_out
  set link [chain_start $port]
  foreach inst $order {
    reconnect [$inst findITerm SI] $link
    set link [output_net $inst]
  }
  reconnect [chain_end $port] $link
  puts "Chain $port: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr port
}
puts "Scan chains cross clock leaves $hops_after times, $hops_before before reordering"

# Remove the buffers and inverters that fed only scan inputs, and links that feed nothing
set removed 0
while {[dict size $::scan_left]} {
  set nets [dict values $::scan_left]
  set ::scan_left [dict create]
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict set ::scan_left [$input getName] $input
      incr removed
    } elseif {$driver ne "" && [string match *_scan_link [$net getName]]} {
      [$driver findITerm QN] disconnect
      odb::dbNet_destroy $net
    }
  }
}
puts "Removed $removed buffers and inverters that fed only scan inputs"
