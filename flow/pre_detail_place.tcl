# Before detailed placement

# Release the fences once global placement has used them, so that the cells
# that repair and the clock tree add can stand beside the cells they serve
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Released fence [$region getName]"
  odb::dbRegion_destroy $region
}
