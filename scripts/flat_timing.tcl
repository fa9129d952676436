# Flat timing of one mode and corner

set out $::env(FLAT_OUT)
set design $::env(FLAT_DESIGN)
set instances $::env(FLAT_INSTANCES)
set focus $::env(FLAT_FROM)

# Read the level's parasitics and the block's for each copy
proc read_parasitics {instances} {
  read_spef $::env(FLAT_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

# Count the loads on a net
proc load_count {net} {
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

# Read the value that case analysis gives a pin, X where it is free
proc logic_value {object} {
  if {[catch {with_output_to_variable text [list report_constant $object]}] || [llength $text] < 2} {
    return X
  }
  return [lindex $text 1]
}

# Keep the pins under one of the given top-level instances, or with inside 0 those under none
proc inside_pins {pins prefixes {inside 1}} {
  set kept {}
  foreach pin $pins {
    set under [expr {[regexp {^[^/]*/} [get_full_name $pin] head] && $head in $prefixes}]
    if {$under == $inside} {
      lappend kept $pin
    }
  }
  return $kept
}

# Report the paths that the options select, as JSON and with each group's worst slack
# The JSON gives four significant digits, so the slacks are also taken from a plain report. The
# command goes to the capture as one list, because some timers run it outside this procedure.
proc report_set {summary out name delay args} {
  report_checks {*}$args -path_delay $delay -format json > $out/${name}_$delay.json
  with_output_to_variable text [list report_checks {*}$args -path_delay $delay -format slack_only -digits 3]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S.*?\S)\s+(-?[0-9]+\.[0-9]+)(\s+\(\w+\))?\s*$} $line -> group slack]} {
      puts $summary "slack $name $delay $slack $group"
    }
  }
}

if {[catch {

# Read the corner's cells
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the tile netlist
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design

# Read the parasitics
read_parasitics $instances

# Read the mode's constraints behind the built tree
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Take the timer's own settings for this reading, where one is given
if {$::env(FLAT_SETUP) ne ""} {
  source $::env(FLAT_SETUP)
}

# Enable the checks that sign-off times
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The SDC sets port loads after the first reading, and those are timed only once the files
# are read again.
read_parasitics $instances

set summary [open $out/summary.txt w]
puts $summary "design $design"
puts $summary "mode $::env(FLAT_MODE)"
with_output_to_variable units { report_units }
regexp {time\s+(\S+)} $units -> time_unit
puts $summary "time_unit $time_unit"

# List the copies of the block
if {$::env(FLAT_BLOCK) ne ""} {
  set copies [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
  puts $summary "block_copies [llength $copies]"
}
foreach instance $instances {
  puts $summary "instance $instance [get_property [get_cells $instance] ref_name]"
}

# Write the constraints as the timer holds them, reference pins included
write_sdc -no_timestamp -digits 6 $out/constraints.sdc

# Report the worst slack of each side
with_output_to_variable text { report_worst_slack -max -digits 3 }
puts $summary "worst max [lindex $text end]"
with_output_to_variable text { report_worst_slack -min -digits 3 }
puts $summary "worst min [lindex $text end]"
if {$focus eq ""} {
  set from {}
  report_checks -path_delay max -format json > $out/worst_max.json
  report_checks -path_delay min -format json > $out/worst_min.json
} else {
  # Report only the paths from the focus ports
  set from [list -from [get_ports $focus]]
  puts $summary "focus [llength [get_ports $focus]]"
  foreach delay {max min} {
    report_set $summary $out worst $delay {*}$from -group_path_count 5 -endpoint_path_count 1
  }
}

# List the gaps in the constraints, each pin with its kind, loads and logic value
with_output_to_variable text { check_setup -verbose }
set traced 0
set listed 0
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string is space [string index $line 0]]} {
    puts $summary "setup_warning $line"
    set listed [regexp {unconstrained endpoints|unclocked register} $line]
    continue
  }
  set name [string trim $line]
  if {!$listed} {
    puts $summary "setup_text $name"
    continue
  }
  set object [get_ports -quiet $name]
  if {$object ne ""} {
    set kind [get_property $object direction]_port
    set net [get_nets -quiet [get_full_name $object]]
  } else {
    set object [get_pins -quiet $name]
    set kind pin
    set net [get_nets -quiet -of_objects $object]
  }
  set value [logic_value $object]
  puts $summary "setup_item $name $kind [load_count $net] $value"
  # Name the startpoints of the first free pins, so that those fed only by stopped registers are known
  if {$value eq "X" && $object ne "" && $kind ne "input_port" && [incr traced] <= 500} {
    foreach source [get_fanin -to $object -startpoints_only -flat] {
      puts $summary "setup_source [get_full_name $source]"
    }
  }
}

# List the drivers without parasitics, with their loads
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  puts $summary "unannotated $name [load_count [get_nets -quiet -of_objects [get_pins -quiet $name]]]"
}

# Report the worst paths across the block's edge
foreach {direction side} {into input out output} {
  set pins [get_pins -quiet -filter "direction == $side" [lmap instance $instances { string cat $instance /* }]]
  puts $summary "edge_pins $direction [llength $pins]"
  if {![llength $pins] || $focus ne ""} {
    continue
  }
  foreach delay {max min} {
    report_set $summary $out edge_$direction $delay -through $pins -group_path_count 3 -endpoint_path_count 1
  }
}

# Report the focus ports' paths into each copy and to the level's own registers
if {$focus ne ""} {
  foreach instance $instances {
    set pins [get_pins -quiet -filter "direction == input" $instance/*]
    foreach delay {max min} {
      report_set $summary $out copy_$instance $delay {*}$from -through $pins -group_path_count 3 -endpoint_path_count 1
    }
  }
  set prefixes [lmap instance $instances { string cat $instance / }]
  set own_data [inside_pins [all_registers -data_pins] $prefixes 0]
  puts $summary "own_registers [llength $own_data]"
  foreach delay {max min} {
    report_set $summary $out own $delay {*}$from -to $own_data -group_path_count 3 -endpoint_path_count 1
  }
}

# Report the worst paths between registers, and from and to the ports, of a level without copies
if {![llength $instances]} {
  set clock_pins [all_registers -clock_pins]
  set data_pins [all_registers -data_pins]
  puts $summary "registers [llength $clock_pins] [llength $data_pins]"
  foreach delay {max min} {
    report_set $summary $out registers $delay -from $clock_pins -to $data_pins
    report_set $summary $out inputs $delay -from [all_inputs -no_clocks]
    report_set $summary $out outputs $delay -to [all_outputs]
  }
}

# Report the worst paths between registers inside the copies
if {[llength $instances] && $focus eq ""} {
  set prefixes [lmap instance $instances { string cat $instance / }]
  set inside_clocks [inside_pins [all_registers -clock_pins] $prefixes]
  set inside_data [inside_pins [all_registers -data_pins] $prefixes]
  puts $summary "inside_registers [llength $inside_clocks] [llength $inside_data]"
  foreach delay {max min} {
    report_set $summary $out inside $delay -from $inside_clocks -to $inside_data -group_path_count 3 \
      -endpoint_path_count 1
  }
}

# Write the paths in full for the reader
report_checks {*}$from -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 2 > $out/paths.rpt

puts $summary "end"
close $summary

} message]} {
  puts "Error: $message"
  exit 1
}
puts "Flat timing of $design in $::env(FLAT_MODE) written to $out"
