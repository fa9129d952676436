# Clamp buffers and scan chains after global placement

source $::env(TOP_FLOW_DIR)/outline.tcl
source $::env(TOP_FLOW_DIR)/clamp_buffers.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/scan_enable_tree.tcl

# Remove the density caps on the spine and the band ends, which only steered global placement
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed density caps"

# Open the fences to cells that are not their members
# The fences keep the centre's logic out of the outer hubs during global placement. Held shut
# later, they would also keep out the clock and repair buffers that serve their own cells, which
# then crowded the spine's ends. Each new cell that stands in a fence joins it before legalization.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}
estimate_parasitics -placement
