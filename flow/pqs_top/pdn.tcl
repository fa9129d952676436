# Top power grid

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# Connect the tiles to the switched rail and everything else to VDD
# The pattern names the tiles alone, since the tie cells of their inputs take names that begin
# with the tile's and must stay on VDD.
add_global_connection -net VDD_PQ -inst_pattern {^u_tile_[0-9]+$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PQ

# Keep the first pass's M7 off every tile's L
# A grid over the tiles claims each tile's whole box on M7, notch included, so the grid is built
# in two passes, each steered by M7 blockages that are removed after it.
set steering {}
foreach inst [top_tiles] {
  foreach box [top_tile_outline $inst] {
    lappend steering [odb::dbObstruction_create $block $m7 {*}$box]
  }
}

# Keep the first pass's M7 off a band along each notch's port edge
# An M8 strap of VSS crosses that edge, and its via would end the M7 straps over the notch right
# on the tile's ports, which the router then reaches only by shorts. The band is as wide as an M8
# strap, which covers the part of that VSS strap inside the notch.
set port_band [expr {round(1.6 * [$block getDbUnitsPerMicron])}]
foreach inst [top_tiles] {
  lappend steering [odb::dbObstruction_create $block $m7 {*}[lindex [top_tile_port_bands $inst $port_band] 0]]
}

# Build the top's rails, M5 and M6 straps in its own rows, M7 over the hubs, channels and spine,
# and the M8 and M9 mesh of all three nets
# The M8 pitch is 2/9 of the 50 um bump pitch, and its offset centres a VDD strap under the
# spine's bump row, so that a VDD_PQ strap runs under each bump row over the tiles, 4.5 pitches
# away. Every bump of VDD_PQ and VDD then feeds a crossing of its own net's M8 and M9 straps. A
# feed point between two crossings sends its bump's whole current along one M9 strap, which had
# cost VDD_PQ two thirds of its drop. The spacing is rounded down to the nanometre, since the
# stripe generator refuses a group of four straps that is wider than the pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
set bump_pitch 50.0
set spine_middle [expr {[top_microns [[$block getDieArea] dy]] / 2}]
set mesh_pitch [expr {2 * $bump_pitch / 9}]
set mesh_spacing [expr {floor(($mesh_pitch / 4 - 1.6) * 1000) / 1000}]
set mesh_offset [expr {fmod($spine_middle - $bump_pitch, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset \
  -nets {VDD_PQ VSS VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.4 -pitch 12.0 -offset 2.0 -nets {VDD_PQ VSS VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

# Keep the second pass's M7 out of the notches
set steering {}
foreach inst [top_tiles] {
  lappend steering [odb::dbObstruction_create $block $m7 {*}[top_tile_notch $inst]]
}

# Drop VDD_PQ and VSS from M8 through M7 straps to the tiles' M6 pins
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PQ
define_pdn_grid -name tiles -macro -cells [[[lindex [top_tiles] 0] getMaster] getName] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}

# Check that each net is one connected grid
foreach net {VDD VDD_PQ VSS} {
  check_power_grid -net $net
}

# Leave no grid defined, so that the flow's own pdngen after this script lays nothing more
pdngen -reset
