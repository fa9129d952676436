# Clock arrival at every register

set netlist $::env(CLOCK_NETLIST)
set design $::env(CLOCK_DESIGN)
set report_file $::env(CLOCK_REPORT)

# Load the slow corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# Read the constraints of the functional mode, with the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set out [open $report_file w]
puts $out "design $design"
puts $out "netlist $netlist"
puts $out "spef $::env(CLOCK_SPEF)"
sta::redirect_string_begin
report_units
regexp {time (\S+)} [sta::redirect_string_end] -> time_unit
puts $out "time_unit $time_unit"

# List drivers left without parasitics, with their load count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $out "unannotated $name $loads"
}

# Mark the registers on paths from and to the ports
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
puts "Port paths reach [dict size $port_cells] cells"

# Write the arrival of each rising clock edge, early and late
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set reference [get_property $cell ref_name]
  set port [dict exists $port_cells $name]
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set found 0
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text] {
    puts $out "register [get_full_name $pin] $reference $clock $early $late $port"
    set found 1
  }
  # Name the tie cell of a clock pin that one holds, as on a spare flop
  if {!$found} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "" : [get_property [get_cells -of_objects $driver] ref_name]}]
    if {[string match TIE* $driver_cell]} {
      puts $out "held [get_full_name $pin] $reference $driver_cell"
    } else {
      puts $out "unclocked [get_full_name $pin] $reference $port"
    }
  }
  incr count
}
puts "Wrote the arrival at $count register clock pins"
puts $out "end $count"
close $out
