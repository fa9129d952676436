# Supply drop map

source $::env(TOP_FLOW_DIR)/outline.tcl
source $::env(IR_MAP_INPUTS)
set out $::env(IR_MAP_OUT)
set net_name $::env(IR_MAP_NET)

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(TOP_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_def $::env(IR_MAP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  utl::error FLW 935 "No net $net_name in $::env(IR_MAP_DEF)"
}

# Set the layer resistances, supply voltages and block powers of sign-off's analysis
dict for {layer ohms} $ir_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $ir_volts }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}
set powered 0
dict for {name watts} $ir_watts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 936 "No instance $name for its power of $watts W"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr powered
}
puts "Set the power of $powered instances, [dict size $ir_ohms] layer resistances"

# Find the strap of the net under a feed point
proc strap_under {net layer x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer
          && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $box
      }
    }
  }
  return ""
}

# Turn the net's own pins into plain wires, so that only the feed points supply it
# The solver feeds a net at every pin it has, so each feed point becomes a pin square as wide
# as the strap under it.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_feed]
}
set pin [odb::dbBPin_create $port]
set feeds [open $out/$net_name.feeds.txt w]
foreach source $ir_sources {
  lassign $source layer_name x_um y_um
  set layer [$tech findLayer $layer_name]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set strap [strap_under $net $layer $x $y]
  if {$strap eq ""} {
    utl::error FLW 937 "No $net_name strap on $layer_name under the feed point at $x_um $y_um"
  }
  set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
  odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  puts $feeds "$layer_name $x_um $y_um"
}
close $feeds
$pin setPlacementStatus FIRM
puts "Feeding $net_name at [llength $ir_sources] points"

# Solve the grid
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# Dump the drop on each layer of the grid
foreach layer_name $::env(IR_MAP_LAYERS) {
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop Layer $layer_name
  gui::set_heatmap IRDrop GridX $::env(IR_MAP_BIN)
  gui::set_heatmap IRDrop GridY $::env(IR_MAP_BIN)
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out/$net_name.$layer_name.csv
  puts "Wrote the drop on $layer_name"
}

# Write the net's shapes, the die and the tiles' outlines for the picture
set shapes [open $out/$net_name.shapes.txt w]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      puts $shapes "[[$box getTechLayer] getName] [top_box_microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
  }
}
close $shapes
set outline [open $out/outline.txt w]
set die [$block getDieArea]
puts $outline "die [top_box_microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach inst [top_tiles] {
  foreach box [top_tile_outline $inst] {
    puts $outline "tile [$inst getName] [top_box_microns $box]"
  }
}
close $outline
