# Landing checks at global placement

set results $::env(TILE_RESULTS)
set ci $::env(TILE_CI)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Load the tile after global placement and scan stitching
foreach vt [expr {[info exists ::env(PQS_TILE_VTS)] ? $::env(PQS_TILE_VTS) : {RVT LVT}}] {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    read_liberty $lib
  }
}
read_db $results/3_3_place_gp.odb
set block [ord::get_db_block]

# Make every query of the constraints stop when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command matching_$command
  proc $command {args} [format {
    set found [matching_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# Read the constraints of one mode and look for ends that nothing times
set mode $::env(TILE_MODE)
if {$mode ne "flow"} {
  set ::SIGNOFF_MODE $mode
}
puts "Constraints in mode $mode"
if {[catch {read_sdc $::env(TILE_SDC)} message]} {
  fail "constraints in mode $mode: $message"
} else {
  utl::redirectStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints]
  set report [utl::redirectStringEnd]
  if {!$clean} {
    fail "unconstrained endpoints in mode $mode:\n$report"
  } else {
    puts "No unconstrained endpoint in mode $mode"
  }
}

# Check that every block is placed inside the die and overlaps no other block
set die [$block getDieArea]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  foreach other $blocks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend blocks $inst
}
puts "Checked [llength $blocks] macros"

# Check that every supply pin of every cell is on a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "supply $net_name has no pin"
  }
}
puts "Checked $supply_pins supply pins"

# Write the netlist that the equivalence check proves and the DEF that the floorplan check reads
if {$mode eq "flow"} {
  write_verilog -remove_cells {TAPCELL*} $ci/pqs_tile_gp.v
  write_def $ci/pqs_tile_gp.def
}

if {$failures} {
  puts "CI checks failed in mode $mode: $failures"
  exit 1
}
puts "CI checks passed in mode $mode"
