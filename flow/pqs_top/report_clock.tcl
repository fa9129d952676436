# Clock arrival report

source $::env(TOP_FLOW_DIR)/outline.tcl
source $::env(TOP_FLOW_DIR)/libraries.tcl
set corner $::env(TOP_CORNER)
set reports $::env(TOP_REPORTS)

# Load the top at one corner in functional mode, the tiles by their view of that corner
foreach lib [top_kit_libraries $corner] {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_VIEWS)/pqs_tile_$corner.lib
read_db $::env(TOP_CLOCK_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/pqs_top.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $::env(TOP_CLOCK_WIRES) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default { read_spef $::env(TOP_CLOCK_WIRES) }
}

# Read the tile's insertion delay at this corner from the tile flow's report
set insertion ""
set channel [open $::env(TOP_TILE_VIEWS)/pqs_tile_insertion.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq $corner} {
    set insertion [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $insertion]} {
  utl::error FLW 990 "No $corner insertion delay in pqs_tile_insertion.txt"
}

# Find the registers on port paths
# Walk from each data port through logic to the first flops, and back from each data output to
# the last ones. Scan inputs, clock gates and the tiles end the walk.
set block [ord::get_db_block]
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}
set data_ports {ins* ext* mem_* ahb_*}
set port_flops {}
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $data_ports {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set seen [dict create]
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          if {[[$iterm getMTerm] getName] eq ($forward ? "D" : "QN")} {
            lappend port_flops [string map {\\ ""} [$inst getName]]/CLK
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other isOutputSignal] == $forward && [$other_net getSigType] ni {POWER GROUND}} {
            lappend next $other_net
          }
        }
      }
    }
    set front $next
  }
}
set port_flops [lsort -unique $port_flops]

# Sum the arrivals at the top's registers, midway between early and late
set summary [open $reports/clock_$corner.txt w]
puts $summary "corner $corner, tile insertion $insertion ps"
foreach clock {clk fabric_clk} {
  set found [::clock_arrival::sinks $clock]
  set pins [dict create]
  dict for {pin latency} [dict get $found [lindex [dict keys $found] 0]] {
    dict set pins [get_full_name $pin] $latency
  }
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "%s registers %d, mean %.1f ps, min %.1f, max %.1f" $clock [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set offsets {}
  foreach pin $port_flops {
    if {[dict exists $pins $pin]} {
      lappend offsets [expr {[dict get $pins $pin] - $mean}]
    }
  }
  if {![llength $offsets]} {
    utl::error FLW 992 "No register of $clock found on a port path"
  }
  puts $summary [format "%s port-path registers %d, offset from the mean %.1f to %.1f ps" $clock [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set means($clock) $mean
}

# Compare each tile's registers, at its pin's arrival plus its insertion delay, with the top's
foreach tile [top_tiles] {
  set pin [get_pins [$tile getName]/clk]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 991 "No rising clk arrival at [$tile getName]/clk"
  }
  set arrival [expr {($early + $late) / 2}]
  puts $summary [format "%s clk pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" [$tile getName] $arrival \
    [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $means(clk)}]]
}
close $summary
puts [read [open $reports/clock_$corner.txt]]
