# Global route report

source $::env(TOP_FLOW_DIR)/outline.tcl
set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the routed top at the slow corner in functional mode, behind its clock tree
foreach vt [expr {[info exists ::env(PQS_TOP_VTS)] ? $::env(PQS_TOP_VTS) : {RVT LVT}}] {
  foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*] {
    read_liberty $lib
  }
}
read_liberty $::env(TOP_TILE_SLOW_LIB)
read_db $results/5_1_grt.odb
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/pqs_top.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Route again with the flow's layers, adjustments and rounds, and keep the overflow of each layer
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
set congestion_file $reports/groute_congestion.rpt
file delete -force $congestion_file
with_output_to_variable routing {global_route -verbose -allow_congestion -congestion_iterations $::env(TOP_ROUTE_ITERATIONS) \
  -congestion_report_file $congestion_file}
set table {}
set keep 0
foreach line [split $routing \n] {
  if {[string match {*Final congestion report*} $line]} {
    set keep 1
  }
  if {$keep} {
    lappend table $line
  }
  if {$keep && [string match {Total*} $line]} {
    break
  }
}
if {![llength $table]} {
  utl::error FLW 980 "No congestion table in the global route's report"
}

# Write an empty marker file where the router found no congestion to report
# The router writes the file only when it has markers, so a missing file must go with an
# overflow of 0 in the table.
if {![file exists $congestion_file]} {
  if {![regexp {^Total\s.*\s0$} [string trim [lindex $table end]]]} {
    utl::error FLW 981 "No congestion markers, but the table ends with: [lindex $table end]"
  }
  close [open $congestion_file w]
}

# Sum the overflow of the congested cells by the part of the die they lie in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hubs [top_hubs]
set spine_y1 [top_microns [[[lindex [top_tiles] 0] getBBox] yMax]]
set spine_y2 [top_microns [[[lindex [top_tiles] 4] getBBox] yMin]]
set parts [dict create]
dict for {hub box} $hubs {
  dict set parts "$hub hub" [lmap value $box {top_microns $value}]
}
dict set parts "spine, west to centre" [list [top_microns [lindex [dict get $hubs west] 2]] $spine_y1 \
  [top_microns [lindex [dict get $hubs centre] 0]] $spine_y2]
dict set parts "spine, centre to east" [list [top_microns [lindex [dict get $hubs centre] 2]] $spine_y1 \
  [top_microns [lindex [dict get $hubs east] 0]] $spine_y2]
set overflow [dict create]
set cells [dict create]
set channel [open $congestion_file]
set text [read $channel]
close $channel
set pattern {congestion:([0-9]+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
foreach {match amount x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set where elsewhere
  dict for {part box} $parts {
    lassign $box px1 py1 px2 py2
    if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
      set where $part
    }
  }
  dict incr overflow $where $amount
  dict incr cells $where
}

# Time the routed top on global route wires
estimate_parasitics -global_routing

# Write the summary
set summary [open $reports/groute_summary.txt w]
puts $summary [join $table \n]
puts $summary ""
puts $summary [format "%-26s %8s %8s" part gcells overflow]
foreach part [concat [dict keys $parts] elsewhere] {
  puts $summary [format "%-26s %8d %8d" $part [expr {[dict exists $cells $part] ? [dict get $cells $part] : 0}] \
    [expr {[dict exists $overflow $part] ? [dict get $overflow $part] : 0}]]
}
puts $summary ""
puts $summary [format "worst setup slack %.1f ps" [worst_slack -max]]
puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps" [worst_slack -min]]
close $summary
puts [read [open $reports/groute_summary.txt]]
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/groute_setup_paths.rpt

# Hand over the outlines and the routed DEF for the congestion map
set outline [open $reports/groute_outline.txt w]
set die [$block getDieArea]
puts $outline "die [top_box_microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach tile [top_tiles] {
  foreach box [top_tile_outline $tile] {
    puts $outline "tile [top_box_microns $box]"
  }
}
dict for {part box} $parts {
  puts $outline "part [join $box]"
}
close $outline
write_def $reports/pqs_top_groute.def
