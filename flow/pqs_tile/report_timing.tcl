# Stage timing report

source $::env(TILE_FLOW_DIR)/notch.tcl
set results $::env(TILE_RESULTS)
set reports $::env(TILE_REPORTS)
set stage $::env(TILE_STAGE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load the stage's database at the slow and fast corners
# One fast SIMPLE library is a link to another of the same name, which is read once.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt [expr {[info exists ::env(PQS_TILE_VTS)] ? $::env(PQS_TILE_VTS) : {RVT LVT}}] {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*]] {
      if {[file type $lib] ne "link"} {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_db $results/$::env(TILE_STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(TILE_FLOW_DIR)/wire_rc.tcl

# Time on the stage's wires: placement estimates, global routes or the extracted SPEF
if {[info exists ::env(TILE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TILE_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "Timing $stage in the flow's mode, scan_en free"

# Report the worst paths and the limits
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_latency > $reports/${stage}_clock.rpt
check_setup -verbose -unconstrained_endpoints > $reports/${stage}_unconstrained.rpt

# Collect each register's clock arrival per corner, midway between early and late
# Midway leaves out the derates, which widen every spread by 10% of the latency.
set register_pins [all_registers -clock_pins]
set arrivals [dict create]
foreach corner {slow fast} {
  foreach pin $register_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
}

# Find the registers on port paths, scan aside, which sign-off holds near the mean arrival
set port_registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk" || [string match scan_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only] {
      set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
      if {[dict exists [dict get $arrivals slow] $clock_pin]} {
        dict set port_registers $clock_pin 1
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[dict exists [dict get $arrivals slow] [get_full_name $pin]]} {
        dict set port_registers [get_full_name $pin] 1
      }
    }
  }
}

# Sum the clock figures per corner
set lines {}
foreach corner {slow fast} {
  set times [dict values [dict get $arrivals $corner]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set port_gap 0.0
  dict for {pin unused} $port_registers {
    set port_gap [expr {max($port_gap, abs([dict get $arrivals $corner $pin] - $mean))}]
  }
  lappend lines [format "clock at %s: %d registers, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $corner [llength $times] $mean $low $high [expr {$high - $low}]]
  lappend lines [format "clock at %s: %d port registers, farthest %.1f ps from the mean" \
    $corner [dict size $port_registers] $port_gap]
}
set slew 0.0
foreach pin $register_pins {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
lappend lines [format "clock slew at registers, slow corner: at most %.1f ps" $slew]

# Sum slack per corner
foreach corner {slow fast} {
  lappend lines [format "setup at %s: worst %.1f ps, total %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  lappend lines [format "hold at %s: worst %.1f ps, total %.1f ps" $corner \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
set electrical 0
foreach line [split [read [open $reports/${stage}_electrical.rpt]] \n] {
  if {[string match *VIOLATED* $line]} {
    incr electrical
  }
}
lappend lines "slew, capacitance and fanout violations: $electrical"

# Count cells by threshold and measure utilization over the L
set block [ord::get_db_block]
lassign [tile_die] die_x1 die_y1 die_x2 die_y2
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set l_area [expr {([tile_microns $die_x2] - [tile_microns $die_x1]) * ([tile_microns $die_y2] - [tile_microns $die_y1])
  - ([tile_microns $notch_x2] - [tile_microns $notch_x1]) * ([tile_microns $notch_y2] - [tile_microns $notch_y1])}]
set thresholds [dict create R 0 L 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [tile_microns [$master getWidth]] * [tile_microns [$master getHeight]]}]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold
  dict incr thresholds $threshold
}
lappend lines [format "cells %d, area %.1f um2, utilization of the L %.1f%%" $cells $area [expr {100.0 * $area / $l_area}]]
dict for {threshold count} $thresholds {
  lappend lines [format "threshold %s: %d cells, %.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}

# Write the summary
set summary [open $reports/${stage}_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
