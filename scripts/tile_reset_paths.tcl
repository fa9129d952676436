# Paths into the tiles' reset pins

set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
set reset_pin $::env(RESET_PIN)
set source_pattern $::env(RESET_SOURCE)

proc read_parasitics {instances} {
  read_spef $::env(FLAT_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

# Read the value that case analysis gives a pin, X where it is free
# The timer may print a warning of its own into the capture first, so only a line of a pin and
# its value is read.
proc logic_value {object} {
  if {[catch {with_output_to_variable text [list report_constant $object]}]} {
    return unread
  }
  foreach line [split $text "\n"] {
    if {[llength $line] == 2 && [lindex $line 1] in {0 1 X}} {
      return [lindex $line 1]
    }
  }
  return unread
}

if {[catch {

# Link the top over the tile netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

# Read the mode's constraints behind the built tree
# The parasitics are read again after the constraints, which set the port loads.
read_parasitics $instances
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
read_parasitics $instances

set summary [open $out/summary.txt w]
puts $summary "design $::env(FLAT_DESIGN)"
puts $summary "mode $::env(FLAT_MODE)"

foreach instance $instances {
  set pin [get_pins -quiet $instance/$reset_pin]
  if {$pin eq ""} {
    puts $summary "pin $instance missing"
    continue
  }
  puts $summary "pin $instance [logic_value $pin]"

  # Find the registers behind the pin whose names match the source
  set sources {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[regexp -- $source_pattern $name]} {
      puts $summary "source $instance $name"
      lappend sources $start
    }
  }

  # Report the worst path from those registers, and the worst from any start
  foreach delay {max min} {
    if {[llength $sources]} {
      report_checks -from $sources -through $pin -path_delay $delay -format json > $out/${instance}_source_$delay.json
    }
    report_checks -through $pin -path_delay $delay -format json > $out/${instance}_any_$delay.json
  }
}

# Write the paths in full for the reader
report_checks -through [get_pins [lmap instance $instances { string cat $instance / $reset_pin }]] \
  -path_delay min_max -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $out/paths.rpt

puts $summary "end"
close $summary

} message]} {
  puts "Error: $message"
  exit 1
}
puts "Tile reset paths of $::env(FLAT_DESIGN) in $::env(FLAT_MODE) written to $out"
