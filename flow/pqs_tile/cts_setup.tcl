# Clock tree setup

# Drop the bank fences, now that every cell is placed
# Clock, repair and hold buffers join no fence, and the legalizer would push those that land
# inside one out of it, away from the registers that they serve.
set block [ord::get_db_block]
set fences 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr fences
}
puts "Dropped $fences bank fences"
