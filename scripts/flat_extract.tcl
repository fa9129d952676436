# Development parasitics of the top

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the tile abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(FLAT_DEV_TILE_LEF)
read_def $::env(FLAT_DEV_DEF)

# Rename inner nets that carry a port's name
# The netlist writer would rename them alone, and the SPEF would then give their wires to the
# port's net.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename inner_[regsub -all {[][]} [$net getName] _]
  }
}

# Extract one RC set
# ASAP7 has a single set of rules, so the slow and fast parasitics are the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_DEV_SPEF)

# Write the netlist without cells that have no signal pin
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical || [$master isBlock]} {
    continue
  }
  set signal 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
puts "Leaving out [llength $physical] physical masters: $physical"
write_verilog -remove_cells $physical $::env(FLAT_DEV_NETLIST)
