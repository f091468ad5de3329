# ==============================================================================
# release_regions.tcl: regions dropped, supplies joined before legalization
# ==============================================================================

# The input register region only steers global placement. Legalization
# keeps the registers where global placement left them, while repair buffers
# inside the region belong to no group and could not be legalized there.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Supplies of the buffers that placement repair added
global_connect
