# Placed timing report

set results $::env(TILE_RESULTS)
set reports $::env(TILE_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the placed tile at the slow corner in functional mode
foreach vt [expr {[info exists ::env(PQS_TILE_VTS)] ? $::env(PQS_TILE_VTS) : {RVT LVT}}] {
  foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    read_liberty $lib
  }
}
read_db $results/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/pqs_tile.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report setup and hold on estimated wires with ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_wns -digits 1 >> $reports/place_tns.rpt
report_worst_slack -max -digits 1 >> $reports/place_tns.rpt
report_worst_slack -min -digits 1 >> $reports/place_tns.rpt

# Count ends that no constraint times
check_setup -verbose -unconstrained_endpoints > $reports/place_unconstrained.rpt

# Sum cells by threshold and module
set block [ord::get_db_block]
set threshold_count [dict create R 0 L 0 SL 0]
set module_area [dict create]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold]} {
    dict incr threshold_count $threshold
  }
  set module [lindex [split [$inst getName] /] 0]
  if {![string match {*u_*} $module] || [string first / [$inst getName]] < 0} {
    set module top
  }
  if {![dict exists $module_area $module]} {
    dict set module_area $module 0.0
  }
  dict set module_area $module [expr {[dict get $module_area $module] + $area}]
}

# Write the summary
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst setup slack %.1f ps" [worst_slack -max]]
puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps" [worst_slack -min]]
puts $summary "cells $cell_count, area [format %.1f $cell_area] um2"
dict for {threshold count} $threshold_count {
  puts $summary [format "threshold %s: %d cells, %.1f%%" $threshold $count [expr {100.0 * $count / $cell_count}]]
}
dict for {module area} $module_area {
  puts $summary [format "module %s: %.1f um2" $module $area]
}
close $summary
puts [read [open $reports/place_summary.txt]]

# Hand over the placed DEF and netlist
write_def $::env(TILE_DEF)
write_verilog -remove_cells {TAPCELL*} $reports/pqs_tile_placed.v
