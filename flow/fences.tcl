# Placement fences

source $::env(LMF_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach fence $floorplan_fences {
  lassign $fence name type x1 y1 x2 y2 patterns

  # Make the region and its group
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
  set group [odb::dbGroup_create $region $name]

  # Add the standard cells of the listed units
  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Fence $name ($type): $members cells in $x1 $y1 $x2 $y2"
}
