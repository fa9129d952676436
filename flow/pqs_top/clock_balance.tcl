# Tile registers against the top's

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set buffer_cell $::env(TOP_CLOCK_BUFFER)

# Read the tile's insertion delay at SS from the tile flow's report
set insertion ""
set channel [open $::env(TOP_RUN_INSERTION)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "SS"} {
    set insertion [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $insertion]} {
  utl::error FLW 932 "No SS insertion delay in $::env(TOP_RUN_INSERTION)"
}

# Measure how far the tiles' registers see the clock after the top's at the slow corner
proc tile_offset {insertion} {
  estimate_parasitics -placement
  set found [dict get [::clock_arrival::sinks clk] slow]
  set top_mean [expr {[tcl::mathop::+ {*}[dict values $found]] / [dict size $found]}]
  set sum 0.0
  set tiles 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins [$inst getName]/clk]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 933 "No rising clk arrival at [$inst getName]/clk"
    }
    set sum [expr {$sum + ($early + $late) / 2 + $insertion}]
    incr tiles
  }
  return [list [expr {$sum / $tiles - $top_mean}] $top_mean]
}

# Take a balance buffer out again and give its loads back to its input
proc remove_balance_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $inst setDoNotTouch $touch
    }
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
}

# Put a balance buffer beside the driver of a held net, ahead of some of its loads
proc add_balance_buffer {net loads buffer_cell} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set held [list $net $driver]
  foreach iterm $loads {
    lappend held [$iterm getInst]
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  set origin [$driver getLocation]
  set buffer [insert_buffer -buffer_cell $buffer_cell -buffer_name clock_balance -net_name clock_balance \
    -location [list [top_microns [lindex $origin 0]] [top_microns [lindex $origin 1]]] \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  foreach object $held {
    $object setDoNotTouch 1
  }
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  return $buffer
}

# Delay whichever side sees the clock first, a buffer at a time, while a buffer brings them closer
# The top's side takes one buffer ahead of its tree. The tiles' side takes one ahead of each trunk
# at the root, since one buffer for all three trunks would drive their wires together and add
# twice as much.
set root_net [$block findNet clock_root_net]
set added 0
lassign [tile_offset $insertion] offset top_mean
puts [format "Tile registers %+.1f ps from the top's mean of %.1f ps at SS" $offset $top_mean]
proc add_balance_step {offset cell {trunks all}} {
  set block [ord::get_db_block]
  set buffers {}
  if {$offset > 0} {
    set net [$block findNet clock_top_net]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
    lappend buffers [add_balance_buffer $net $loads $cell]
  } else {
    set root_net [$block findNet clock_root_net]
    foreach iterm [$root_net getITerms] {
      set name [[$iterm getInst] getName]
      if {![$iterm isOutputSignal] && $name ne "clock_top" && ($trunks eq "all" || $name in $trunks)} {
        lappend buffers [add_balance_buffer $root_net [list $iterm] $cell]
      }
    }
  }
  return $buffers
}

# Where TOP_CLOCK_BALANCE_CELLS names several cells, each step takes the cell, and on the tiles' side
# the trunks, that bring the two sides closest, since one buffer on every trunk moves them in
# steps of some 30 ps.
set step_cells [expr {[info exists ::env(TOP_CLOCK_BALANCE_CELLS)] ? $::env(TOP_CLOCK_BALANCE_CELLS) : [list $buffer_cell]}]
set trunk_names [lsort [lmap iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_top"} continue
  [$iterm getInst] getName
}]]
set trunk_sets [list all]
if {[llength $step_cells] > 1} {
  foreach first $trunk_names {
    lappend trunk_sets [list $first]
    foreach second $trunk_names {
      if {$second > $first} {
        lappend trunk_sets [list $first $second]
      }
    }
  }
}
while {abs($offset) > $::env(TOP_CLOCK_BALANCE) && $added < 6} {
  set cell [lindex $step_cells 0]
  set trunks all
  if {[llength $step_cells] > 1} {
    set best ""
    foreach candidate $step_cells {
      foreach subset [expr {$offset > 0 ? [list all] : $trunk_sets}] {
        set trial [add_balance_step $offset $candidate $subset]
        set reached [lindex [tile_offset $insertion] 0]
        foreach buffer $trial {
          remove_balance_buffer $buffer
        }
        puts [format "  with %s on %s: tile registers %+.1f ps from the top's mean" $candidate $subset $reached]
        if {$best eq "" || abs($reached) < $best} {
          set best [expr {abs($reached)}]
          set cell $candidate
          set trunks $subset
        }
      }
    }
  }
  set buffers [add_balance_step $offset $cell $trunks]
  set previous $offset
  lassign [tile_offset $insertion] offset top_mean
  if {abs($offset) >= abs($previous)} {
    foreach buffer $buffers {
      remove_balance_buffer $buffer
    }
    lassign [tile_offset $insertion] offset top_mean
    puts [format "Took the last balance buffers out again: tile registers %+.1f ps from the top's mean" $offset]
    break
  }
  incr added [llength $buffers]
  puts [format "Tile registers %+.1f ps from the top's mean of %.1f ps at SS after %s" $offset $top_mean \
    [join [lmap buffer $buffers {$buffer getName}] {, }]]
}
puts "Added $added balance buffers"
detailed_placement
