# Tile power grid

source $::env(TILE_FLOW_DIR)/notch.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [tile_notch] notch_x1 notch_y1 notch_x2 notch_y2
set margin [expr {round($::env(TILE_CORE_MARGIN) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the straps out of the notch and off the pins along its edges
# These blockages reach half the core margin into the L, past the last rails, so the straps
# still land on every rail. They only steer the grid, and pdn_done.tcl removes them.
foreach layer_name {M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {$notch_x1 - $margin / 2}] [expr {$notch_y1 - $margin / 2}] $notch_x2 $notch_y2
}

# Draw the rails and straps, the M6 straps being the supply pins
set pitch $::env(TILE_STRAP_PITCH)
set half [expr {$pitch / 2}]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# Add straps between those over each bank's arm
# M5 runs upright over bank 0 below the notch, M6 across over bank 1 beside it.
set bank0_offset [expr {ceil(([tile_microns $notch_x1] - [tile_microns [$core xMin]] - 0.300) / $pitch) * $pitch + 0.300 - $half}]
set bank0_straps [expr {int(([tile_microns [$core xMax]] - [tile_microns [$core xMin]] - $bank0_offset) / $pitch)}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $bank0_offset \
  -number_of_straps $bank0_straps
set bank1_offset [expr {ceil(([tile_microns $notch_y1] - [tile_microns [$core yMin]] - 0.513) / $pitch) * $pitch + 0.513 - $half}]
set bank1_straps [expr {int(([tile_microns [$core yMax]] - [tile_microns [$core yMin]] - $bank1_offset) / $pitch)}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $bank1_offset \
  -number_of_straps $bank1_straps

# Connect the straps down to the rails
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
