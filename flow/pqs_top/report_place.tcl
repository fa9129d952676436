# Placed timing and placement report

source $::env(TOP_FLOW_DIR)/outline.tcl
set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the placed top at the slow corner in functional mode, the tiles by their slow view
foreach vt [expr {[info exists ::env(PQS_TOP_VTS)] ? $::env(PQS_TOP_VTS) : {RVT LVT}}] {
  foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_TILE_SLOW_LIB)
read_db $results/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/pqs_top.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report setup and hold on estimated wires with ideal clocks
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose -unconstrained_endpoints > $reports/place_unconstrained.rpt

# Sum cells by threshold, and by the unit at the head of their name and the hub they stand in
set block [ord::get_db_block]
set hubs [top_hubs]
set threshold_count [dict create R 0 L 0 SL 0]
set unit_count [dict create]
set cell_count 0
set cell_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    if {[string match {TAPCELL*} [$master getName]]} {
      incr tap_count
    }
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold]} {
    dict incr threshold_count $threshold
  }
  set unit other
  regexp {^\\?(u_[a-z_]+[0-9]*|g_[a-z]+)} [$inst getName] -> unit
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where elsewhere
  dict for {hub hub_box} $hubs {
    lassign $hub_box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set where $hub
    }
  }
  dict update unit_count $unit counts {
    dict incr counts $where
  }
}

# Measure the top's rows and their use
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / 1e6}]
}

# Count the cells of each notch unit that stand in their own tile's notch
set dbu [$block getDbUnitsPerMicron]
set notch_lines {}
foreach tile [top_tiles] {
  regexp {([0-9]+)$} [$tile getName] -> index
  lassign [top_tile_notch $tile] x1 y1 x2 y2
  foreach unit [list u_clamp_$index u_notch_$index] {
    set inside 0
    set total 0
    foreach inst [$block getInsts] {
      if {![string match "${unit}\[./\]*" [$inst getName]]} {
        continue
      }
      incr total
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
      }
    }
    lappend notch_lines [format "%-12s %5d of %5d cells in the notch of %s" $unit $inside $total [$tile getName]]
  }
}

# Write the summary
set die [$block getDieArea]
set summary [open $reports/place_summary.txt w]
puts $summary [format "die %.3f x %.3f um" [top_microns [$die dx]] [top_microns [$die dy]]]
puts $summary [format "worst setup slack %.1f ps" [worst_slack -max]]
puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps" [worst_slack -min]]
puts $summary [format "cells %d, area %.1f um2, taps %d" $cell_count $cell_area $tap_count]
puts $summary [format "rows %.1f um2, utilization of the top's rows %.1f%%" $row_area [expr {100.0 * $cell_area / $row_area}]]
dict for {threshold count} $threshold_count {
  puts $summary [format "threshold %s: %d cells, %.1f%%" $threshold $count [expr {100.0 * $count / $cell_count}]]
}
puts $summary [format "%-24s %7s %7s %7s %9s" unit west centre east elsewhere]
foreach unit [lsort -dictionary [dict keys $unit_count]] {
  set counts [dict get $unit_count $unit]
  puts $summary [format "%-24s %7d %7d %7d %9d" $unit {*}[lmap hub {west centre east elsewhere} {
    expr {[dict exists $counts $hub] ? [dict get $counts $hub] : 0}}]]
}
foreach line $notch_lines {
  puts $summary $line
}
close $summary
puts [read [open $reports/place_summary.txt]]

# Hand over the placed DEF and netlist
write_def $::env(TOP_DEF)
write_verilog -remove_cells {TAPCELL*} $reports/pqs_top_placed.v
