# Timing repair on the routed top

source $::env(TOP_FLOW_DIR)/libraries.tcl
set reports $::env(TOP_REPORTS)

# Load the routed top at both corners, with the flow's constraints and scan left free
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach lib [top_kit_libraries $kit] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TOP_TILE_VIEWS)/pqs_tile_$kit.lib
}
read_db $::env(TOP_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
source $::env(TOP_FLOW_DIR)/placers.tcl

# Time the routed wires
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
# Extraction drops the router's patches from the database it runs on, so the wires of the routed
# database are read from the extraction of a session of their own.
read_spef $::env(TOP_ECO_SPEF)

# Read the constraints again on the extracted wires, where the level asks for it
# The port budgets count from the register nearest the mean clock arrival. Chosen before the wires
# are read, that register arrived 4.7 ps later at FF than the one sign-off chooses, and the grade's
# port hold read +8.5 ps in the final report against +0.9 ps at sign-off.
if {[info exists ::env(TOP_SDC_ON_WIRES)] && $::env(TOP_SDC_ON_WIRES)} {
  read_sdc $::env(TOP_SDC)
}
report_slack "Routed"
report_checks -path_delay min -sort_by_slack -group_path_count 50 -slack_max 0 -format end -digits 1 \
  > $reports/eco_hold_before.rpt

# Count the pins over their slew limit
proc slew_misses {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all {VIOLATED} $text]
}

# Split a net's loads into groups by place, each behind a buffer of its own
proc split_net {net size buffer_cell} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [$box xMin] [$box yMin]]
    }
  }
  set columns [expr {max(1, int(ceil(sqrt(double([llength $loads]) / $size))))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set sorted [lsort -integer -index 1 $loads]
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $strip]} {incr first $size} {
      set pins [lmap entry [lrange $strip $first [expr {$first + $size - 1}]] {
        set iterm [lindex $entry 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name split -net_name split
    }
  }
}

# Find the inputs that meet logic with no buffer, delay cell or inverter between, a tile's pin aside
# Repair on global route wires can take out a port's buffer where it pads hold at the port.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]] && [$master getType] ne "BLOCK"} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Repair only where the extracted wires miss, or leave hold under the margin
set block [ord::get_db_block]
set missed [expr {[slew_misses] > 0 || [llength [unbuffered_inputs]] > 0}]
puts "Pins over their slew limit: [slew_misses]"
puts "Inputs with no buffer: [lmap net [unbuffered_inputs] {$net getName}]"
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $::env(TOP_ECO_HOLD_MARGIN)} {
    set missed 1
  }
}
if {$missed} {
  # Note where every cell stands, so that the nets of new and moved cells can be routed again
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  # Take out the fillers, repair, and legalize the new cells
  remove_fillers
  global_route -start_incremental

  # Give each unbuffered input a buffer of its own, which takes all its loads
  foreach net [unbuffered_inputs] {
    insert_buffer -buffer_cell $::env(TOP_ECO_PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer
    puts "Buffered input [$net getName]"
  }

  # Repair slew with a margin, since the sign-off extraction reads long wires slower
  # A 139 um wire along the spine behind an inverter met its 320 ps here and read 322 ps at sign-off.
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)

  # Split the nets that repair leaves near the slew limit behind many loads
  # Repair left one scan enable net of 384 loads at 700 ps of slew, which it would neither buffer
  # nor split. The sign-off extraction reads such nets slower than this session does: a scan
  # enable net of 431 loads met the 320 ps limit here and read 369 ps at sign-off, so a net counts
  # once a load passes the target.
  set over_pins [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $::env(TOP_ECO_SLEW_TARGET)} {
      dict set over_pins [get_full_name $pin] 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::env(TOP_ECO_SPLIT_FANOUT)} {
      continue
    }
    set over 0
    set block_driver 0
    foreach iterm [$net getITerms] {
      if {[dict exists $over_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        set over 1
      }
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set block_driver 1
      }
    }
    if {$over && !$block_driver} {
      puts "Splitting [$net getName] of [llength [$net getITerms]] pins"
      split_net $net $::env(TOP_ECO_SPLIT_GROUP) $::env(TOP_ECO_SPLIT_BUFFER)
    }
  }
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
  puts "Pins over their slew limit after repair: [slew_misses]"
  repair_timing -setup -setup_margin 0 -verbose

  # Pad hold with delay cells, which the other repairs may not use
  unset_dont_use $::env(TOP_HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose

  # Pad the hold endpoints that repair leaves under the margin, one buffer at a time
  # Repair can give up on an endpoint (RSZ-0064) whose setup slack is ample, such as a skid
  # register behind an input port and a full adder.
  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 \
      -slack_max $::env(TOP_ECO_HOLD_MARGIN)] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
    if {![llength $pins]} {
      break
    }
    foreach pin [lsort -unique $pins] {
      puts "Hold pad $round before $pin"
      insert_buffer -buffer_cell $::env(TOP_ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
        -buffer_name hold_pad -net_name hold_pad
    }
  }
  set_dont_use $::env(TOP_HOLD_CELLS)
  report_slack "Padded"
  if {[llength [unbuffered_inputs]]} {
    utl::error FLW 996 "Inputs with no buffer after repair: [lmap net [unbuffered_inputs] {$net getName}]"
  }
  detailed_placement

  # Route again every net that a new or moved cell touches
  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Routing again [dict size $nets] nets of $changed new or moved cells"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

  # Fill the rows again and join every new cell to its supplies
  filler_placement $::env(TOP_FILL_CELLS)
  global_connect
  check_placement
} else {
  puts "No miss on the extracted wires, so nothing is changed"
}
write_db $::env(TOP_ECO_OUT)
