# Clamp buffers and scan chains after global placement

source $::env(TOP_FLOW_DIR)/outline.tcl
source $::env(TOP_FLOW_DIR)/clamp_buffers.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# Remove the density caps on the spine, which only steered global placement
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed spine density caps"
estimate_parasitics -placement
