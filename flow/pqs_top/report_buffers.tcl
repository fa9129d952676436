# Hold and repair buffers of the final top

source $::env(TOP_FLOW_DIR)/libraries.tcl

# Load the final top at FF with its extraction
foreach lib [top_kit_libraries FF] {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_VIEWS)/pqs_tile_FF.lib
read_db $::env(TOP_BUFFERS_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TOP_BUFFERS_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the tile's FF insertion delay
set insertion ""
set channel [open $::env(TOP_TILE_VIEWS)/pqs_tile_insertion.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "FF"} {
    set insertion [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $insertion]} {
  utl::error FLW 980 "No FF insertion delay in pqs_tile_insertion.txt"
}
puts "Tile insertion at FF: $insertion ps"

# Tell buffers and inverters, hold buffers and tiles apart
proc repeater {inst} {
  return [expr {[[$inst getMaster] getType] ne "BLOCK" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]}]
}

proc hold_buffer {inst} {
  return [regexp {^hold(_pad)?[0-9]+$} [lindex [split [$inst getName] /] end]]
}

proc tile {inst} {
  return [expr {[[$inst getMaster] getName] eq "pqs_tile"}]
}

# Name an instance pin or a port
proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Walk back through buffers and inverters to the first other driver, or a port
# Returns the driver (an instance pin, a port or NULL), the net it drives and whether a hold
# buffer stands between it and the instance.
proc tree_root {inst} {
  set held 0
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![repeater [$driver getInst]]} {
      return [list $driver $net $held]
    }
    set inst [$driver getInst]
    if {[hold_buffer $inst]} {
      set held 1
    }
  }
}

# Walk forward from a net through buffers and inverters to the pins they drive
# Returns the sink pins and ports, the hold buffers passed and the box of every pin on the way.
proc tree_sinks {net} {
  set sinks {}
  set holds {}
  set box {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend box [list $x $y]
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        if {[hold_buffer $inst]} {
          lappend holds $inst
        }
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend front $next
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set rect [$bterm getBBox]
      lappend box [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  set xs [lsort -integer [lmap point $box {lindex $point 0}]]
  set ys [lsort -integer [lmap point $box {lindex $point 1}]]
  set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [list $sinks $holds $hpwl]
}

# Read the startpoint, endpoint, slack and both clock paths' last pins from a JSON path report
# Only the first check is read, and the last pin of a clock path is its register's clock pin.
proc json_path {text} {
  set found [dict create]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\}} $line]} {
      break
    }
    if {[regexp {^\s*"(\w+)": \[$} $line -> key]} {
      set section $key
    } elseif {[regexp {^\s*\],?$} $line]} {
      set section ""
    } elseif {[regexp {^\s*"(\w+)": "?([^",]*)"?,?$} $line -> key value]} {
      dict set found [string trimleft $section.$key .] $value
    }
  }
  return $found
}

# Find the hold chains, each from the hold buffer nearest its driver
set chains {}
set hold_count 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr hold_count
  lassign [tree_root $inst] driver net held
  if {!$held} {
    lappend chains [list $inst $driver]
  }
}
puts "Hold buffers: $hold_count in [llength $chains] chains"

# Time and classify each chain on its worst hold path
set out [open $::env(TOP_BUFFERS_OUT) w]
puts $out [join {class buffers endpoint startpoint launch_ps capture_ps skew_ps slack_ps crpr_ps launch_net capture_net \
  same_leaf first_buffer driver sinks source} \t]
set chain_buffers 0
set untimed 0
foreach chain $chains {
  lassign $chain inst driver
  lassign [tree_sinks [[$inst findITerm Y] getNet]] sinks holds
  set buffers [expr {[llength $holds] + 1}]
  incr chain_buffers $buffers
  set through [get_pins [$inst getName]/A]
  set paths [find_timing_paths -path_delay min -through $through -sort_by_slack]

  if {[llength $paths]} {
    set path [lindex $paths 0]
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set slack [format %.2f [get_property $path slack]]
    # Take the clock arrivals from the same path's JSON report, which gives four digits, so
    # they are written to 0.1 ps.
    with_output_to_variable text {report_checks -path_delay min -through $through -to $end_pin -format json}
    set report [json_path $text]
    if {[dict get $report endpoint] ne [get_full_name $end_pin] || abs([dict get $report slack] * 1e12 - $slack) > 0.1} {
      utl::error FLW 981 "Path reports differ through [$inst getName]"
    }
    set launch [expr {[dict get $report source_clock_path.arrival] * 1e12}]
    set capture [expr {[dict get $report target_clock_path.arrival] * 1e12}]
    set crpr [format %.2f [expr {[dict get $report crpr] * 1e12}]]
    set launch_net [dict get $report source_clock_path.net]
    set capture_net [dict get $report target_clock_path.net]
    set source path

    # Find the masters at both ends, or none at a port
    set end_port [get_property $end_pin is_port]
    set start_port [get_property $start_pin is_port]
    set end_master [expr {$end_port ? "" : [get_property [get_property $end_pin instance] ref_name]}]
    set start_master [expr {$start_port ? "" : [get_property [get_property $start_pin instance] ref_name]}]
    set end_name [get_property $end_pin name]
    set end_label [get_full_name $end_pin]
    set start_label [get_full_name $start_pin]
  } else {
    # Take both ends from the walk where no hold path passes the chain
    incr untimed
    set slack none
    set launch none
    set capture none
    set crpr none
    set launch_net none
    set capture_net none
    set source walk
    set start_master ""
    set start_port 0
    set start_label none
    if {$driver ne "NULL"} {
      set start_label [pin_name $driver]
      set start_port [string match *dbBTerm* $driver]
      if {!$start_port} {
        set start_master [[[$driver getInst] getMaster] getName]
      }
    }
    set end_master ""
    set end_name ""
    set end_port 0
    set end_label none
    if {[llength $sinks] == 1} {
      set sink [lindex $sinks 0]
      set end_label [pin_name $sink]
      set end_port [string match *dbBTerm* $sink]
      if {!$end_port} {
        set end_master [[[$sink getInst] getMaster] getName]
        set end_name [[$sink getMTerm] getName]
      }
    }
  }

  # Move a tile's clock pin to its registers
  if {$start_master eq "pqs_tile" && $launch ne "none"} {
    set launch [expr {$launch + $insertion}]
  }
  if {$end_master eq "pqs_tile" && $capture ne "none"} {
    set capture [expr {$capture + $insertion}]
  }

  # Classify by the ends, in order
  if {$end_name eq "SI" && [regexp {^(SDF|DFF)} $end_master] && [regexp {^(SDF|DFF)} $start_master]} {
    set class "scan shift neighbour"
  } elseif {($start_port && [string match scan_in* $start_label]) || ($end_port && [string match scan_out* $end_label])} {
    set class "scan port"
  } elseif {$end_master eq "pqs_tile"} {
    set class "top register to tile pin"
  } elseif {$start_master eq "pqs_tile"} {
    set class "tile pin to top register"
  } elseif {$start_port || $end_port} {
    set class "port"
  } elseif {$start_label ne "none" && $end_label ne "none"} {
    set class "functional top to top"
  } else {
    set class none
  }

  if {$launch eq "none"} {
    set skew none
    set same_leaf none
  } else {
    set skew [format %.1f [expr {$capture - $launch}]]
    set launch [format %.1f $launch]
    set capture [format %.1f $capture]
    set same_leaf [expr {$launch_net eq $capture_net ? "yes" : "no"}]
  }
  puts $out [join [list $class $buffers $end_label $start_label $launch $capture $skew $slack $crpr $launch_net $capture_net \
    $same_leaf [$inst getName] [expr {$driver eq "NULL" ? "none" : [pin_name $driver]}] [llength $sinks] $source] \t]
}
puts $out "# [llength $chains] chains"
close $out
if {$chain_buffers != $hold_count} {
  utl::error FLW 982 "Chains hold $chain_buffers of $hold_count hold buffers"
}
puts "Wrote [llength $chains] hold chains, $untimed of them with no hold path, to $::env(TOP_BUFFERS_OUT)"

# Classify every other added buffer by the tree it stands in
set out [open $::env(TOP_REPAIR_OUT) w]
puts $out [join {name master net sinks hpwl_um class rule tree_driver control} \t]
set trees [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(rebuffer|load_slew|max_cap|wire|split|input|output|port_buffer)[0-9]*$} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  incr count
  lassign [tree_root $inst] driver root_net
  if {![dict exists $trees [$root_net getName]]} {
    dict set trees [$root_net getName] [tree_sinks $root_net]
  }
  lassign [dict get $trees [$root_net getName]] sinks holds hpwl
  set hpwl [expr {double($hpwl) / $dbu}]
  set driver_label [expr {$driver eq "NULL" ? "none" : [pin_name $driver]}]

  # Note the ports, tile pins and control pins of the tree
  set port ""
  set tile_pin ""
  set control ""
  if {$driver ne "NULL"} {
    if {[string match *dbBTerm* $driver]} {
      set port $driver_label
    } elseif {[tile [$driver getInst]]} {
      set tile_pin $driver_label
    }
  }
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      if {$port eq ""} {
        set port [pin_name $sink]
      }
      continue
    }
    set sink_inst [$sink getInst]
    set pin [[$sink getMTerm] getName]
    if {[tile $sink_inst] && $tile_pin eq ""} {
      set tile_pin [pin_name $sink]
    }
    if {$control ne ""} {
      continue
    }
    if {$pin eq "SE"} {
      set control [list "scan enable" "feeds [pin_name $sink]"]
    } elseif {$pin eq "ENA" && [string match ICG* [[$sink_inst getMaster] getName]]} {
      set control [list "clock-gate enable" "feeds [pin_name $sink]"]
    } elseif {[regexp {^(RESETN|SETN|rst_n)$} $pin]} {
      set control [list "reset" "feeds [pin_name $sink]"]
    }
  }
  if {$control eq ""} {
    foreach {pattern kind} {scan_en "scan enable" test_mode "test_mode" {rst|reset} "reset"} {
      if {[regexp $pattern [$root_net getName]]} {
        set control [list $kind "net [$root_net getName]"]
        break
      }
    }
  }

  # Classify, in order
  set sink_count [llength $sinks]
  if {$sink_count >= 32} {
    lassign [list "high fanout" "$sink_count sinks"] class rule
  } elseif {$hpwl > 60} {
    lassign [list "long net" [format "half-perimeter %.1f um" $hpwl]] class rule
  } elseif {$port ne ""} {
    lassign [list "port" "port $port"] class rule
  } elseif {$tile_pin ne ""} {
    lassign [list "tile pin" "tile pin $tile_pin"] class rule
  } elseif {$control ne ""} {
    lassign $control class rule
  } else {
    lassign [list "functional" "no other rule"] class rule
  }
  set net [[$inst findITerm Y] getNet]
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [expr {$net eq "NULL" ? "none" : [$net getName]}] \
    $sink_count [format %.1f $hpwl] $class $rule $driver_label [expr {$control eq "" ? "none" : [lindex $control 0]}]] \t]
}
puts $out "# $count buffers"
close $out
puts "Wrote $count repair buffers in [dict size $trees] trees to $::env(TOP_REPAIR_OUT)"
