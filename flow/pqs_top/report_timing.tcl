# Stage timing at both corners

set stage $::env(TOP_STAGE)
set reports $::env(TOP_REPORTS)
source $::env(TOP_FLOW_DIR)/libraries.tcl

# Load the top in functional mode, the tiles by their slow and fast views
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach lib [top_kit_libraries $kit] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TOP_TILE_VIEWS)/pqs_tile_$kit.lib
}
read_db $::env(TOP_STAGE_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/pqs_top.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $::env(TOP_STAGE_WIRES) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default { read_spef $::env(TOP_STAGE_WIRES) }
}

# Read the constraints again on these wires, where the level asks for it, as the routed repair does
if {[info exists ::env(TOP_SDC_ON_WIRES)] && $::env(TOP_SDC_ON_WIRES)} {
  read_sdc constraints/pqs_top.sdc
}

# Report the worst paths and the ends that fail
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_hold_paths.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 500 -slack_max 0 -format end -digits 1 \
  > $reports/${stage}_setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 500 -slack_max 0 -format end -digits 1 \
  > $reports/${stage}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Count the cells that the flow added
set block [ord::get_db_block]
set cells 0
set clock_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {^(clkbuf|clock_)} [$inst getName]]} {
    incr clock_cells
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}

# Write the summary
set summary [open $reports/${stage}_timing.txt w]
puts $summary "stage $stage, wires from $::env(TOP_STAGE_WIRES)"
foreach corner {slow fast} {
  puts $summary [format "%-4s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary "cells $cells, clock tree $clock_cells, hold buffers $hold_cells"
close $summary
puts [read [open $reports/${stage}_timing.txt]]
